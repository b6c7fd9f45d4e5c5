# ====================================================================
# cts.tcl  Clock trees and post-tree timing repair
# ====================================================================

source flow/scripts/setup.tcl

open_stage $build/stitch/fme_stitch.odb

set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# ====================================================================
# Clock trees
# ====================================================================

# The platform estimates clock wires at 51 ohm/um.  The trees are
# routed on M4 to M7 and estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

repair_clock_inverters

# Memory clock gates
#
# The tree builder treats the gates in front of the memories as macro
# sinks and drives them from a tree of their own near the root, so their
# CLK pins ran 150 to 200 ps ahead of the registers and the enable paths
# lost that much.  They are taken off the clock before the tree is built
# and then hung on the nearest register leaf of their own clock, so the
# memories are clocked a gate delay after the registers.
#
# The register bank gates stay on the clock: the tree builder takes each
# as a sink of the root tree and builds the subtree of its bank below it.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set memory_gate 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set memory_gate 1 }
  }
  if {!$memory_gate} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend gates [list $inst [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $gates] memory clock gates taken off the clock"

# Each gate goes next to the clock pin of its memory, since a gate left
# where global placement put it drove 25 fF of wire at 290 ps of slew.
foreach gate $gates {
  set inst [lindex $gate 0]
  set pin ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
  }
  if {$pin eq ""} {
    error "cts: [$inst getName] drives no memory clock pin"
  }
  set box [$pin getBBox]
  set macro [[$pin getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
    set x [expr {[$macro xMin] - $width}]
  } else {
    set x [$macro xMax]
  }
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
}
detailed_placement

clock_tree_synthesis \
  -buf_list  BUFx12_ASAP7_75t_L \
  -root_buf  BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# The source net of a clock buffer, followed up to the port
proc clock_root {inst} {
  global block
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return [$net getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set inst $driver
  }
  return ""
}

# Buffers whose output net reaches register clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set registers 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers == 0} continue
  lassign [$inst getLocation] x y
  lappend leaves [list [clock_root $inst] $x $y [$output getNet]]
}

foreach gate $gates {
  lassign $gate inst root
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_root x y net
    if {$leaf_root ne $root} continue
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $root for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  puts [format "cts: %s on %s, %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

estimate_parasitics -placement
detailed_placement

# ====================================================================
# Bank gate latency balancing
# ====================================================================

# The tree builder clocks the flops behind some bank gates up to 40 ps
# before the mean register arrival.  Buffers in front of such a gate's
# CLK pin move its whole bank toward the mean, which is what the port
# budgets and the paths between banks are timed against.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    if {![llength $pin]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

set bank_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set memory_gate 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set memory_gate 1 }
  }
  if {!$memory_gate} { lappend bank_gates [list $inst [gate_sinks $inst]] }
}

proc clock_of {pin} {
  return [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
}

set sinks_of [dict create]
foreach pin [get_pins -hierarchical -filter "lib_pin_name == CLK" *] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  dict lappend sinks_of [clock_of $pin] [get_full_name $pin]
}

set delay_buffer BUFx2_ASAP7_75t_L
set step_ps 14.0
set tolerance_ps 10.0
set inserted 0
foreach round {1 2} {
  set added 0
  foreach clock [dict keys $sinks_of] {
    set target [mean_arrival [dict get $sinks_of $clock]]
    foreach entry $bank_gates {
      lassign $entry gate sinks
      set pin [get_pins [string map {[ \[ ] \]} [$gate getName]]/CLK]
      if {[clock_of $pin] ne $clock} continue
      set mean [mean_arrival $sinks]
      if {$mean eq ""} continue
      set short [expr {$target - $mean}]
      if {$short < $tolerance_ps} continue
      set count [expr {int(round($short / $step_ps))}]
      if {$round == 2} { set count [expr {min($count, 1)}] }
      lassign [$gate getLocation] x y
      set units [$block getDbUnitsPerMicron]
      for {set i 0} {$i < $count} {incr i} {
        set serial [expr {$inserted + $added}]
        insert_buffer -buffer_cell $delay_buffer -load_pins $pin \
          -buffer_name clkbalance_$serial -net_name clkbalance_net_$serial \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        incr added
      }
    }
    puts [format "cts: balance round %d, %s target %.1f ps" $round $clock $target]
  }
  incr inserted $added
  puts "cts: balance round $round, $added delay buffers"
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $inserted delay buffers in front of bank gates"

# ====================================================================
# Repair against the built trees
# ====================================================================

# The SDC sets its port budgets from the mean register arrival, which
# it measures only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc constraints/fme_func.sdc

estimate_parasitics -placement

repair_timing -setup -hold \
  -setup_margin     10 \
  -hold_margin      10 \
  -repair_tns       100 \
  -max_utilization  75

detailed_placement
check_placement -verbose

estimate_parasitics -placement

file mkdir $build/cts
write_db $build/cts/fme_cts.odb

# ====================================================================
# Reports
# ====================================================================

set reports $build/cts/reports
file mkdir $reports

report_clock_skew -setup             >  $reports/clocks.rpt
report_clock_skew -hold              >> $reports/clocks.rpt
report_clock_latency                 >> $reports/clocks.rpt

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/hold_paths.rpt

report_worst_slack -max  >  $reports/summary.rpt
report_tns -max          >> $reports/summary.rpt
report_worst_slack -min  >> $reports/summary.rpt
report_tns -min          >> $reports/summary.rpt
report_design_area       >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
