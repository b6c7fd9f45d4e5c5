# ====================================================================
# views.tcl  Hand-off views of the routed macro
# ====================================================================

source flow/scripts/setup.tcl

# One view per session: ss, tt or ff (functional Liberty and SPEF of
# that corner), shift_ss, shift_tt or shift_ff (shift-mode Liberty),
# func or shift (the mode's SDC), or abstract (LEF, netlist and GDS).
# With several corners loaded, write_timing_model gives the fast view
# the slow corner's clock-to-output.
set view    $::env(VIEW)
set final   $build/final
set views   $build/views
file mkdir $views

# ====================================================================
# Liberty of one mode and corner
# ====================================================================

if {[regexp {^(?:(shift)_)?(ss|tt|ff)$} $view -> shift corner]} {
  set mode    [expr {$shift eq "" ? "func" : "shift"}]
  set library [expr {$shift eq "" ? "fme_$corner" : "fme_shift_$corner"}]
  source $platform/liberty_suppressions.tcl
  foreach file [corner_libraries [string toupper $corner]] { read_liberty $file }
  read_liberty $memory_lib
  read_db $final/fme_final.odb

  # The model is written from a copy of the mode's SDC without
  # set_driving_cell, because write_timing_model counts the clock port's
  # driver into every arc, and without set_clock_uncertainty, which the
  # chip applies itself.  The derates stay in the copy.  This OpenROAD
  # leaves derates and uncertainty out of the arcs in any case.  The
  # tree is not marked as built, so the port budgets reference the clock
  # alone and no register pin.
  set dropped {{^\s*set_driving_cell\M} {^\s*set_clock_uncertainty\M}}

  # In shift mode scan_en is left free and test_mode stays held.  With
  # SE held at 1, OpenSTA passes no rising edge through an ICG, and the
  # memories and register banks behind the gates would drop out of the
  # model.
  if {$mode eq "shift"} {
    lappend dropped {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$}
  }

  set channel [open constraints/fme_$mode.sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set model_sdc $views/fme_model_${mode}_$corner.sdc
  set channel [open $model_sdc w]
  set command ""
  set matched {}
  foreach line $lines {
    append command $line "\n"
    if {![info complete $command] || [regexp {\\\n$} $command]} continue
    set keep 1
    foreach pattern $dropped {
      if {[regexp $pattern [string trimright $command]]} {
        set keep 0
        lappend matched $pattern
      }
    }
    if {$keep} { puts -nonewline $channel $command }
    set command ""
  }
  close $channel
  if {$command ne ""} { error "views: constraints/fme_$mode.sdc ends inside a command" }
  foreach pattern $dropped {
    if {$pattern ni $matched} { error "views: no command in constraints/fme_$mode.sdc matches $pattern" }
  }
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # Both modes share the corner's extraction
  if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/fme_$corner.spef
  }
  read_spef $views/fme_$corner.spef

  # The source latency of the ports is the integrator's, not the
  # macro's.
  set_clock_latency -source 0 [all_clocks]
  set liberty $views/$library.lib
  write_timing_model -library_name $library -cell_name fme $liberty

  # Every clock gate must pass a rising edge.  The check runs after the
  # model is written, because a timing update ahead of
  # write_timing_model made every clock-to-output arc 12 to 17 ps longer
  # at SS, the delay of the SDC's 4 fF output load.
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set arrival [get_property [get_pins [get_full_name $gate]/GCLK] arrival_max_rise]
    if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
      file delete $liberty
      error "views: no rising clock edge leaves [get_full_name $gate] in $mode mode"
    }
  }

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
