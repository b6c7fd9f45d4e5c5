# ====================================================================
# measure_targets.tcl  Targets that sign-off does not measure
# ====================================================================

source flow/scripts/setup.tcl
set_thread_count 1

set failures 0

proc result {name value limit verdict} {
  global failures
  puts [format "%-26s %-22s %-22s %s" $name $value $limit $verdict]
  if {$verdict ni {PASS REPORT}} { incr failures }
}

# A measurement that cannot run counts as a failure.
proc measure {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name "-" "-" "FAIL ($message)"
  }
}

# ====================================================================
# Database
# ====================================================================

# The final database, else the latest stage's, unless one is named.
set stages {final eco route grt cts stitch place}
set database ""
if {[info exists ::env(MEASURE_ODB)]} {
  set database $::env(MEASURE_ODB)
} else {
  foreach stage $stages {
    if {[file exists $build/$stage/fme_$stage.odb]} {
      set database $build/$stage/fme_$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  puts "MEASURE FAIL: no database found"
  exit 1
}

read_libraries
read_db $database
puts "Database: $database"
puts ""
puts [format "%-26s %-22s %-22s %s" target value limit verdict]

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# ====================================================================
# Utilization
# ====================================================================

# The starting utilization is that of the floorplan database, with
# every flop counted at the scan flop's area as the floorplan does.
measure "utilization_start_pct" {
  set floorplan $build/floorplan/fme_floorplan.odb
  if {[info exists ::env(MEASURE_FLOORPLAN_ODB)]} { set floorplan $::env(MEASURE_FLOORPLAN_ODB) }
  set start_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $start_db $floorplan}]} { error "cannot read $floorplan" }
  set start_block [[$start_db getChip] getBlock]
  set scan_area [area_um2 [$db findMaster $scan_master]]
  set used 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} continue
    if {[string match DFFHQN* [$master getName]]} {
      set used [expr {$used + $scan_area}]
    } else {
      set used [expr {$used + [area_um2 $master]}]
    }
  }
  set core [[$start_block getCoreArea] area]
  set start_dbu [$start_block getDbUnitsPerMicron]
  set percent [expr {100.0 * $used / ($core / double($start_dbu * $start_dbu))}]
  odb::dbDatabase_destroy $start_db
  result utilization_start_pct [format %.1f $percent] "56.0 +/- 1.0" \
    [expr {abs($percent - 56.0) <= 1.0 ? "PASS" : "FAIL"}]
}

measure "utilization_pct" {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [area_um2 $master]}]
  }
  set core [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]
  result utilization_pct [format %.1f [expr {100.0 * $used / $core}]] "(report only)" REPORT
}

# ====================================================================
# Outline
# ====================================================================

