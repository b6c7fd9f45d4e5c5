# ====================================================================
# eco.tcl  Quarter-only search patch on the release 1.1 database
# ====================================================================

source flow/scripts/setup.tcl

set start       $::env(ECO_START)
set start_spef  $::env(ECO_START_SPEF)
set synthesis   $::env(ECO_SYNTH)
set output      $::env(ECO_OUTPUT)
set reports     [file dirname $output]/reports
file mkdir $reports

read_libraries
read_db $start
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/fme_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef

set db     [ord::get_db]
set block  [ord::get_db_block]

report_worst_slack -max  >  $reports/start.rpt
report_worst_slack -min  >> $reports/start.rpt

# ====================================================================
# Netlist access
# ====================================================================

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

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

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]}]
}

set added {}
set touched {}
set eco_index 0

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

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# A copy of the logic between the mapped nets and a net: every cell
# whose inputs reach a mapped net is copied, and the copy reads the
# mapped nets in place of the originals.  Registers, gates and ports
# end the walk.
proc copy_cone {net depth} {
  global net_map
  if {[dict exists $net_map $net]} { return [dict get $net_map $net] }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [is_sequential [$driver getInst]] || $depth > 16} {
    dict set net_map $net $net
    return $net
  }
  set cell [$driver getInst]
  set inputs {}
  set changed 0
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal]} continue
    set source [$iterm getNet]
    if {$source eq "NULL"} continue
    set copied [copy_cone $source [expr {$depth + 1}]]
    if {$copied ne $source} { set changed 1 }
    lappend inputs [[$iterm getMTerm] getName] $copied
  }
  if {!$changed} {
    dict set net_map $net $net
    return $net
  }
  set name "eco_quarter_$::eco_index"
  incr ::eco_index
  set copy [new_inst [[$cell getMaster] getName] $name $cell]
  foreach {pin source} $inputs { connect $copy $pin $source }
  set result [new_net "${name}_y"]
  connect $copy [[$driver getMTerm] getName] $result
  dict set net_map $net $result
  return $result
}

# A copy of a scan flop under a new name, on the same clock and scan
# enable
proc copy_flop {template name} {
  set flop [new_inst [[$template getMaster] getName] $name $template]
  connect $flop CLK [pin_net $template CLK]
  connect $flop SE  [pin_net $template SE]
  connect $flop QN  [new_net "${name}_qn"]
  return $flop
}

# ====================================================================
# Edits
# ====================================================================

# The router tracks every net that changes from here on.
remove_fillers
global_route -start_incremental

# ====================================================================
# Descriptor bit 125 in the queue and the current block
# ====================================================================

# Both queue entries keep bit 125 beside bit 124, and cur_quarter
# takes the head's bit 125 beside cur_tag[7], which takes bit 124.
# Entry 0 is the upper half of the packed entry array.
set entry1_template  [find_register {u_step.u_queue.entry_q[124]}]
set entry0_template  [find_register {u_step.u_queue.entry_q[252]}]
set current_template [find_register {u_step.cur_tag[7]}]

# The new registers take their names from the synthesis of the patched
# RTL, which must hold each of them, so that sign-off pairs them.
set channel [open $synthesis]
set netlist [read $channel]
close $channel
set new_registers {
  {u_step.u_queue.entry_q[125]$_DFF_P_}
  {u_step.u_queue.entry_q[253]$_DFF_P_}
  {u_step.cur_quarter$_DFF_P_}
}
foreach name $new_registers {
  if {[string first "\\$name " $netlist] < 0} { error "eco: $synthesis has no register $name" }
}
unset netlist

set escaped [lmap name $new_registers {string map {[ \\[ ] \\]} $name}]
set entry1  [copy_flop $entry1_template  [lindex $escaped 0]]
set entry0  [copy_flop $entry0_template  [lindex $escaped 1]]
set quarter [copy_flop $current_template [lindex $escaped 2]]

set port_124 [[$block findBTerm {desc_data[124]}] getNet]
set port_125_term [$block findBTerm {desc_data[125]}]
set port_125 [$port_125_term getNet]
if {$port_125 eq "NULL"} {
  set port_125 [new_net {desc_data[125]}]
  $port_125_term connect $port_125
}
if {[llength [$port_125 getITerms]]} { error "eco: desc_data\[125\] already has loads" }

