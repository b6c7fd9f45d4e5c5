--- a/constraints/fme_func.sdc
+++ b/constraints/fme_func.sdc
@@ -100,13 +100,14 @@
 # Crossings between pclk and clk
 # --------------------------------------------------------------------
 
-# The APB request enters a two-flop synchronizer in the core.  Address,
-# data and write flag are held while the request is high, so the core
-# samples them two cycles after the synchronized request at the
-# earliest.  All are bounded by one core period, and hold is not checked.
+# The APB request and the APB reset enter two-flop synchronizers in the
+# core.  Address, data and write flag are held while the request is
+# high, so the core samples them two cycles after the synchronized
+# request at the earliest.  All are bounded by one core period, and hold
+# is not checked.
 # Each bound ends on register data pins, so a scan_out port timed
 # against the same clock keeps its own budget.
-set apb_to_core [get_cells {u_apb.request_q* u_apb.hold_word_q* u_apb.hold_data_q* u_apb.hold_write_q*}]
+set apb_to_core [get_cells {u_apb.request_q* u_apb.hold_word_q* u_apb.hold_data_q* u_apb.hold_write_q* u_apb_reset.sync_q* u_apb_reset.delayed_q*}]
 set_max_delay 889 -ignore_clock_latency -from $apb_to_core -to [all_registers -clock clk -data_pins]
 set_false_path -hold -from $apb_to_core -to [all_registers -clock clk -data_pins]
 
--- a/constraints/fme_shift.sdc
+++ b/constraints/fme_shift.sdc
@@ -84,7 +84,7 @@
 # against each other.
 # Each bound ends on register data pins, so a scan_out port timed
 # against the same clock keeps its own budget.
-set apb_to_core [get_cells {u_apb.request_q* u_apb.hold_word_q* u_apb.hold_data_q* u_apb.hold_write_q*}]
+set apb_to_core [get_cells {u_apb.request_q* u_apb.hold_word_q* u_apb.hold_data_q* u_apb.hold_write_q* u_apb_reset.sync_q* u_apb_reset.delayed_q*}]
 set_max_delay 889 -ignore_clock_latency -from $apb_to_core -to [all_registers -clock clk -data_pins]
 set_false_path -hold -from $apb_to_core -to [all_registers -clock clk -data_pins]
 
