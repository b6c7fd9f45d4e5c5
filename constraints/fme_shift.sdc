# ====================================================================
# fme_shift.sdc  Scan shift mode constraints, ps and fF
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

# The tester drives both clocks from one 100 MHz source in this mode, so
# clk and pclk share their edges and a chain may cross between them
# through its lockup latch.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Shift: every scan flop takes SI, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The tester holds test_mode high for the whole test, so the reset pins
# drive both resets directly and the reset synchronizers stay out of it.
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------------
# Drive, load and derates
# --------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memory Liberty is typical only, so its cells get 10% both ways.
set memories [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late  1.10 $memories

# --------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set bus  [at_mean_arrival pclk]

# One budget of 2 ns on every port, against the clock of its domain
set_input_delay  {*}$core -max 2000 [get_ports -filter "direction == input"  {scan_in* s_win_* s_src_* desc_* res_*}]
set_input_delay  {*}$core -min 0    [get_ports -filter "direction == input"  {scan_in* s_win_* s_src_* desc_* res_*}]
set_output_delay {*}$core -max 2000 [get_ports -filter "direction == output" {scan_out* s_win_* s_src_* desc_* res_*}]
set_output_delay {*}$core -min 0    [get_ports -filter "direction == output" {scan_out* s_win_* s_src_* desc_* res_*}]

set_input_delay  {*}$bus -max 2000 [get_ports -filter "direction == input"  apb_*]
set_input_delay  {*}$bus -min 0    [get_ports -filter "direction == input"  apb_*]
set_output_delay {*}$bus -max 2000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$bus -min 0    [get_ports -filter "direction == output" apb_*]

# --------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------

set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$bus  0 [get_ports presetn]

# With test_mode high the reset pins reach the reset logic of every
# flop.  They stay asynchronous to the tester's clock, so they are
# bounded by half a shift period with no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# --------------------------------------------------------------------
# Functional crossings
# --------------------------------------------------------------------

# The functional crossings between pclk and clk carry no data in shift,
# where every flop takes SI.  They keep the bound of the functional
# mode and no hold check, because the two clock trees are not balanced
# against each other.
# Each bound ends on register data pins, so a scan_out port timed
# against the same clock keeps its own budget.
set apb_to_core [get_cells {u_apb.request_q* u_apb.hold_word_q* u_apb.hold_data_q* u_apb.hold_write_q*}]
set_max_delay 889 -ignore_clock_latency -from $apb_to_core -to [all_registers -clock clk -data_pins]
set_false_path -hold -from $apb_to_core -to [all_registers -clock clk -data_pins]

# Acknowledge, core reset view and read data, bounded alike
set core_to_apb [get_cells {u_apb.ack_q* u_apb.core_rdata_q* u_core_reset.sync_q* u_core_reset.delayed_q*}]
set_max_delay 889 -ignore_clock_latency -from $core_to_apb -to [all_registers -clock pclk -data_pins]
set_false_path -hold -from $core_to_apb -to [all_registers -clock pclk -data_pins]
