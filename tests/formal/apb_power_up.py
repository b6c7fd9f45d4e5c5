#!/usr/bin/env python3
# ====================================================================
# apb_power_up.py  Proof of the APB handshake from a free power-up
# ====================================================================

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time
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

# Both bounds are tight: one edge less fails on the release 1.1.2 RTL
ACK_BOUND    = 4
ANSWER_BOUND = 7

PROPERTIES = ["held", "unchanged", "abandoned", "idle", "matched", "ack_bound", "answer_bound"]

WRAPPER = """\
module apb_power_up_top (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        table_write_grant,
  input  logic        win_err_event,
  input  logic        src_err_event,
  input  logic        desc_err_event,
  input  logic        busy
);

  localparam logic [1:0] CORE_IDLE    = 2'd0;
  localparam logic [1:0] CORE_EXECUTE = 2'd1;
  localparam logic [1:0] APB_REQUEST  = 2'd1;

  logic         port_rst;
  logic         rst;
  logic         apb_port_rst;
  logic         apb_rst;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [255:0] rate_row;
  logic [255:0] rate_col;
  logic [15:0]  lambda_default;
  logic         table_write_pending;

  fme_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (1'b0),
    .port_rst  (port_rst),
    .rst       (rst)
  );

  fme_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_pin_n (presetn),
    .test_mode (1'b0),
    .port_rst  (apb_port_rst),
    .rst       (apb_rst)
  );

  fme_apb u_apb (
    .pclk                (pclk),
    .scan_en             (1'b0),
    .pport_rst           (apb_port_rst),
    .prst                (apb_rst),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .rst                 (rst),
    .rate_row            (rate_row),
    .rate_col            (rate_col),
    .lambda_default      (lambda_default),
    .table_write_pending (table_write_pending),
    .table_write_grant   (table_write_grant),
    .win_err_event       (win_err_event),
    .src_err_event       (src_err_event),
    .desc_err_event      (desc_err_event),
    .busy                (busy)
  );

  // ==================================================================
  // Resets and clocks
  // ==================================================================

  // Only the checker registers that mark power-up start at a known
  // value. Every register of the design starts free.
  logic [1:0] core_low_run    = 2'd0;
  logic [1:0] apb_low_run     = 2'd0;
  logic       core_reset_done = 1'b0;
  logic       apb_reset_done  = 1'b0;
  logic [1:0] pclk_count      = 2'd0;
  logic [1:0] pclk_seen       = 2'd0;
  logic       armed;

  // Low samples in a row
  always_ff @(posedge clk) begin
    core_low_run    <= rst_n ? 2'd0 : core_low_run + 2'(core_low_run != 2'd3);
    core_reset_done <= core_reset_done | (!rst_n && core_low_run == 2'd2);
  end

  always_ff @(posedge pclk) begin
    apb_low_run    <= presetn ? 2'd0 : apb_low_run + 2'(apb_low_run != 2'd3);
    apb_reset_done <= apb_reset_done | (!presetn && apb_low_run == 2'd2);
  end

  // A pin once sampled low is held low for two more samples, rst_n in
  // its first pulse only and presetn in every pulse. A pin is read only
  // by its own clock, so holding it between samples loses no case.
  always_comb begin
    if (!core_reset_done && (core_low_run == 2'd1 || core_low_run == 2'd2)) assume (!rst_n);
    if (apb_low_run == 2'd1 || apb_low_run == 2'd2) assume (!presetn);
  end

  assign armed = core_reset_done && apb_reset_done;

  // clk copies the count of pclk edges at each of its own edges. A copy
  // two behind means two pclk edges with no clk edge between them.
  always_ff @(posedge pclk) pclk_count <= pclk_count + 2'd1;
  always_ff @(posedge clk)  pclk_seen  <= pclk_count;

  always_comb assume (2'(pclk_count - pclk_seen) <= 2'd1);

  // ==================================================================
  // Handshake at each clk edge
  // ==================================================================

  logic        busy_core;
  logic        last_armed = 1'b0;
  logic        last_ack;
  logic        last_sync;
  logic        last_reset;
  logic        last_apb_rst;
  logic [31:0] last_rdata;

  always_ff @(posedge clk) begin
    last_armed   <= armed;
    last_ack     <= u_apb.ack_q;
    last_sync    <= u_apb.request_sync;
    last_reset   <= u_apb.handshake_rst;
    last_apb_rst <= apb_rst;
    last_rdata   <= u_apb.core_rdata_q;
  end

  assign busy_core = u_apb.request_sync || u_apb.ack_q || u_apb.core_state_q != CORE_IDLE;

  // A core half that powered up executing with the acknowledge high
  // changes its read data once more. That happens only while the APB
  // slave or the handshake is in reset, which unchanged allows.
  always_comb begin
    if (last_armed) begin
      held:      assert (!(last_ack && !u_apb.ack_q) || !last_sync || last_reset);
      unchanged: assert (u_apb.core_rdata_q == last_rdata || !last_ack || last_reset || last_apb_rst);
    end
    if (armed) begin
      abandoned: assert (!(u_apb.handshake_rst && busy_core) || apb_rst
                         || u_apb.apb_state_q != APB_REQUEST);
    end
  end

  // ==================================================================
  // Core half at each launch
  // ==================================================================

  // Sampled on the launch edge, so the values are those before it
  logic launched = 1'b0;
  logic core_idle;

  always_ff @(posedge pclk) begin
    launched  <= armed && u_apb.launch && !apb_rst;
    core_idle <= u_apb.core_state_q == CORE_IDLE && !u_apb.ack_q
                 && !u_apb.u_request_sync.meta_q && !u_apb.request_sync;
  end

  always_comb if (launched) idle: assert (core_idle);

  // ==================================================================
  // Answer and the access it belongs to
  // ==================================================================

  // The counters wrap after eight launches, so eight abandoned launches
  // in a row could hide a stale answer.
  logic [2:0] launch_count   = 3'd0;
  logic [2:0] executed_count = 3'd7;
  logic       answered       = 1'b0;
  logic       answer_current;

  always_ff @(posedge pclk) begin
    if (u_apb.launch && !apb_rst) launch_count <= launch_count + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (u_apb.core_state_q == CORE_EXECUTE) executed_count <= launch_count;
  end

  always_ff @(posedge pclk) begin
    answered       <= armed && u_apb.apb_state_q == APB_REQUEST && u_apb.ack_sync && !apb_rst;
    answer_current <= executed_count == launch_count;
  end

  always_comb if (answered) matched: assert (answer_current);

  // ==================================================================
  // Response to a read
  // ==================================================================

  logic [3:0] ack_wait    = 4'd0;
  logic [3:0] answer_wait = 4'd0;
  logic       reading;

  assign reading = armed && u_apb.request_q && !u_apb.hold_write_q && !apb_port_rst;

  always_ff @(posedge clk) begin
    if (reading && !u_apb.ack_q) begin
      ack_wait <= ack_wait + 4'(ack_wait != 4'd15);
    end else begin
      ack_wait <= 4'd0;
    end
  end

  always_ff @(posedge pclk) begin
    if (reading) begin
      answer_wait <= answer_wait + 4'(answer_wait != 4'd15);
    end else begin
      answer_wait <= 4'd0;
    end
  end

  always_comb begin
    ack_bound:    assert (ack_wait <= @ACK_BOUND@);
    answer_bound: assert (answer_wait <= @ANSWER_BOUND@);
  end

endmodule
"""

