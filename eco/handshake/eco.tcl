# ====================================================================
# eco.tcl  APB handshake reset patch on the release 1.1 database
# ====================================================================

source flow/scripts/setup.tcl

set start       $::env(ECO_START)
set sdc         $::env(ECO_SDC)
set start_spef  $::env(ECO_START_SPEF)
set synthesis   $::env(ECO_SYNTH)
set output      $::env(ECO_OUTPUT)
set netlist_only [expr {[info exists ::env(ECO_NETLIST_ONLY)] && $::env(ECO_NETLIST_ONLY)}]
set reports     [file dirname $output]/reports
file mkdir $reports

read_libraries
read_db $start
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
if {!$netlist_only} {
  read_spef -corner slow $start_spef
  read_spef -corner fast $start_spef
}

set db     [ord::get_db]
set block  [ord::get_db_block]

report_worst_slack -max  >  $reports/start.rpt
report_worst_slack -min  >> $reports/start.rpt

# ====================================================================
# Netlist access
# ====================================================================

# Yosys names a register after its signal and cell type, and the
# database escapes the brackets: the one instance that starts so.
proc find_register {signal} {
  set prefix "[string map {[ \\[ ] \\]} $signal]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers named $signal" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

# The logic gate behind a net, past buffers and hold buffers
proc logic_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "eco: [$net getName] has no driver" }
    set cell [$driver getInst]
    if {![is_buffer $cell]} { return $cell }
    set net [pin_net $cell A]
  }
  error "eco: buffer chain too long at [$net getName]"
}

set added {}
set touched {}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: cannot create net $name" }
  dict set ::touched $name $net
  return $net
}

# Incremental global routing wants every cell placed, so a new cell
# starts on top of a neighbour and is legalized later.
proc new_inst {master_name name near} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell $master_name" }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} { error "eco: cannot create $name" }
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# Both the net that a pin leaves and the one it joins are rerouted.
proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ====================================================================
# Core reset
# ====================================================================

# rst = test_mode ? ~rst_n : (sync_q & delayed_q), and prst alike from
# presetn.  Synthesis builds each and its inverse as an OA21 and an
# OAI21 on the NOR of both synchronizer outputs, and the tree behind
# each is buffers alone.  The result maps each root to 1 (reset) or 0
# (its inverse).
proc reset_roots {synchronizer} {
  set sync_n    [pin_net [find_register $synchronizer.sync_q] QN]
  set delayed_n [pin_net [find_register $synchronizer.delayed_q] QN]
  set both_net ""
  foreach iterm [$sync_n getITerms] {
    set cell [$iterm getInst]
    if {![string match NOR2* [master_of $cell]]} continue
    foreach other [$cell getITerms] {
      if {[$other isInputSignal] && [$other getNet] eq $delayed_n} { set both_net [pin_net $cell Y] }
    }
  }
  if {$both_net eq ""} { error "eco: no NOR of the $synchronizer synchronizer" }

  set roots [dict create]
  foreach iterm [$both_net getITerms] {
    set cell [$iterm getInst]
    switch -glob -- [master_of $cell] {
      OA21*  { dict set roots $cell 1 }
      OAI21* { dict set roots $cell 0 }
    }
  }
  if {[lsort -unique [dict values $roots]] ne {0 1}} { error "eco: $synchronizer reset roots not found: $roots" }
  return $roots
}

set reset_roots [reset_roots u_core_reset]

# 1 for rst, 0 for its inverse, empty for any other net
proc reset_level {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    if {[dict exists $::reset_roots $cell]} { return [dict get $::reset_roots $cell] }
    if {![is_buffer $cell]} { return "" }
    set net [pin_net $cell A]
  }
  return ""
}

# The reset pins of the gate that drives a register's D pin
proc reset_pins {register} {
  set gate [logic_driver [pin_net $register D]]
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set level [reset_level [$iterm getNet]]
    if {$level ne ""} { lappend found $iterm $level }
  }
  if {![llength $found]} { error "eco: no core reset at the D gate of [$register getName]" }
  if {[llength $found] != 2} { error "eco: several core reset pins at the D gate of [$register getName]" }
  return [list $gate {*}$found]
}

# ====================================================================
# Edits
# ====================================================================