# The die is the boundary that chip integration places.  Its width may
# miss 1.6 times its height by half a site, from rounding the core to
# whole sites.
measure "die_ratio" {
  set die  [$block getDieArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set error_um [expr {abs([$die dx] - 1.6 * [$die dy]) / double($dbu)}]
  set allowed_um [expr {$site / 2.0 / $dbu}]
  result die_ratio [format "%.4f:1" [expr {double([$die dx]) / [$die dy]}]] \
    [format "1.6:1 +/- %.3f um" $allowed_um] [expr {$error_um <= $allowed_um + 1e-6 ? "PASS" : "FAIL"}]
  result die_um [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
    "(report only)" REPORT
}

measure "core_ratio" {
  set core [$block getCoreArea]
  result core_ratio [format "%.4f:1" [expr {double([$core dx]) / [$core dy]}]] "(report only)" REPORT
  result core_um [format "%.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
    "(report only)" REPORT
}

# ====================================================================
# Threshold voltage mix
# ====================================================================

measure "slvt_share_pct" {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  if {$cells == 0} { error "no standard cells" }
  set percent [expr {100.0 * $slvt / $cells}]
  result slvt_share_pct [format "%.1f (%d of %d)" $percent $slvt $cells] "<= 32.0" \
    [expr {$percent <= 32.0 ? "PASS" : "FAIL"}]
}

# ====================================================================
# Scan chains
# ====================================================================

proc output_iterm {inst pin} {
  return [$inst findITerm $pin]
}

# The next chain element after a net, through repeaters: a scan flop's
# SI, a lockup latch's D, or the chain's scan_out port.
proc next_elements {net port} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

measure "scan_chain_lengths" {
  set lengths {}
  set on_chains 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    if {$port_in eq "NULL"} { error "no port scan_in\[$chain\]" }
    set net [$port_in getNet]
    set count 0
    while {1} {
      set next [next_elements $net "scan_out\[$chain\]"]
      if {[llength $next] != 1} {
        error "chain $chain splits or ends after $count flops"
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} break
      if {$kind eq "flop"} {
        incr count
        set net [[$object findITerm QN] getNet]
      } else {
        set net [[$object findITerm Q] getNet]
      }
      if {$count > 100000} { error "chain $chain loops" }
    }
    lappend lengths $count
    incr on_chains $count
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  result scan_chain_lengths [format "%d..%d (%.1f%%)" $shortest $longest $spread] "16 chains, <= 10%" \
    [expr {[llength $lengths] == 16 && $spread <= 10.0 ? "PASS" : "FAIL"}]

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  result scan_flops_on_chains "$on_chains of $scan_flops" "all" \
    [expr {$on_chains == $scan_flops ? "PASS" : "FAIL"}]
}

# ====================================================================
# Pin sides
# ====================================================================

proc expected_side {name} {
  switch -glob -- $name {
    s_win_* - s_src_* - desc_*                       { return west }
    res_*                                            { return east }
    apb_* - pclk - presetn - clk - rst_n             { return north }
    scan_* - test_mode                               { return south }
  }
  return ""
}

measure "pin_sides" {
  set die [$block getDieArea]
  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected [expected_side $name]
    if {$expected eq ""} { error "no side for port $name" }
    set box [$bterm getBBox]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    incr counted
    if {$expected ni $sides} { lappend misplaced "$name ($sides)" }
  }
  result pin_sides "[llength $misplaced] of $counted off" "0" \
    [expr {[llength $misplaced] == 0 ? "PASS" : "FAIL"}]
  foreach entry [lrange $misplaced 0 9] { puts "  misplaced: $entry" }
}

# ====================================================================
# Routing layers
# ====================================================================

# The layers of a routed wire, from its paths and vias
proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
        || $opcode == $::odb::dbWireDecoder_SHORT} {
      dict set layers [$decoder getLayer] 1
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[$decoder getTechVia] getTopLayer] 1
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      dict set layers [[$decoder getVia] getTopLayer] 1
    }
  }
  return [dict keys $layers]
}

# Signal and clock wires stay on M7 and below, and M8 and M9 hold
# nothing but the supply nets.
measure "routing_layers" {
  set top_level [[[$db getTech] findLayer M7] getRoutingLevel]
  set high {}
  set routed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    set power [expr {[$net getSigType] in {POWER GROUND}}]
    if {$wire ne "NULL"} {
      incr routed
      if {!$power} {
        foreach layer [wire_layers $wire] {
          if {[$layer getRoutingLevel] > $top_level} { lappend high "[$net getName] [$layer getName]"; break }
        }
      }
    }
    if {!$power} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high "[$net getName] [$layer getName]"
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high "[$bterm getName] pin [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {$routed == 0} { error "no routed nets in $::database" }
  result routing_layers "[llength $high] above M7" "0" \
    [expr {[llength $high] == 0 ? "PASS" : "FAIL"}]
  foreach entry [lrange $high 0 9] { puts "  above M7: $entry" }
}

# ====================================================================
# Clock trees
# ====================================================================

# Insertion delay is the mean arrival at the registers' clock pins and
# skew the spread of those arrivals, at each corner.  Both are reported
# only.
measure "clock_latency" {
  set ::clock_tree_built 1
  read_sdc constraints/fme_func.sdc
  set spef $build/final/fme_final.spef
  if {[string match *final* $database] && [file exists $spef]} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  foreach clock {clk pclk} {
    # Before the tree, the port drives every register directly.
    set port_net [[$block findBTerm $clock] getNet]
    if {[llength [$port_net getITerms]] > 64} {
      result "insertion_$clock" "no tree yet" "(report only)" REPORT
      continue
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} { error "$clock has no propagated arrivals" }
    foreach corner [dict keys $means] {
      set times {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} { lappend times [dict get $corners $corner] }
      }
      set mean [expr {[dict get $means $corner] * 1e12}]
      set skew [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}]
      result "insertion_${clock}_$corner" [format "%.1f ps" $mean] "(report only)" REPORT
      result "skew_${clock}_$corner" [format "%.1f ps, %d sinks" $skew [llength $times]] "(report only)" REPORT
    }
  }
}

# ====================================================================
# Verdict
# ====================================================================

puts ""
if {$failures} {
  puts "MEASURE FAIL: $failures target(s) failed or could not be measured"
  exit 1
}
puts "MEASURE PASS"
exit 0
