# ====================================================================
# place.tcl  Timing-driven placement, repair and reports
# ====================================================================

source flow/scripts/setup.tcl

open_stage $build/scan/fme_scan.odb

set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# ====================================================================
# Port buffers
# ====================================================================

# Every signal port drives or is driven by a buffer of its own, so the
# loads seen at the boundary are known.  Case analysis would hide
# scan_en and test_mode from buffer_ports, so it is lifted for the step.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
read_sdc constraints/fme_func.sdc

# ====================================================================
# Tie cells
# ====================================================================

# Synthesis gives the whole design one tie-low and one tie-high cell.
# The tie-low net reaches unused memory inputs across the core and the
# buffers of the constant read-data ports, and no later repair sizes a
# net that a tie cell drives: at global route one tie cell drove 16
# port buffers at 388 ps of slew against 320.  Each load gets its own
# tie cell here, which the placer puts beside it.
foreach {cell port} {TIELOx1 L TIEHIx1 H} {
  foreach lib_pin [get_lib_pins */${cell}_ASAP7_75t_*/$port] {
    repair_tie_fanout $lib_pin
  }
}

# ====================================================================
# Global placement
# ====================================================================

# CI places without timing, to stay within its time, and writes to a
# folder of its own.  Its database serves the constraint, floorplan and
# scan checks only, and never feeds the later stages.
set quick  [expr {[info exists ::env(FME_CI)] && $::env(FME_CI)}]
set folder [expr {$quick ? "$build/ci" : "$build/place"}]

if {$quick} {
  global_placement -density 0.70
} else {
  global_placement -timing_driven -density 0.70
}

estimate_parasitics -placement

# ====================================================================
# Repair
# ====================================================================

repair_design -slew_margin 10 -cap_margin 10
detailed_placement

set reports $folder/reports
file mkdir $reports

estimate_parasitics -placement
report_worst_slack -max >  $reports/before_repair.rpt
report_tns -max         >> $reports/before_repair.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $reports/before_repair.rpt

# Timing repair follows register cloning, in clone.tcl, so that it
# works on the cloned nets.
check_placement -verbose

estimate_parasitics -placement
global_connect
write_db $folder/fme_place.odb

# ====================================================================
# Reports
# ====================================================================

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $reports/setup_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/hold_paths.rpt

# Setup is worst at the slow corner and hold at the fast one, and both
# corners are loaded, so the plain figures are those corners' own.
report_worst_slack -max  >  $reports/summary.rpt
report_tns -max          >> $reports/summary.rpt
report_worst_slack -min  >> $reports/summary.rpt
report_design_area       >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_cell_usage -verbose -file $reports/cells.rpt

# Global route for the congestion figure only; the database above is
# written without it.  CI leaves it out for time.
if {!$quick} {
  global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max >  $reports/global_route.rpt
  report_tns -max         >> $reports/global_route.rpt
}