if {!$netlist_only} {
  remove_fillers
  global_route -start_incremental
}

# The patched synthesis must hold every register that the patch
# changes, under the same name, so that sign-off pairs them.
set channel [open $synthesis]
set netlist [read $channel]
close $channel
set free_registers {
  u_apb.u_request_sync.meta_q
  u_apb.u_request_sync.sync_out
  u_apb.request_seen_q
}
set gated_registers {
  {u_apb.core_state_q[0]}
  {u_apb.core_state_q[1]}
  {u_apb.core_state_q[2]}
  {u_apb.core_state_q[3]}
  u_apb.ack_q
}
foreach name [concat $free_registers $gated_registers] {
  if {[string first "\\$name\$" $netlist] < 0} { error "eco: $synthesis has no register $name" }
}

# The new synchronizer's flops take the names that synthesis gave them
set new_registers {
  u_apb.u_apb_rst_sync.meta_q
  u_apb.u_apb_rst_sync.sync_out
}
set new_names {}
foreach name $new_registers {
  set first [string first "\\$name\$" $netlist]
  if {$first < 0} { error "eco: $synthesis has no register $name" }
  if {[string first "\\$name\$" $netlist [expr {$first + 1}]] >= 0} { error "eco: $synthesis has several registers $name" }
  set last [expr {[string first " " $netlist $first] - 1}]
  lappend new_names [string range $netlist [expr {$first + 1}] $last]
}
unset netlist

set edits [open $reports/edits.rpt w]

# The synchronizer and request_seen_q lose the reset.  Each D gate has
# two inputs, the data and the reset at its passing level, so the reset
# pin takes the data net: AND, NAND, OR and NOR of a signal with itself
# give what they gave with the reset released.
foreach name $free_registers {
  lassign [reset_pins [find_register $name]] gate iterm level
  set data ""
  foreach other [$gate getITerms] {
    if {[$other isInputSignal] && $other ne $iterm} { lappend data $other }
  }
  if {[llength $data] != 1 || ![regexp {^(AND2|NAND2|OR2|NOR2)} [master_of $gate]]} {
    error "eco: D gate of $name is [master_of $gate]"
  }
  set data_net [[lindex $data 0] getNet]
  puts $edits "$name: [pin_name $iterm] from [[$iterm getNet] getName] to [$data_net getName]"
  connect $iterm $data_net
}

# The APB reset enters clk through two new flops of the release's
# synchronizer cell, on the clock net of the request synchronizer.  The
# first takes prst from the sink of its buffer tree nearest to that
# synchronizer, and an inverter turns its QN back into prst for the
# second, so each flop holds what its register holds in the patched RTL.
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[is_buffer $cell]} { lappend nets [pin_net $cell Y] }
    }
  }
  return $nets
}

set sync_flop [find_register u_apb.u_request_sync.sync_out]
lassign [$sync_flop getLocation] target_x target_y
set apb_rst ""
dict for {root level} [reset_roots u_apb_reset] {
  if {!$level} continue
  foreach net [buffer_tree [pin_net $root Y]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$apb_rst eq "" || $distance < $apb_rst_distance} {
        set apb_rst          $net
        set apb_rst_distance $distance
      }
    }
  }
}
puts $edits "prst taken from [$apb_rst getName], [expr {$apb_rst_distance / 1000.0}] um from [$sync_flop getName]"

set flop_master [master_of [find_register u_apb_reset.meta_q]]
set clock_net   [pin_net $sync_flop CLK]

set meta [new_inst $flop_master [lindex $new_names 0] $sync_flop]
connect [$meta findITerm CLK] $clock_net
connect [$meta findITerm D]   $apb_rst
connect [$meta findITerm QN]  [new_net eco_apb_rst_meta_n]

set meta_inverter [new_inst INVx1_ASAP7_75t_R eco_apb_rst_meta $sync_flop]
connect [$meta_inverter findITerm A] [pin_net $meta QN]
connect [$meta_inverter findITerm Y] [new_net eco_apb_rst_meta_y]

set sync [new_inst $flop_master [lindex $new_names 1] $sync_flop]
connect [$sync findITerm CLK] $clock_net
connect [$sync findITerm D]   [pin_net $meta_inverter Y]
connect [$sync findITerm QN]  [new_net eco_apb_rst_sync_n]

