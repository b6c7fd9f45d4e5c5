# ====================================================================
# eco.tcl  Post-route timing ECO on extracted parasitics
# ====================================================================

source flow/scripts/setup.tcl

# One pass per mode.  The flow before this stage repairs the functional
# mode alone, so the shift pass is where scan_out and other shift-only
# paths get their hold repair.  Shift runs at 10 ns, and its setup is
# left alone.
set mode    [expr {[info exists ::env(ECO_MODE)]   ? $::env(ECO_MODE)   : "func"}]
set input   [expr {[info exists ::env(ECO_INPUT)]  ? $::env(ECO_INPUT)  : "$build/route/fme_route.odb"}]
set spef    [expr {[info exists ::env(ECO_SPEF)]   ? $::env(ECO_SPEF)   : "$build/route/fme_route.spef"}]
set output  [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build/eco/fme_eco"}]

read_libraries
read_db $input
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/fme_$mode.sdc

# OpenSTA passes no clock edge through a gate whose test enable is held
# at 1, which would leave every gated bank untimed in shift.  scan_en is
# therefore left free here, while sign-off holds it at 1.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# The kit has one set of RC rules, so one SPEF serves both corners.
read_spef -corner slow $spef
read_spef -corner fast $spef

set block    [ord::get_db_block]
set reports  $build/eco/reports
file mkdir $reports

report_worst_slack -max  >  $reports/${mode}_before.rpt
report_tns -max          >> $reports/${mode}_before.rpt
report_worst_slack -min  >> $reports/${mode}_before.rpt
report_tns -min          >> $reports/${mode}_before.rpt

set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
puts [format "ECO %s: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $mode [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO $mode: $electrical slew and capacitance violations"

# Slew and capacitance are repaired at global route, with margin.
# repair_design is not run here: after detailed routing it has no
# parasitics for the nets it creates (EST-0027, wire-load models), and
# in one run its three new buffers turned 23 slew misses into 62 and
# -2.3 ps of setup into -39.8.  A miss left by routing is repaired
# below by splitting its net between the buffer and a copy of it.
set repair_setup  [expr {$mode eq "func" && $setup_slack < 0}]
set repair_hold   [expr {$hold_slack < 0}]
set repair_slew   [expr {$electrical > 0}]

if {!$repair_setup && !$repair_hold && !$repair_slew} {
  puts "ECO $mode: nothing to repair, database passed through"
  write_db $output.odb
  file copy -force $spef $output.spef
  exit
}

# ====================================================================
# Edits
# ====================================================================

remove_fillers

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Hold with few buffers, each a short net beside its load.  Setup by
# sizing and threshold swap alone: no net is added, so every wire the
# extraction measured stays valid for the repair's timing.
if {$repair_hold} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 2
}
if {$repair_setup} {
  repair_timing -setup -setup_margin 2 -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -max_utilization 85
}

# ====================================================================
# Slew by buffer cloning
# ====================================================================

# Routing can leave a wide net over its slew limit although global
# route met it with margin: in the first 1.6:1 run, a BUFx24 placed by
# repair drove 135 loads within 4 x 3 um at 328 ps against 320.  Such
# a net is split by location between its buffer and a copy of the
# buffer beside the copy's half of the loads, both fed from the
# buffer's input net.  The split comes after the timing repair, which
# so works on extracted wires alone.  The two nets that change lose
# their wires, and only the copy is new.
set split_nets {}
if {$repair_slew} {
  with_output_to_variable slew_report { report_check_types -max_slew -max_capacitance -violators }
  foreach line [split $slew_report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict set split_nets [$net getName] $net
  }
}

set split_count 0
dict for {net_name net} $split_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength [$net getBTerms]] || [llength $loads] < 2} {
    puts "ECO $mode: slew miss on $net_name left, its driver is no buffer with two loads or more"
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  set inputs {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1 || ![string match {BUF*} [$master getName]]} {
    puts "ECO $mode: slew miss on $net_name left, driven by [$master getName]"
    continue
  }
  set input_net [[lindex $inputs 0] getNet]

  # Loads by x, then y: the copy takes the half beyond the median
  set ordered {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend ordered [list $x $y $iterm]
  }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set ordered [lsort -real -index $axis $ordered]
  set moved [lrange $ordered [expr {[llength $ordered] / 2}] end]

  set copy_name "eco_split_${split_count}_[$buffer getName]"
  set copy [odb::dbInst_create $block $master $copy_name]
  set copy_net [odb::dbNet_create $block "${copy_name}_net"]
  set x_sum 0
  set y_sum 0
  foreach entry $moved {
    lassign $entry x y iterm
    $iterm disconnect
    $iterm connect $copy_net
    incr x_sum $x
    incr y_sum $y
  }
  set input_pin [[[lindex $inputs 0] getMTerm] getName]
  [$copy findITerm $input_pin] connect $input_net
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  $copy setLocation [expr {$x_sum / [llength $moved]}] [expr {$y_sum / [llength $moved]}]
  $copy setPlacementStatus PLACED

  foreach changed [list $net $input_net] {
    set wire [$changed getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO $mode: $net_name split, [llength $moved] of [llength $loads] loads to $copy_name ([$master getName])"
  incr split_count
}
global_connect

# Only new and resized cells may move during legalization.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# The router keeps every wire that exists, so a net whose pins were
# added, resized or moved must reach it without wires.  repair_timing
# already leaves every net it edits so: on run 007's routed database 96
# nets lost their wires inside it, and none of the 184 touched nets had
# a wire left here, while odb's connect, disconnect and swapMaster and
# replace_cell each kept a net's wire.  A wire found here would be
# stale, so it stops the stage.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set stale {}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { lappend stale $name }
}
puts "ECO $mode: [dict size $touched] nets touched, [llength $stale] of them still routed"
if {[llength $stale]} {
  error "eco $mode: touched nets keep their old wires: [lrange $stale 0 9]"
}

global_route -end_incremental -congestion_report_file $reports/congestion.rpt

detailed_route \
  -output_drc            $reports/${mode}_drc.rpt \
  -verbose               1

if {![design_is_routed -verbose]} {
  error "eco $mode: nets are left unrouted"
}

# ====================================================================
# Fill and write
# ====================================================================

set fill_masters {}
foreach vt $vt_tags {
  lappend fill_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $output.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef
read_spef -corner slow $output.spef
read_spef -corner fast $output.spef

report_worst_slack -max  >  $reports/${mode}_after.rpt
report_tns -max          >> $reports/${mode}_after.rpt
report_worst_slack -min  >> $reports/${mode}_after.rpt
report_tns -min          >> $reports/${mode}_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${mode}_electrical.rpt
