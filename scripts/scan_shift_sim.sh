#!/usr/bin/env bash
# ====================================================================
# scan_shift_sim.sh  Shift simulation through every scan chain
# ====================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/fme/checks/scan
netlist=build/fme/final/fme_final.v
options=()

while [ $# -gt 0 ]; do
  case $1 in
    # Holds the SI pin of a flop in the middle of chain N low, which must fail
    --break-chain) options+=(--break-chain "$2"); shift ;;
    -*)            echo "usage: scripts/scan_shift_sim.sh [NETLIST] [--break-chain N]" >&2; exit 2 ;;
    *)             netlist=$1 ;;
  esac
  shift
done

cd "$root"
for tool in yosys iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "SCAN FAIL: $tool not found"; exit 1; }
done
[ -f "$netlist" ] || { echo "SCAN FAIL: no netlist at $netlist"; exit 1; }
mkdir -p "$work"

# --------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------

# Yosys builds models from the Liberty functions of every cell but the
# clock gates, which scripts/icg_model.v supplies.
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
read_cells=""
for vt in L R SL; do
  for group in AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
               OA_${vt}VT_TT_nldm_211120.lib.gz SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
               SEQ_${vt}VT_TT_nldm_220123.lib; do
    [ -f "$lib_dir/asap7sc7p5t_$group" ] || { echo "SCAN FAIL: missing $lib_dir/asap7sc7p5t_$group"; exit 1; }
    read_cells+="read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group; "
  done
done
yosys -q -l "$work/cells.log" -p "$read_cells write_verilog -noattr $work/cells.v" \
  || { echo "SCAN FAIL: cell models could not be built"; exit 1; }

# --------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------

python3 scripts/scan_chains.py "$netlist" --include "$work/scan_chains.svh" "${options[@]}" \
  | tee "$work/chains.rpt" || { echo "SCAN FAIL: chains could not be traced"; exit 1; }

# --------------------------------------------------------------------
# Simulate
# --------------------------------------------------------------------

iverilog -g2012 -I "$work" -o "$work/scan.vvp" -s scan_shift_tb \
  "$netlist" "$work/cells.v" scripts/icg_model.v tb/fme_tb_memories.sv tb/fakeregfile_128x64.v \
  scripts/scan_shift_tb.sv \
  > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; echo "SCAN FAIL: compile failed"; exit 1; }

timeout 3600 vvp -n "$work/scan.vvp" | tee "$work/scan.log" \
  || { echo "SCAN FAIL: simulation did not finish"; exit 1; }

grep -q "^SCAN PASS" "$work/scan.log" || exit 1