SBY = """\
[options]
mode prove
multiclock on

[engines]
abc --keep-going pdr

[script]
read_slang --top apb_power_up_top fme_sync.sv fme_reset_sync.sv fme_register_gate.sv fme_apb.sv apb_power_up_top.sv
prep -top apb_power_up_top
async2sync

[files]
fme_sync.sv
fme_reset_sync.sv
fme_register_gate.sv
fme_apb.sv
apb_power_up_top.sv
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="build/handshake/src/rtl",
                        help="folder holding fme_apb.sv, fme_sync.sv and fme_reset_sync.sv")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--keep", help="folder that receives the SBY run and its traces")
    args = parser.parse_args()

    rtl = ROOT / args.rtl
    sources = ["fme_apb.sv", "fme_sync.sv", "fme_reset_sync.sv"]
    missing = [name for name in sources if not (rtl / name).is_file()]
    if missing:
        print(f"apb_power_up: {', '.join(missing)} not in {rtl}")
        return 2
    apb = (rtl / "fme_apb.sv").read_text()
    for name in ["handshake_rst", "request_sync", "u_request_sync", "core_rdata_q", "launch"]:
        if not re.search(rf"\b{name}\b", apb):
            print(f"apb_power_up: fme_apb.sv lacks {name}")
            return 2

    wrapper = WRAPPER.replace("@ACK_BOUND@", str(ACK_BOUND))
    wrapper = wrapper.replace("@ANSWER_BOUND@", str(ANSWER_BOUND))
    start = time.monotonic()

    with tempfile.TemporaryDirectory(prefix="apb_power_up_") as work:
        work = Path(work)
        for name in sources:
            shutil.copy(rtl / name, work / name)
        (work / "fme_register_gate.sv").write_text(GATE_MODEL)
        (work / "apb_power_up_top.sv").write_text(wrapper)
        (work / "power_up.sby").write_text(SBY)
        # The run has a process group of its own, so that a time-out
        # also stops the solver that sby started.
        try:
            run = subprocess.Popen(["sby", "-f", "power_up.sby"], cwd=work, text=True,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   start_new_session=True)
            output, _ = run.communicate(timeout=args.timeout)
        except FileNotFoundError:
            print("apb_power_up: sby not found")
            return 2
        except subprocess.TimeoutExpired:
            os.killpg(run.pid, signal.SIGKILL)
            run.communicate()
            print(f"apb_power_up: no verdict after {args.timeout} s")
            return 2
        finally:
            if args.keep:
                shutil.copytree(work, ROOT / args.keep, dirs_exist_ok=True)

    elapsed = time.monotonic() - start
    lines = output.splitlines()
    for line in lines:
        if re.search(r"Assert failed|failed assertion|Properties:|summary:", line):
            print(line.split("] ", 1)[-1] if "] " in line else line)
    status = [line for line in lines if "DONE (" in line]
    counts = [line for line in lines if "Properties:" in line]
    total = len(PROPERTIES)

    # A pass must cover every assertion, so one lost in elaboration is
    # no pass.
    if status and "DONE (PASS" in status[-1]:
        if counts and f"All = {total}. Proved = {total}." in counts[-1]:
            print(f"apb_power_up: PASS on {args.rtl} in {elapsed:.0f} s")
            return 0
        print(f"apb_power_up: {total} assertions expected, no verdict on {args.rtl}")
        return 2
    if status and "DONE (FAIL" in status[-1]:
        print(f"apb_power_up: FAIL on {args.rtl} in {elapsed:.0f} s")
        return 1
    print("\n".join(lines[-20:]))
    print(f"apb_power_up: no verdict on {args.rtl}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
