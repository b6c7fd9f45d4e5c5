#!/usr/bin/env python3
# ====================================================================
# apb_handshake.py  Proof of the APB read data hold across core resets
# ====================================================================

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# The clock gate instantiates a kit cell, which the proof replaces by
# its function: a latch open while the clock is low, and an AND.
GATE_MODEL = """\
module fme_register_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic open_q;
  always_latch if (!clk) open_q = enable | test_enable;
  assign gated_clk = clk & open_q;
endmodule
"""

# Checked on every clk edge after the handshake was first cleared:
#   held      the acknowledge falls only at an edge before which the
#             synchronized request was low
#   unchanged the read data change only at an edge before which the
#             acknowledge was low
# Together they keep the read data from the acknowledge rising until
# the request has fallen, which is what the APB side samples under.
# The request, the held access and both resets are free: pclk runs at
# any rate against clk, and rst and prst take any value on any edge.
CHECKER = """\
  logic        check_started = 1'b0;
  logic        check_armed   = 1'b0;
  logic        check_ack;
  logic        check_sync;
  logic [31:0] check_rdata;

  always_ff @(posedge clk) begin
    check_started <= check_started | (rst & ~request_sync);
    check_armed   <= check_started;
    check_ack     <= ack_q;
    check_sync    <= request_sync;
    check_rdata   <= core_rdata_q;
  end

  always_comb begin
    if (check_armed) begin
      held: assert (!(check_ack && !ack_q) || !check_sync);
      unchanged: assert (core_rdata_q == check_rdata || !check_ack);
    end
  end

  always_comb assume (!scan_en);
"""

SBY = """\
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top fme_apb fme_sync.sv fme_register_gate.sv fme_apb.sv
prep -top fme_apb
async2sync

[files]
fme_sync.sv
fme_register_gate.sv
fme_apb.sv
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="build/apb/src/rtl",
                        help="folder holding fme_apb.sv and fme_sync.sv")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    rtl = ROOT / args.rtl
    apb = (rtl / "fme_apb.sv").read_text()
    end = apb.rfind("endmodule")
    if end < 0:
        print(f"apb_handshake: no endmodule in {rtl / 'fme_apb.sv'}")
        return 2
    if not re.search(r"\bcore_rdata_q\b", apb) or not re.search(r"\brequest_sync\b", apb):
        print("apb_handshake: fme_apb.sv lacks core_rdata_q or request_sync")
        return 2

    with tempfile.TemporaryDirectory(prefix="apb_handshake_") as work:
        work = Path(work)
        (work / "fme_apb.sv").write_text(apb[:end] + CHECKER + apb[end:])
        shutil.copy(rtl / "fme_sync.sv", work / "fme_sync.sv")
        (work / "fme_register_gate.sv").write_text(GATE_MODEL)
        (work / "handshake.sby").write_text(SBY)
        try:
            run = subprocess.run(["sby", "-f", "handshake.sby"], cwd=work, capture_output=True,
                                 text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"apb_handshake: no verdict after {args.timeout} s")
            return 2
        lines = run.stdout.splitlines()
        status = [line for line in lines if "DONE (" in line]
        for line in lines:
            if re.search(r"Assert failed|failed assertion|summary:", line):
                print(line.split("] ", 1)[-1] if "] " in line else line)
        if status and "DONE (PASS" in status[-1]:
            print(f"apb_handshake: PASS on {args.rtl}")
            return 0
        if status and "DONE (FAIL" in status[-1]:
            print(f"apb_handshake: FAIL on {args.rtl}")
            return 1
        print("\n".join(lines[-20:]))
        print(f"apb_handshake: no verdict on {args.rtl}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