# The handshake takes the core reset only while the synchronized
# request is low, and the synchronized APB reset at any time.  QN of
# each synchronizer's last stage is its signal inverted, so
#   core_clear      = NAND2(rst, request_sync_n)
#   handshake_rst   = NAND2(core_clear, apb_rst_sync_n)
#   handshake_rst_n = AND2(core_clear, apb_rst_sync_n)
set request_sync_n [pin_net $sync_flop QN]
set reset_high ""
foreach name $gated_registers {
  lassign [reset_pins [find_register $name]] gate iterm level
  if {$level} { set reset_high [$iterm getNet] }
}
if {$reset_high eq ""} { error "eco: no active-high core reset in the handshake" }

set core_clear [new_inst NAND2x1_ASAP7_75t_R eco_apb_core_clear $sync_flop]
connect [$core_clear findITerm A] $reset_high
connect [$core_clear findITerm B] $request_sync_n
connect [$core_clear findITerm Y] [new_net eco_apb_core_clear_y]

set handshake_high [new_inst NAND2x2_ASAP7_75t_R eco_apb_handshake_rst $sync_flop]
connect [$handshake_high findITerm A] [pin_net $core_clear Y]
connect [$handshake_high findITerm B] [pin_net $sync QN]
connect [$handshake_high findITerm Y] [new_net eco_apb_handshake_rst_y]

set handshake_low [new_inst AND2x2_ASAP7_75t_R eco_apb_handshake_rst_n $sync_flop]
connect [$handshake_low findITerm A] [pin_net $core_clear Y]
connect [$handshake_low findITerm B] [pin_net $sync QN]
connect [$handshake_low findITerm Y] [new_net eco_apb_handshake_rst_n_y]

foreach name $gated_registers {
  lassign [reset_pins [find_register $name]] gate iterm level
  set net [pin_net [expr {$level ? $handshake_high : $handshake_low}] Y]
  puts $edits "$name: [pin_name $iterm] from [[$iterm getNet] getName] to [$net getName]"
  connect $iterm $net
}
close $edits

puts "ECO: [llength $added] cells added"

# A netlist-only pass, on a database before placement, serves to prove
# the edits against the patched synthesis.
if {$netlist_only} {
  write_db $output.odb
  exit
}

# ====================================================================
# Placement
# ====================================================================

# Each new cell starts at the mean of the pins that it connects to,
# clock and reset trees left out, and is then legalized with every
# start cell locked.
foreach cell $added {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $cell || [$other getInst] in $added} continue
      lassign [$other getAvgXY] found x y
      if {!$found} continue
      incr x_sum $x
      incr y_sum $y
      incr count
    }
  }
  if {$count} {
    $cell setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  }
  $cell setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
  if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# ====================================================================
# Route
# ====================================================================

# Every net with a new or removed pin loses its wires, and the router
# reaches it again.  All other wires stay.
foreach cell $added {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route"
set channel [open $reports/nets.rpt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

global_route -end_incremental -congestion_report_file $reports/congestion.rpt

detailed_route \
  -output_drc $reports/drc.rpt \
  -verbose    1

if {![design_is_routed -verbose]} {
  error "eco: nets are left unrouted"
}

write_db $output.odb

# ====================================================================
# Timing of the changed paths
# ====================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef
read_spef -corner slow $output.spef
read_spef -corner fast $output.spef

# The constraints were read before the new synchronizer flops existed,
# so their crossing bound does not name them yet: read them again.
read_sdc $sdc
set_propagated_clock [all_clocks]

set channel [open $reports/paths.rpt w]
foreach name [concat $free_registers $gated_registers $new_registers] {
  set pin "[[find_register $name] getName]/D"
  puts $channel "$name setup [get_property [get_pins $pin] slack_max] hold [get_property [get_pins $pin] slack_min]"
}
close $channel
report_worst_slack -max  >  $reports/end.rpt
report_worst_slack -min  >> $reports/end.rpt
foreach name $gated_registers {
  report_checks -path_delay max -scenes slow -to [get_pins "[[find_register $name] getName]/D"] -digits 1 >> $reports/end.rpt
}
