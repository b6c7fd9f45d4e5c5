# ====================================================================
# integration_netlist.tcl  Pins held constant in the functional mode
# ====================================================================

# Run from any folder.  INTEGRATION_ROOT is the checkout of the run.

proc record {args} {
  puts "FIG [join $args { }]"
}

if {[catch {

  set root $::env(INTEGRATION_ROOT)
  source $root/flow/scripts/setup.tcl

  read_physical
  read_libraries
  read_verilog $root/build/fme/final/fme_final.v
  link_design fme
  read_sdc $root/constraints/fme_func.sdc

  # Case analysis and tie cells, propagated through the cell functions
  sta::find_timing 1
  set held 0
  foreach pin [get_pins -hierarchical *] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1}} continue
    record constant [get_full_name [get_cells -of_objects $pin]] [get_property $pin lib_pin_name] $value
    incr held
  }
  foreach port [get_ports *] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} { record held_port [get_full_name $port] $value }
  }
  if {!$held} { error "no pin is held constant" }

  record end

} message]} {
  puts "FAIL integration_netlist.tcl: $message"
  exit 1
}
exit 0
