# ====================================================================
# stitch.tcl  Scan chains by location, with lockup latches
# ====================================================================

source flow/scripts/setup.tcl

set input  [expr {[info exists ::env(STITCH_INPUT)]  ? $::env(STITCH_INPUT)  : "$build/clone/fme_clone.odb"}]
set folder [expr {[info exists ::env(STITCH_FOLDER)] ? $::env(STITCH_FOLDER) : "$build/stitch"}]
open_stage $input

set db        [ord::get_db]
set block     [ord::get_db_block]
set chains    16

# ====================================================================
# Netlist walks
# ====================================================================

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# The clock port behind a register's clock pin, through buffers and
# clock gates.
proc clock_port {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} break
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  error "clock of [$inst getName] does not trace back to a port"
}

# Registers that a net reaches through logic, D pins only.  Stops once
# limit registers are found or the cone grows past 64 cells.
proc registers_after {net limit} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets] && [llength $seen] < 64} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return {port} }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_sequential $inst]} {
        if {[[$iterm getMTerm] getName] in {SI SE}} continue
        if {$inst ni $found} { lappend found $inst }
        if {[llength $found] > $limit} { return $found }
      } elseif {$inst ni $seen} {
        lappend seen $inst
        lappend nets [output_net $inst]
      }
    }
  }
  if {[llength $nets]} { lappend found cone }
  return $found
}

# Registers in the fan-in of a register's D pin.
proc registers_before {inst} {
  set found {}
  set seen {}
  set nets [list [[$inst findITerm D] getNet]]
  while {[llength $nets] && [llength $seen] < 256} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[is_sequential $cell]} {
      if {$cell ni $found} { lappend found $cell }
    } elseif {$cell ni $seen} {
      lappend seen $cell
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} { lappend nets [$iterm getNet] }
      }
    }
  }
  return $found
}

# ====================================================================
# Scan flops and their domains
# ====================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { lappend flops $inst }
}

foreach inst $flops {
  set domain($inst) [clock_port $inst CLK]
}

# The first flop of a synchronizer takes data from another domain and
# feeds the second flop alone.  The second flop must follow it directly
# in the chain, so that the first feeds nothing else.
set first_stages {}
foreach inst $flops {
  set next [registers_after [output_net $inst] 1]
  if {[llength $next] != 1 || [lindex $next 0] in {port cone}} continue
  set next [lindex $next 0]
  if {![is_scan_flop $next] || $next eq $inst} continue
  foreach source [registers_before $inst] {
    set master [$source getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[clock_port $source CLK] ne $domain($inst)} {
      lappend first_stages $inst
      set second_stage($inst) $next
      puts "Synchronizer: [$inst getName] -> [$next getName]"
      break
    }
  }
}

# ====================================================================
# Chains
# ====================================================================

# Stripes of equal flop count from west to east, one chain each, so
# every chain lies over its own scan pins on the south edge.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

set placed {}
foreach inst $flops {
  if {$inst in $first_stages} continue
  lassign [location $inst] x y
  lappend placed [list $x $y $inst]
}
set placed [lsort -integer -index 0 $placed]

set total [llength $placed]
for {set chain 0} {$chain < $chains} {incr chain} {
  set from [expr {$chain * $total / $chains}]
  set to   [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $placed $from $to]

  # Core flops go up the west half of the stripe and down the east
  # half, then the APB flops follow, so each chain changes domain once.
  set middle [lindex [lindex $stripe [expr {[llength $stripe] / 2}]] 0]
  set up {}
  set down {}
  set apb {}
  foreach entry $stripe {
    lassign $entry x y inst
    if {$domain($inst) ne "clk"} {
      lappend apb [list $y $inst]
    } elseif {$x < $middle} {
      lappend up [list $y $inst]
    } else {
      lappend down [list $y $inst]
    }
  }
  set order {}
  foreach entry [lsort -integer -index 0 $up]                { lappend order [lindex $entry 1] }
  foreach entry [lsort -integer -decreasing -index 0 $down]  { lappend order [lindex $entry 1] }
  foreach entry [lsort -integer -decreasing -index 0 $apb]   { lappend order [lindex $entry 1] }

  # Each first stage goes back in just ahead of its second stage.
  set members {}
  foreach inst $order {
    foreach first $first_stages {
      if {$second_stage($first) eq $inst} { lappend members $first }
    }
    lappend members $inst
  }
  set chain_members($chain) $members
}

# ====================================================================
# Connect
# ====================================================================

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "cannot create net $name" }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  return $net
}

# A flop's QN net, which it may not have if QN was left open.
proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set lockup_cell [$db findMaster $lockup_master]
file mkdir $folder
set report [open $folder/chains.rpt w]
puts $report [format "%-6s %-7s %-9s %-8s %s" chain flops crossings lockup "first / last"]

for {set chain 0} {$chain < $chains} {incr chain} {
  set members $chain_members($chain)
  set previous [port_net "scan_in\[$chain\]"]
  set last_domain $domain([lindex $members 0])
  set crossings 0
  set lockup_name "-"

  foreach inst $members {
    if {$domain($inst) ne $last_domain} {
      # Lockup latch, open while the launching clock is low, so the
      # next domain samples data launched a half period earlier.
      set lockup_name "scan_lockup_$chain"
      set lockup [odb::dbInst_create $block $lockup_cell $lockup_name]
      set feeder [lindex $members [expr {[lsearch -exact $members $inst] - 1}]]
      lassign [location $feeder] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$feeder findITerm CLK] getNet]
      set previous [new_net "scan_lockup_${chain}_q"]
      [$lockup findITerm Q] connect $previous
      set last_domain $domain($inst)
      incr crossings
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [flop_output $inst]
  }

  # The RTL ties scan_out low.  The tie is replaced by the chain.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} { $bterm disconnect }
  $bterm connect $previous

  puts $report [format "%-6d %-7d %-9d %-8s %s / %s" $chain [llength $members] $crossings $lockup_name \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# SI pins of all flops are now on chains.  Drivers left without a load
# (the scan_out ties and the scan_en buffers that fed SI) are removed.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(TIE|BUF|HB)} [$master getName]]} continue
    set net [output_net $inst]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
    incr removed
  }
}

# The chains end on the scan ports themselves, so each scan port gets
# its buffer here, beside the port.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} continue
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_buffer "scan_${direction}_buffer_$index"]
  set inner  [odb::dbNet_create $block "scan_${direction}_buffered_$index"]
  if {$direction eq "in"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# The resizer leaves nets under case analysis alone, so scan_en would
# stay one net to every scan flop.  It is buffered with the case
# analysis lifted.
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

global_connect
detailed_placement
check_placement -verbose

close $report
write_db $folder/fme_stitch.odb
