# ====================================================================
# grt.tcl  Global route, repair and antennas
# ====================================================================

source flow/scripts/setup.tcl

set ::clock_tree_built 1
open_stage $build/cts/fme_cts.odb
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells

set reports $build/grt/reports
file mkdir $reports

# ====================================================================
# Global route
# ====================================================================

# M1 carries the rails and the cell pins, and M8 and M9 carry power
# alone, so signals are routed globally on M2 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing

# ====================================================================
# Repair on global-route parasitics
# ====================================================================

# Detailed routing added up to 4% of slew over the global-route
# estimate on long nets, and slew repair after routing mis-sizes its
# new buffers, so the margin is taken here.
repair_design -slew_margin 20 -cap_margin 20

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing

repair_timing -setup -hold \
  -setup_margin     0 \
  -hold_margin      10 \
  -repair_tns       100 \
  -max_utilization  80

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing

report_worst_slack -max  >  $reports/global_route_summary.rpt
report_tns -max          >> $reports/global_route_summary.rpt
report_worst_slack -min  >> $reports/global_route_summary.rpt
report_tns -min          >> $reports/global_route_summary.rpt

# ====================================================================
# Antennas
# ====================================================================

# The kit's technology LEF states no antenna rules, and the checker
# then spends a long time on the global routes to find nothing.  The
# check and repair run only if some layer has rules.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { set antenna_rules 1 }
}

if {$antenna_rules && [check_antennas -report_file $reports/antennas_global.rpt]} {
  repair_antennas -jumper_only -iterations 3
  check_placement -verbose
}

# ====================================================================
# Database and reports
# ====================================================================

# The global routes are kept in the database, so the detailed route
# starts from them.
write_db $build/grt/fme_grt.odb

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $reports/setup_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
