#!/usr/bin/env bash
# ====================================================================
# xcheck.sh  Four-state check of control outputs after reset
# ====================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/fme/checks/xcheck
cycles=500
plusargs=()

while [ $# -gt 0 ]; do
  case $1 in
    # Never asserts rst_n or presetn, which must fail
    --skip-reset) plusargs+=(+skip_reset) ;;
    --min-reset)  plusargs+=(+min_reset) ;;
    --cycles)     cycles=$2; shift ;;
    *)            echo "usage: scripts/xcheck.sh [--skip-reset] [--min-reset] [--cycles N]" >&2; exit 2 ;;
  esac
  shift
done

for tool in yosys iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "XCHECK FAIL: $tool not found" >&2; exit 1; }
done

mkdir -p "$work"
cd "$root"

# --------------------------------------------------------------------
# Elaborate
# --------------------------------------------------------------------

# Icarus cannot compile parts of the SystemVerilog in fme_step.sv, so
# the RTL is elaborated by Yosys's slang front end and written as plain
# Verilog.  proc turns if and case into multiplexers, which pass an X
# select on as X, so this check is stricter than the source semantics.
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
blackboxes="--blackboxed-module ICGx8DC_ASAP7_75t_R --blackboxed-module ICGx4_ASAP7_75t_R --blackboxed-module fakeregfile_128x64"
read="read_slang --top fme --keep-hierarchy --ignore-assertions $blackboxes $sources scripts/icg_model.v tb/fme_tb_memories.sv tb/fakeregfile_128x64.v"
yosys -q -l "$work/elaborate.log" \
  -p "$read; proc -norom; bwmuxmap; opt_clean; write_verilog -noattr $work/fme_rtl.v" \
  || { echo "XCHECK FAIL: elaboration failed, see $work/elaborate.log"; exit 1; }

# --------------------------------------------------------------------
# Simulate
# --------------------------------------------------------------------

iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
  "$work/fme_rtl.v" scripts/icg_model.v tb/fme_tb_memories.sv tb/fakeregfile_128x64.v scripts/xcheck_tb.sv \
  > "$work/compile.log" 2>&1 \
  || { cat "$work/compile.log"; echo "XCHECK FAIL: compile failed"; exit 1; }

timeout 600 vvp -n "$work/xcheck.vvp" +cycles=$cycles "${plusargs[@]}" | tee "$work/xcheck.log" \
  || { echo "XCHECK FAIL: simulation did not finish"; exit 1; }

grep -q "^XCHECK PASS" "$work/xcheck.log" || exit 1