set net_map [dict create \
  $port_124 $port_125 \
  [pin_net $entry1_template QN] [pin_net $entry1 QN] \
  [pin_net $entry0_template QN] [pin_net $entry0 QN]]

connect $entry1  D [copy_cone [pin_net $entry1_template D] 0]
connect $entry0  D [copy_cone [pin_net $entry0_template D] 0]
connect $quarter D [copy_cone [pin_net $current_template D] 0]

# ====================================================================
# End after the quarter-sample precision
# ====================================================================

# The step's next value is 1 while the step is 2 exactly where a
# quarter-sample precision ends (DECIDE with no move, or FORM with an
# empty batch), and the state's next value is then FORM (8) unless the
# core is in reset.  With cur_quarter set it becomes LOAD (9), which
# differs in bit 0 alone:
#   next0' = next0 | (quarter & ~rst & step == 2 & step_next == 1)
# The state's own next value arrives too late to qualify the term, so
# the reset is formed again from the synchronizer, as in fme_reset_sync.
# Flop D pins carry the next value and QN the inverted present one.
set state0 [find_register {u_step.state_q[0]}]
set next0  [pin_net $state0 D]
report_checks -path_delay max -scenes slow -to [get_pins "[$state0 getName]/D"] -digits 1 >> $reports/start.rpt

set step_present_n {}
set step_next {}
foreach bit {0 1 2} {
  set flop [find_register "u_step.step_q\[$bit\]"]
  lappend step_present_n [pin_net $flop QN]
  lappend step_next [pin_net $flop D]
}
lassign $step_present_n  step0_n step1_n step2_n
lassign $step_next       step_next0 step_next1 step_next2
set quarter_n [pin_net $quarter QN]

# The buffered pin behind a port
proc port_buffer_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    error "eco: $port has no single buffer"
  }
  return [pin_net [[lindex $iterms 0] getInst] Y]
}

# rst = test_mode ? ~rst_n : (sync_q & delayed_q)
set sync_flop [find_register {u_core_reset.sync_q}]
set sync_n    [pin_net $sync_flop QN]
set delayed_n [pin_net [find_register {u_core_reset.delayed_q}] QN]
set test_mode [port_buffer_net test_mode]
set rst_pin_n [port_buffer_net rst_n]

set both [new_inst NOR2x1_ASAP7_75t_R eco_quarter_reset_sync $sync_flop]
connect $both A $sync_n
connect $both B $delayed_n
connect $both Y [new_net eco_quarter_reset_sync_y]

set bypass [new_inst NAND2x1_ASAP7_75t_R eco_quarter_reset_bypass $sync_flop]
connect $bypass A $test_mode
connect $bypass B $rst_pin_n
connect $bypass Y [new_net eco_quarter_reset_bypass_y]

set reset [new_inst OA21x2_ASAP7_75t_R eco_quarter_reset $sync_flop]
connect $reset A1 $test_mode
connect $reset A2 [pin_net $both Y]
connect $reset B  [pin_net $bypass Y]
connect $reset Y  [new_net eco_quarter_reset_y]

# quarter & step[1] & ~step_next[2]
set term_a [new_inst NOR3x1_ASAP7_75t_R eco_quarter_end_a $state0]
connect $term_a A $quarter_n
connect $term_a B $step1_n
connect $term_a C $step_next2
connect $term_a Y [new_net eco_quarter_end_a_y]

# ~step_next[1] & ~rst
set term_b [new_inst NOR2x1_ASAP7_75t_R eco_quarter_end_b $state0]
connect $term_b A $step_next1
connect $term_b B [pin_net $reset Y]
connect $term_b Y [new_net eco_quarter_end_b_y]

# ~step[2] & ~step[0] & step_next[0]
set term_c [new_inst AND3x1_ASAP7_75t_R eco_quarter_end_c $state0]
connect $term_c A $step2_n
connect $term_c B $step0_n
connect $term_c C $step_next0
connect $term_c Y [new_net eco_quarter_end_c_y]

