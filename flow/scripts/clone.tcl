# ====================================================================
# clone.tcl  Register cloning by sink location
# ====================================================================

# The per-candidate coefficient, short-pass and stage-valid registers
# drive every tap of every lane. Each is split into copies that serve
# the sinks nearest to them, so repair sees short nets. Buffers between
# a register and its sinks are taken out first, and repair buffers each
# copy's share again.

source flow/scripts/setup.tcl

open_stage $build/place/fme_place.odb

set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

set clone_patterns {*coef_s* *short_s* *valid_s* *first_s* *col_first_s*}
set clone_fanout   24
set clone_group    12
set clone_copies   8

set block [ord::get_db_block]

proc clone_output_term {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc clone_is_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

# Leaf sinks of a net, through buffers; the buffers are collected
proc clone_leaves {net buffers_name} {
  upvar 1 $buffers_name buffers
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[clone_is_buffer $inst]} {
      lappend buffers $inst
      set out [[clone_output_term $inst] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[clone_leaves $out buffers]
      }
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# Recursive bisection along the wider spread
proc clone_split {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set low  [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [clone_split $low $size] [clone_split $high $size]]
}

proc clone_centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ====================================================================
# Candidates
# ====================================================================

set candidates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach pattern $clone_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend candidates $inst
      break
    }
  }
}

# ====================================================================
# Cloning
# ====================================================================

set clones_report {}
foreach inst $candidates {
  set driver [clone_output_term $inst]
  if {$driver eq ""} {
    continue
  }
  set net [$driver getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set buffers {}
  set sinks [clone_leaves $net buffers]
  set before [llength $sinks]
  if {$before < $clone_fanout} {
    continue
  }

  # Unbuffer the tree
  foreach sink $sinks {
    $sink disconnect
  }
  set inner {}
  foreach buffer $buffers {
    lappend inner [[clone_output_term $buffer] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach out $inner {
    if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }

  # Very wide enables keep at most eight copies
  set size [expr {max($clone_group, ($before + $clone_copies - 1) / $clone_copies)}]
  set groups [clone_split $sinks $size]
  set master [$inst getMaster]
  set name [$inst getName]

  foreach sink [lindex $groups 0] {
    $sink connect $net
  }
  set after [list [llength [lindex $groups 0]]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $master "${name}_clone${index}"]
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$iterm ne $driver && $input_net ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
      }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_clone${index}"]
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach sink $group {
      $sink connect $copy_net
    }
    lassign [clone_centroid $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend after [llength $group]
  }
  lappend clones_report [list $name [$master getName] $before [llength $buffers] [llength $groups] $after]
}

puts "clone: [llength $clones_report] registers cloned of [llength $candidates] candidates"

# ====================================================================
# Legalize and repair
# ====================================================================

global_connect
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_passes 20 \
  -skip_gate_cloning -skip_last_gasp -max_utilization 75
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

file mkdir $build/clone
write_db $build/clone/fme_clone.odb

# ====================================================================
# Reports
# ====================================================================

set reports $build/clone/reports
file mkdir $reports

set channel [open $reports/clones.rpt w]
puts $channel [format "%-58s %-20s %7s %8s %7s  %s" Register Cell Sinks Buffers Copies "Sinks per copy"]
foreach row $clones_report {
  lassign $row name cell before buffers copies after
  puts $channel [format "%-58s %-20s %7d %8d %7d  %s" $name $cell $before $buffers $copies [join $after " "]]
}
close $channel

report_worst_slack -max > $reports/summary.rpt
report_tns -max         >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $reports/setup_endpoints.rpt
