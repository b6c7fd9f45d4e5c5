# ====================================================================
# integration_clocks.tcl  Clock insertion delay at one corner
# ====================================================================

# Run from any folder.  INTEGRATION_ROOT is the checkout of the run and
# INTEGRATION_CORNER one of SS, TT and FF.

proc record {args} {
  puts "FIG [join $args { }]"
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

if {[catch {

  set root   $::env(INTEGRATION_ROOT)
  set corner $::env(INTEGRATION_CORNER)
  if {$corner ni {SS TT FF}} { error "unknown corner $corner" }

  source $root/flow/scripts/setup.tcl
  source $platform/liberty_suppressions.tcl

  # ==================================================================
  # Design and parasitics
  # ==================================================================

  foreach file [corner_libraries $corner] { read_liberty $file }
  read_liberty $memory_lib
  read_db $root/build/fme/final/fme_final.odb

  set spef $root/build/signoff-full/parasitics/$corner.spef
  if {![file exists $spef]} { error "no $spef" }
  read_spef $spef

  # ==================================================================
  # Constraints
  # ==================================================================

  # The clock ports are read without the SDC's driving cell, so that the
  # first figures start from an ideal edge at the pin.  The dropped
  # set_driving_cell calls are replayed afterwards for the driven figures.
  set clock_drives {}
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    global clock_drives
    set sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set kept {}
    set clocks {}
    foreach port [get_ports [lindex $args end]] {
      if {[get_full_name $port] in $sources} { lappend clocks $port } else { lappend kept $port }
    }
    if {[llength $kept]} { sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept }
    if {[llength $clocks]} { lappend clock_drives [list {*}[lrange $args 0 end-1] $clocks] }
  }

  set ::clock_tree_built 1
  read_sdc $root/constraints/fme_func.sdc

  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  if {![llength $clock_drives]} { error "the SDC sets no driving cell on a clock port" }

  # ==================================================================
  # Arrivals
  # ==================================================================

  # Register clock pins come from the SDC helper's own selection, so
  # clock gates are left out.  Memory clock pins have no clock-to-output
  # arc on their write clock, so their rising arrival is read directly.
  proc memory_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} { lappend found $pin }
      }
    }
    return $found
  }

  proc measure {label} {
    foreach clock [all_clocks] {
      set name [get_full_name $clock]
      lassign [::clock_arrival::measure $name] name pins means
      if {![dict size $pins]} { error "$name reaches no register" }
      set times {}
      dict for {pin corners} $pins { lappend times {*}[dict values $corners] }
      record registers $label $name [llength $times] [ps [lindex [dict values $means] 0]] \
        [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]]
    }

    set memory {}
    foreach pin [memory_pins] {
      if {$label eq "ideal"} {
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
          set cell [get_cells -of_objects $driver]
          record memory_clock [get_full_name $pin] [get_full_name $cell] [get_property $cell ref_name]
        }
      }
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict size $arrivals]} { error "no rising clock at [get_full_name $pin]" }
      dict for {clock corners} $arrivals {
        dict for {scene seconds} $corners { dict lappend memory $clock $seconds }
      }
    }
    if {![dict size $memory]} { error "no memory clock pin" }
    dict for {clock times} $memory {
      record memory_pins $label $clock [llength $times] \
        [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]]
    }
  }

  measure ideal

  foreach entry $clock_drives { set_driving_cell {*}$entry }
  measure driven

  record end

} message]} {
  puts "FAIL integration_clocks.tcl: $message"
  exit 1
}
exit 0