set merge [new_inst AO31x2_ASAP7_75t_R eco_quarter_end $state0]
connect $merge A1 [pin_net $term_a Y]
connect $merge A2 [pin_net $term_b Y]
connect $merge A3 [pin_net $term_c Y]
connect $merge B  $next0
connect $merge Y  [new_net eco_quarter_next0]
connect $state0 D [pin_net $merge Y]

puts "ECO: [llength $added] cells added"

# ====================================================================
# Placement
# ====================================================================

# Each new cell starts at the mean of the pins that it connects to,
# leaving out the clock and scan enable nets, and is then legalized
# with every start cell locked.
foreach cell $added {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE}} continue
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
# Scan
# ====================================================================

# The clock port behind a register's clock pin
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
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
  error "eco: clock of [$inst getName] does not trace back to a port"
}

# The scan flop that feeds a flop's SI, through hold buffers, or NULL
# for a port or a lockup latch
proc scan_feeder {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[string match SDFH* $name]} { return $cell }
    if {![regexp {^(BUF|HB)} $name]} { return NULL }
    set net [[$cell findITerm A] getNet]
  }
  return NULL
}

# Each new flop follows its template on the template's chain: the
# template's QN feeds the new flop's SI on the same clock net, and the
# new flop's QN takes over the template's path to the next SI, hold
# buffers and all, so both hops keep the timing of the one they replace.
# Where the template ends a chain or is followed by a latch or a pclk
# flop, the flop goes ahead of the nearest clk flop whose feeder is a
# clk flop, so no lockup latch is passed.
proc chain_successor {template} {
  set queue [list [pin_net $template QN]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set name [[$cell getMaster] getName]
      if {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $cell [first_hop $template $iterm]]
      }
      if {[regexp {^(BUF|HB)} $name] && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue [pin_net $cell Y]
      }
    }
  }
  return {}
}

# The pin on the template's QN net that starts the path to an SI pin
proc first_hop {template si} {
  set pin $si
  while {[$pin getNet] ne [pin_net $template QN]} {
    set driver [[driver_of [$pin getNet]] getInst]
    set pin [$driver findITerm A]
  }
  return $pin
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $added} { lappend scan_flops $inst }
}
set scan_report [open $reports/scan.rpt w]
foreach {flop template} [list $entry1 $entry1_template $entry0 $entry0_template $quarter $current_template] {
  set successor [chain_successor $template]
  if {[llength $successor] && [clock_port [lindex $successor 0]] eq "clk" && [clock_port $template] eq "clk"} {
    lassign $successor next hop
    connect $flop SI [pin_net $template QN]
    connect [$hop getInst] [[$hop getMTerm] getName] [pin_net $flop QN]
    puts $scan_report "[$flop getName] after [$template getName], ahead of [$next getName]"
    continue
  }

  lassign [$flop getLocation] fx fy
  set best ""
  set best_distance 0
  foreach candidate $scan_flops {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set feeder [scan_feeder $candidate]
    if {$feeder eq "NULL" || [clock_port $feeder] ne "clk" || [clock_port $candidate] ne "clk"} continue
    set best $candidate
    set best_distance $distance
  }
  if {$best eq ""} { error "eco: no chain position for [$flop getName]" }
  set si_net [pin_net $best SI]
  connect $flop SI $si_net
  connect $best SI [pin_net $flop QN]
  puts $scan_report [format "%s ahead of %s, %.2f um away" [$flop getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
}
close $scan_report

# ====================================================================
# Route
# ====================================================================

# Every net with a new, moved or removed pin loses its wires, and the
# router reaches it again.  All other wires stay.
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
# Timing of the new paths
# ====================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef
read_spef -corner slow $output.spef
read_spef -corner fast $output.spef

set channel [open $reports/paths.rpt w]
foreach cell $added {
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin "[$cell getName]/[[$iterm getMTerm] getName]"
    puts $channel "$pin setup [get_property [get_pins $pin] slack_max] hold [get_property [get_pins $pin] slack_min]"
  }
}
close $channel
report_worst_slack -max  >  $reports/end.rpt
report_worst_slack -min  >> $reports/end.rpt
report_checks -path_delay max -scenes slow -to [get_pins "[$state0 getName]/D"] -digits 1 >> $reports/end.rpt
report_checks -path_delay max -scenes slow -to [get_pins "[$quarter getName]/D"] -digits 1 >> $reports/end.rpt
