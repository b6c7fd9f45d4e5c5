# ====================================================================
# route.tcl  Detailed route and extraction
# ====================================================================

source flow/scripts/setup.tcl

set ::clock_tree_built 1
open_stage $build/grt/fme_grt.odb
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $build/route/reports
file mkdir $reports

if {![grt::have_routes]} {
  error "route: the database holds no global routes"
}

set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { set antenna_rules 1 }
}

# ====================================================================
# Detailed route
# ====================================================================

detailed_route \
  -output_drc            $reports/drc.rpt \
  -output_maze           $reports/maze.log \
  -drc_report_iter_step  5 \
  -verbose               1

if {$antenna_rules} {
  check_antennas -report_file $reports/antennas.rpt
}

if {![design_is_routed -verbose]} {
  error "route: nets are left unrouted"
}

file mkdir $build/route
write_db $build/route/fme_route.odb

# ====================================================================
# Extraction and reports
# ====================================================================

# Extraction drops the router's patches from the session, so it comes
# after the database is written.  The kit has one set of RC rules,
# which serve both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/fme_route.spef

read_spef -corner slow $build/route/fme_route.spef
read_spef -corner fast $build/route/fme_route.spef

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/hold_paths.rpt

report_worst_slack -max  >  $reports/summary.rpt
report_tns -max          >> $reports/summary.rpt
report_worst_slack -min  >> $reports/summary.rpt
report_tns -min          >> $reports/summary.rpt
report_design_area       >> $reports/summary.rpt
report_clock_skew -setup >  $reports/clocks.rpt
report_clock_skew -hold  >> $reports/clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
