# ====================================================================
# fme_func.sdc  Functional mode constraints, ps and fF
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

create_clock -name clk  -period 889   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Port budgets
# --------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 355 [get_ports -filter "direction == input"  s_win_*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input"  s_win_*]
set_output_delay {*}$core -max 355 [get_ports -filter "direction == output" s_win_*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" s_win_*]

set_input_delay  {*}$core -max 400 [get_ports -filter "direction == input"  desc_*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input"  desc_*]
set_output_delay {*}$core -max 400 [get_ports -filter "direction == output" desc_*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" desc_*]

set_input_delay  {*}$core -max 445 [get_ports -filter "direction == input"  s_src_*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input"  s_src_*]
set_output_delay {*}$core -max 445 [get_ports -filter "direction == output" s_src_*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" s_src_*]

set_input_delay  {*}$core -max 445 [get_ports -filter "direction == input"  res_*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input"  res_*]
set_output_delay {*}$core -max 445 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" res_*]

set bus [at_mean_arrival pclk]

set_input_delay  {*}$bus -max 4000 [get_ports -filter "direction == input"  apb_*]
set_input_delay  {*}$bus -min 0    [get_ports -filter "direction == input"  apb_*]
set_output_delay {*}$bus -max 4000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$bus -min 0    [get_ports -filter "direction == output" apb_*]

# --------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------

set_input_delay  {*}$core -max 100 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# Scan data leave only while scan_en is high, which this mode holds low,
# and three chains end on pclk flops.  The shift mode times scan_out.
set_false_path -to [get_ports scan_out*]

# --------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------

set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$bus  0 [get_ports presetn]

# The reset pins are asynchronous and reach only the first flop of their
# synchronizer, which takes any arrival.  The bound keeps the wire short,
# and hold is not checked.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# --------------------------------------------------------------------
# Crossings between pclk and clk
# --------------------------------------------------------------------

# The APB request enters a two-flop synchronizer in the core.  Address,
# data and write flag are held while the request is high, so the core
# samples them two cycles after the synchronized request at the
# earliest.  All are bounded by one core period, and hold is not checked.
# Each bound ends on register data pins, so a scan_out port timed
# against the same clock keeps its own budget.
set apb_to_core [get_cells {u_apb.request_q* u_apb.hold_word_q* u_apb.hold_data_q* u_apb.hold_write_q*}]
set_max_delay 889 -ignore_clock_latency -from $apb_to_core -to [all_registers -clock clk -data_pins]
set_false_path -hold -from $apb_to_core -to [all_registers -clock clk -data_pins]

# The acknowledge and the core reset enter two-flop synchronizers on the
# APB side.  Read data are held while the acknowledge is high.  Same
# bound, no hold check.
set core_to_apb [get_cells {u_apb.ack_q* u_apb.core_rdata_q* u_core_reset.sync_q* u_core_reset.delayed_q*}]
set_max_delay 889 -ignore_clock_latency -from $core_to_apb -to [all_registers -clock pclk -data_pins]
set_false_path -hold -from $core_to_apb -to [all_registers -clock pclk -data_pins]

# Scan lockup latches (present once the chains are stitched) pass a
# chain from clk flops to pclk flops.  In this mode that path carries
# nothing, and it is bounded like the other crossings.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay 889 -ignore_clock_latency -from $lockups -to [all_registers -clock pclk -data_pins]
  set_false_path -hold -from $lockups -to [all_registers -clock pclk -data_pins]
}
