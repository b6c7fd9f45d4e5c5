# ====================================================================
# check_floorplan.tcl  Floorplan and scan targets on the placed design
# ====================================================================

# Usage, from the repository root:
#   openroad -exit -no_init scripts/check_floorplan.tcl
# FME_PLACED_DB and FME_NETLIST name other files than the flow's own.

set placed_db  [expr {[info exists ::env(FME_PLACED_DB)] ? $::env(FME_PLACED_DB) : "build/fme/stitch/fme_stitch.odb"}]
set netlist    [expr {[info exists ::env(FME_NETLIST)]   ? $::env(FME_NETLIST)   : "build/fme/synth/fme_synth.v"}]
set settings   [lsort [glob -nocomplain flow/config.mk flow/scripts/*.tcl]]

set failures 0

proc result {ok item text} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s  %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc memories {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend found $inst }
  }
  return $found
}

if {[catch {read_db $placed_db} message]} {
  puts "FAIL  read                 $placed_db: $message"
  exit 1
}
set db     [ord::get_db]
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set die    [$block getDieArea]

# ====================================================================
# Starting utilization
# ====================================================================

# Recomputed from the synthesized netlist, every flop at the scan flop's
# area, with the taps and memories of the placed design.
if {[catch {open $netlist} handle]} {
  puts "FAIL  read                 $netlist: $handle"
  exit 1
}
set scan_area [master_area [$db findMaster SDFHx1_ASAP7_75t_L]]
set used 0.0
while {[gets $handle line] >= 0} {
  if {![regexp {^\s+(\w+_ASAP7_75t_\w+|fakeregfile_128x64)\s} $line -> name]} continue
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    puts "FAIL  read                 $netlist: no master $name"
    exit 1
  }
  set area [expr {[string match DFFHQN* $name] ? $scan_area : [master_area $master]}]
  set used [expr {$used + $area}]
}
close $handle
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set used [expr {$used + [master_area [$inst getMaster]]}]
  }
}
set utilization [expr {100.0 * $used / [box_area $core]}]
result [expr {abs($utilization - 56.0) <= 2.0}] utilization \
  [format "%.1f%% at floorplan (56 +/- 2)" $utilization]

# ====================================================================
# Outline
# ====================================================================

# The die is the placed boundary.  Rounding the core to whole sites may
# leave its width off 1.6 times its height by half a site.
set site       [[[lindex [$block getRows] 0] getSite] getWidth]
set die_error  [expr {abs([$die dx] - 1.6 * [$die dy])}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {$die_error <= $site / 2.0 + 1}] die_aspect \
  [format "die %.3f x %.3f um, %.4f:1, width off 1.6:1 by %.3f um (half a site, %.3f um)" \
    [microns [$die dx]] [microns [$die dy]] $die_aspect [microns $die_error] [microns [expr {$site / 2.0}]]]

set core_aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {[$core xMin] > [$die xMin] && [$core yMin] > [$die yMin]}] core_inside \
  [format "core %.3f x %.3f um, %.4f:1, margins %.3f and %.3f um" \
    [microns [$core dx]] [microns [$core dy]] $core_aspect \
    [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]]]

# ====================================================================
# Memories
# ====================================================================

# Plan: pin side and core edge of each memory
set plan {
  u_mem_w0 east south
  u_mem_w1 east north
  u_mem_w2 west south
  u_mem_w3 west north
  u_mem_h0 east south
  u_mem_h1 east north
  u_mem_s  east south
}

set found [memories]
result [expr {[llength $found] == 7}] memory_count "[llength $found] memories (7)"

foreach inst $found {
  set name [$inst getName]
  set role ""
  foreach {tag side edge} $plan {
    if {[regexp "(^|\[./\])${tag}(\[./\]|$)" $name]} { set role $tag; break }
  }
  if {$role eq ""} {
    result 0 memory_role "$name is not in the plan"
    continue
  }
  set box [$inst getBBox]

  # Pin side: where the signal pins lie against the memory's centre
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set actual [expr {$pin_x / $pins > $centre ? "east" : "west"}]
  result [expr {$actual eq $side}] orientation "$role pins face $actual ($side), [$inst getOrient]"

  # Flush with its core edge, inside the core
  set gap [expr {$edge eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
                    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result [expr {$inside && [microns $gap] < 0.3}] edge \
    [format "%s %.3f um from the %s core edge, inside the core: %s" $role [microns $gap] $edge \
       [expr {$inside ? "yes" : "no"}]]

  # Keep-out: a halo of at least 1 um, and no row or cell within it
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result 0 keep_out "$role has no halo"
    continue
  }
  set widths [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  set least [microns [tcl::mathfunc::min {*}$widths]]
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      incr intruders
    }
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x2 && [$other_box xMax] > $x1 && [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
      incr intruders
    }
  }
  result [expr {$least >= 1.0 && $intruders == 0}] keep_out \
    [format "%s halo %.2f um, %d rows or cells inside" $role $least $intruders]
}

# Memories may not overlap each other.
set overlaps 0
foreach a $found {
  foreach b $found {
    if {[$a getName] >= [$b getName]} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      incr overlaps
    }
  }
}
result [expr {$overlaps == 0}] memory_overlap "$overlaps overlapping pairs"

# ====================================================================
# Pins
# ====================================================================

set sides {
  s_win_*   west
  s_src_*   west
  desc_*    west
  res_*     east
  apb_*     north
  clk       north
  pclk      north
  rst_n     north
  presetn   north
  scan_en   south
  test_mode south
  scan_in*  south
  scan_out* south
}

proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return none
}

foreach {pattern side} $sides {
  set total 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![string match $pattern [$bterm getName]]} continue
    incr total
    if {[pin_side $bterm] ne $side} { lappend wrong [$bterm getName] }
  }
  result [expr {$total > 0 && ![llength $wrong]}] pin_side \
    "$pattern: $total on the $side edge expected, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

# ====================================================================
# Routing layers
# ====================================================================

# Signals on M1 to M7: the flow's settings, the pins, and the grid's
# M8 and M9 shapes, which must all be supply.
set top_signal 0
foreach file $settings {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {line layer} [regexp -all -inline {MAX_ROUTING_LAYER\s*[:?]?=\s*M(\d)} $text] {
    set top_signal [expr {max($top_signal, $layer)}]
  }
  foreach {line layer} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\S+-M(\d)} $text] {
    set top_signal [expr {max($top_signal, $layer)}]
  }
}
result [expr {$top_signal >= 1 && $top_signal <= 7}] routing_layers \
  "top signal layer in the flow settings: M$top_signal (M7)"

set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high_pins }
    }
  }
}
result [expr {$high_pins == 0}] signal_pins "$high_pins signal pin shapes above M7"

set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} { incr supply_pins }
    }
  }
}
result [expr {$supply_pins > 0}] supply_pins "$supply_pins supply pin shapes on M9"

set signal_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} { incr signal_wires }
  }
}
result [expr {$signal_wires == 0}] signal_wires "$signal_wires signal wire shapes above M7"

# ====================================================================
# Scan chains
# ====================================================================

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set pin [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
      set input [$cell findITerm $pin]
      if {$input ne "NULL"} { set next [$input getNet] }
    }
    set net $next
  }
  return none
}

# Whether a net reaches a port directly or through buffers
proc reaches_port {net bterm} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$bterm getNet] eq $net} { return 1 }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
        set output [[$cell findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return 0
}

# Chain elements that a net reaches directly or through buffers: scan
# inputs of flops and data inputs of lockup latches.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} { lappend found $cell QN }
      if {$pin eq "D" && [string match DLL* $master]} { lappend found $cell Q }
      if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
        set output [[$cell findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $found
}

# Follow each chain from scan_in through SI and QN (or a lockup latch's
# D and Q) to scan_out, through any buffers on the way.
set lengths {}
set chains 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set end   [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || $end eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 chain "chain $chain has no scan ports or net"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set crossings 0
  set domain ""
  set broken ""
  while {1} {
    if {[reaches_port $net $end]} break
    set next [chain_loads $net]
    if {[llength $next] != 2} {
      set broken "net [$net getName] feeds [expr {[llength $next] / 2}] chain elements"
      break
    }
    lassign $next cell output
    if {$output eq "QN"} {
      incr flops
      set here [clock_port $cell]
      if {$domain ne "" && $here ne $domain} { incr crossings }
      set domain $here
    }
    set net [[$cell findITerm $output] getNet]
    if {$net eq "NULL" || $flops > 100000} {
      set broken "chain stops at [$cell getName]"
      break
    }
  }
  if {$broken ne ""} {
    result 0 chain "chain $chain: $broken"
    continue
  }
  incr chains
  lappend lengths $flops
  result [expr {$crossings <= 1}] chain_domains "chain $chain: $flops flops, $crossings domain crossings (1 at most)"
}

result [expr {$chains == 16}] chain_count "$chains complete chains (16)"
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  result [expr {$longest <= 1.1 * $shortest}] chain_lengths \
    "$shortest to $longest flops (within 10%)"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
result [expr {$scan_flops == [tcl::mathop::+ 0 {*}$lengths]}] chain_cover \
  "[tcl::mathop::+ 0 {*}$lengths] of $scan_flops scan flops on chains"

# ====================================================================
# Verdict
# ====================================================================

if {$failures} {
  puts "check_floorplan: FAIL ($failures items)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
