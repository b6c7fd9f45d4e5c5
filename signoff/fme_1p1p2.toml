# ====================================================================
# fme_1p1p2.toml  Sign-off of the release 1.1.2 ECO
# ====================================================================

include = "signoff/fme.limits.toml"
design = "eco/handshake/design.json"
patience = 4

[files]
synth = "build/handshake/synth/fme_synth.v"
odb   = "build/handshake/run/build/fme/final/fme_final.odb"
gds   = "build/handshake/run/build/fme/final/fme_final.gds"

# Release 1.1's final database, rebuilt in the same run.  The patch
# changes the next state of the core half of the APB handshake and adds
# the synchronizer that brings the APB reset to it.
[frozen]
start  = "build/fme/final/fme_final.odb"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline", "ports", "logic"]
except = [
  "u_apb.core_state_q*",
  "u_apb.ack_q",
  "u_apb.request_seen_q",
  "u_apb.u_request_sync.meta_q",
  "u_apb.u_request_sync.sync_out",
  "u_apb.u_apb_rst_sync.*",
]
reason = "the patch takes the core reset off the request synchronizer and request_seen_q, clears core_state_q and ack_q on a core reset only while the synchronized request is low and on the APB reset at any time, and adds the two flops that bring the APB reset into clk"

# Release 1.1 goals, which the ECO keeps: the die, and no more power
# on the workload than release 1.0 (51.3 mW at TT)
[[goal]]
figure = "die_area_um2"
max = 19000

[[goal]]
figure = "power_mw"
max = 51.3

# The patch holds the reset logic of the handshake and the APB reset
# synchronizer alone
[[goal]]
figure = "cells_added"
max = 10

# Memories
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

# Modes
[[mode]]
name = "func"
sdc  = ["build/handshake/src/constraints/fme_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/handshake/src/constraints/fme_shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement"

# Ports outside the specification's budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# Crossings between pclk and clk
[[crossing]]
scheme = "other"
from   = ["u_apb.*"]
to     = ["scan_out"]
reason = "a chain that ends on a pclk flop (which one depends on placement) drives scan_out, which carries data only in the shift mode, where both clocks come from the tester's one source"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_q", "u_apb.ack_q"]
reason = "APB request into the core and its acknowledge back, each a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.sync_q", "u_core_reset.delayed_q"]
reason = "core reset state seen from the APB side through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset.sync_q", "u_apb_reset.delayed_q"]
reason = "APB reset brought into the core half of the handshake through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_word_q", "u_apb.hold_data_q", "u_apb.hold_write_q"]
reason = "APB address, data and write flag, held while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.core_rdata_q"]
reason = "read data, held while the synchronized acknowledge is high"

# Reset pins
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the reset pins while it shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset pin enters its domain's reset synchronizer"

# Structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to pclk flops"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the slave takes a transfer from PSEL in its setup phase and answers in the access phase, so PENABLE carries nothing it needs"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register holds at most 16 bits, so the upper half of PWDATA is not stored"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "every register holds at most 16 bits, and unused bits read 0"

[[allow]]
what   = "unread_input"
names  = ["desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "descriptor bits 127:125 are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_win_tdata[60]", "s_win_tdata[61]", "s_win_tdata[62]", "s_win_tdata[63]"]
reason = "a window beat carries six 10-bit samples in bits 59:0, and bits 63:60 are ignored"
