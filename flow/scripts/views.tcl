# ====================================================================
# views.tcl  Hand-off views of the routed macro
# ====================================================================

source flow/scripts/setup.tcl

# One view per session: ss, tt or ff (Liberty and SPEF of that corner),
# func or shift (the mode's SDC), or abstract (LEF, netlist and GDS).
# With several corners loaded, write_timing_model gives the fast view
# the slow corner's clock-to-output.
set view    $::env(VIEW)
set final   $build/final
set views   $build/views
file mkdir $views

# ====================================================================
# Liberty and SPEF of one corner
# ====================================================================

if {$view in {ss tt ff}} {
  set process [string toupper $view]
  source $platform/liberty_suppressions.tcl
  foreach file [corner_libraries $process] { read_liberty $file }
  read_liberty $memory_lib
  read_db $final/fme_final.odb

  # The model is written from a copy of the SDC without
  # set_driving_cell, because write_timing_model counts the clock
  # port's driver into every arc.  The tree is not marked as built, so
  # the port budgets reference the clock alone and no register pin.
  set channel [open constraints/fme_func.sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set model_sdc $views/fme_model_$view.sdc
  set channel [open $model_sdc w]
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $channel $line
  }
  close $channel
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/fme_$view.spef
  read_spef $views/fme_$view.spef

  # The source latency of the ports is the integrator's, not the
  # macro's.
  set_clock_latency -source 0 [all_clocks]
  set liberty $views/fme_$view.lib
  write_timing_model -library_name fme_$view -cell_name fme $liberty

  # write_timing_model declares the supply ports as signal inputs, which
  # a top level then sees as unconnected inputs, and ends the area
  # attribute without a semicolon.  Both are repaired in the file, with
  # the supply types taken from the database.
  set channel [open $liberty]
  set text [read $channel]
  close $channel

  if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    error "views: no nom_voltage in $liberty"
  }
  set voltage_maps ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set level    [expr {$type eq "POWER" ? $voltage : 0.0}]
    set pg_type  [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltage_maps "  voltage_map ($name, $level);\n"
    set group "pin\\(\"$name\"\\) \\{\[^{}\]*\\}"
    set pg_pin "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"
    if {[regsub $group $text $pg_pin text] != 1} {
      error "views: supply port $name is not one plain pin group in $liberty"
    }
  }
  regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text
  regsub -line {^(\s*area\s*:\s*[0-9.]+)\s*$} $text {\1;} text

  set channel [open $liberty w]
  puts -nonewline $channel $text
  close $channel
  exit
}

# ====================================================================
# SDC of one mode
# ====================================================================

if {$view in {func shift}} {
  read_libraries
  read_db $final/fme_final.odb
  read_spef -corner slow $final/fme_final.spef
  read_spef -corner fast $final/fme_final.spef

  # The port budgets reference the register nearest the mean clock
  # arrival on the extracted wiring.
  set ::clock_tree_built 1
  read_sdc constraints/fme_$view.sdc
  write_sdc -no_timestamp -digits 3 $views/fme_$view.sdc

  # The flow repairs the functional mode alone, so the shift mode's
  # timing on the final wiring is first seen here.
  set report $views/fme_${view}_timing.rpt
  report_worst_slack -max -digits 1 >  $report
  report_tns -max -digits 1         >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1         >> $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report
  exit
}

# ====================================================================
# Abstract, netlist and GDS
# ====================================================================

if {$view eq "abstract"} {
  read_libraries
  read_db $final/fme_final.odb
  write_abstract_lef -bloat_occupied_layers $views/fme.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $views/fme.v
  file copy -force $final/fme_final.gds $views/fme.gds
  # The copy keeps the source's date, which is older than the content
  # stamps, and make would then rebuild these views on every run.
  file mtime $views/fme.gds [clock seconds]
  exit
}

error "views: unknown view '$view'"
