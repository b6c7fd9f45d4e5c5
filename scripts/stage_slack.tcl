# ====================================================================
# stage_slack.tcl  Worst setup slack by pipeline stage and unit
# ====================================================================

# Usage: openroad -exit -no_init scripts/stage_slack.tcl
# FME_STAGE_DB names the database (default: the latest stage written),
# FME_STAGE_SPEF an extracted parasitics file to read in place of the
# placement estimate (default: the final SPEF with the final database),
# FME_STAGE_TABLE the table to write (default: checks/stage_slack.rst
# in the build).

source flow/scripts/setup.tcl

set failures 0
proc fail {message} {
  global failures
  puts "stage_slack: FAIL $message"
  incr failures
}

# ====================================================================
# Database and parasitics
# ====================================================================

set database ""
if {[info exists ::env(FME_STAGE_DB)]} {
  set database $::env(FME_STAGE_DB)
} else {
  foreach stage {final eco route grt cts stitch place} {
    if {[file exists $build/$stage/fme_$stage.odb]} {
      set database $build/$stage/fme_$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  puts "stage_slack: FAIL no database found ($database)"
  exit 1
}

set table [expr {[info exists ::env(FME_STAGE_TABLE)] ? $::env(FME_STAGE_TABLE) : "$build/checks/stage_slack.rst"}]
file delete $table

# Once the tree is built, the port budgets follow it and the clocks
# are propagated.
set built [expr {![regexp {(stitch|place)\.odb$} $database]}]
set ::clock_tree_built $built
open_stage $database
if {$built} {
  set_propagated_clock [all_clocks]
}

set spef ""
if {[info exists ::env(FME_STAGE_SPEF)]} {
  set spef $::env(FME_STAGE_SPEF)
} elseif {[string match *fme_final.odb $database]} {
  set spef [file rootname $database].spef
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    puts "stage_slack: FAIL missing $spef"
    exit 1
  }
  read_spef -corner slow $spef
  set parasitics $spef
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
if {[llength [all_clocks]] == 0} {
  puts "stage_slack: FAIL no clock in the constraints"
  exit 1
}

# ====================================================================
# Rows
# ====================================================================

# Stage, work as the specification names it, and the stage registers
# without _sNN_ in their names.  Synthesis renamed some after the port
# they drive (hout_data is hsum_s05_q, pred_rate is rate_s06_q).  The
# row history and the Hadamard row store go with the RTL section that
# declares them, and the s14 comparator loads best_*.
set stages {
  00 "Window row read (address register)"           {^u_hfilter\.win_rd_(q|addr)\y}
  01 "Memory output register"                       {}
  02 "Sample align, 9 samples of 24"                {}
  03 "Horizontal half products"                     {^u_hfilter\.hrow_rd_(en|addr)\y}
  04 "Horizontal pair sums"                         {}
  05 "Horizontal sum and round"                     {^u_hfilter\.(hout_|hrow_wr_(en|addr)\y)}
  06 "Row history, vertical half products"          {^u_vfilter\.(history_q|pred_rate)\y}
  07 "Vertical pair sums"                           {^u_vfilter\.ahead_}
  08 "Vertical sum, round and clip"                 {^u_vfilter\.pred_(valid|first|last|row|group|data)\y}
  09 "Residual"                                     {}
  10 "Hadamard rows (every second lane group)"      {}
  11 "Hadamard columns (every fourth row)"          {^u_cost\.block_rows_q\y}
  12 "Absolute values, 16 to 4"                     {}
  13 "4 to 1, accumulated onto the rate term"       {^u_cost\.cost_(value|valid)\y}
  14 "Comparator"                                   {^u_step\.best_}
}

# Row, work, kind, clock (empty for any), whether the row takes only
# what no other row takes, and pattern
set units {
  Loader       "Stream slaves, skid buffers, buffer state"  flop   ""    0  {^u_loader\.}
  Sequencer    "Pass sequencer and pass registers"          flop   ""    1  {^u_hfilter\.}
  Queue        "Descriptor queue"                           flop   ""    0  {^u_step\.u_queue\.}
  Step         "Search control, rate, command build"        flop   ""    1  {^u_step\.}
  Result       "Result register"                            flop   ""    0  {^u_step\.res_(data|valid)\y}
  APB-core     "APB slave, core clock side"                 flop   clk   0  {^u_apb\.}
  APB-bus      "APB slave, pclk side"                       flop   pclk  0  {^u_apb\.}
  Core-reset   "Core reset synchronizer"                    flop   ""    0  {^u_core_reset\.}
  APB-reset    "APB reset synchronizer"                     flop   ""    0  {^u_apb_reset\.}
  Unnamed      "Registers that synthesis left unnamed"      flop   ""    0  {^_\d+_$}
  Clock-gates  "Memory clock gates (latch based ICG)"       gate   ""    0  {^u_mem_\w+\.u_(read|write)_gate\.u_icg$}
  Bank-gates   "Register bank clock gates (latch based ICG)" gate  ""    0  {^u_(?!mem_).*\.u_\w+_gate\.u_icg$}
  Lockup       "Scan lockup latches"                        latch  ""    0  {^scan_lockup_\d+$}
}

set rows {}
foreach {stage work extra} $stages {
  set pattern "_s${stage}_"
  if {$extra ne ""} {
    append pattern "|$extra"
  }
  dict set rows s$stage [dict create work $work kind flop clock "" pattern $pattern rest 0 stage 1]
}
foreach {name work kind clock rest pattern} $units {
  dict set rows $name [dict create work $work kind $kind clock $clock pattern $pattern rest $rest stage 0]
}

# ====================================================================
# Registers
# ====================================================================

# Every leaf cell with a setup check is a register, memories aside.  A
# clock-to-output arc makes it a flop, a data-to-output arc a latch,
# and an ICG has neither.
proc register_kind {cell} {
  global kinds
  set name [$cell name]
  if {![info exists kinds($name)]} {
    set roles [lmap arcs [$cell timing_arc_sets] {$arcs role}]
    if {"setup" ni $roles} {
      set kinds($name) ""
    } elseif {"Reg Clk to Q" in $roles} {
      set kinds($name) flop
    } elseif {"Latch D to Q" in $roles} {
      set kinds($name) latch
    } else {
      set kinds($name) gate
    }
  }
  return $kinds($name)
}

proc register_clock {inst} {
  set clocks {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_full_name $clock]
      }
    }
  }
  $pins finish
  return [join [lsort -unique $clocks] ","]
}

set register_row [dict create]
set members    [dict create]
set clocks_of  [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    continue
  }
  set kind [register_kind $cell]
  if {$kind eq ""} {
    continue
  }
  set name [get_full_name $inst]
  set clock [register_clock $inst]

  set found {}
  foreach pass {0 1} {
    dict for {row fields} $rows {
      if {[dict get $fields rest] != $pass} continue
      if {[dict get $fields kind] ne $kind} continue
      set wanted [dict get $fields clock]
      if {$wanted ne "" && $wanted ne $clock} continue
      if {[regexp [dict get $fields pattern] $name]} {
        lappend found $row
      }
    }
    if {[llength $found]} break
  }

  if {[llength $found] == 0} {
    fail "$name ($kind, clock '$clock') is in no row"
    continue
  }
  if {[llength $found] > 1} {
    fail "$name is in rows [join $found {, }]"
    continue
  }
  set row [lindex $found 0]
  if {[dict get $rows $row kind] ne $kind} {
    fail "$name is a $kind in row $row of [dict get $rows $row kind]s"
  }
  dict set register_row $name $row
  dict lappend members $row $name
  dict set clocks_of $row $clock 1
}

dict for {row fields} $rows {
  if {![dict exists $members $row]} {
    if {[dict get $fields stage]} {
      fail "stage $row has no register"
    }
    dict set members $row {}
  }
}

# ====================================================================
# Slack
# ====================================================================

# One path for each endpoint, the worst in each of its path groups
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  fail "no timed endpoint"
}

set worst [dict create]
set others [dict create]
proc keep {dictionary_name key slack start end} {
  upvar 1 $dictionary_name dictionary
  if {![dict exists $dictionary $key] || $slack < [lindex [dict get $dictionary $key] 0]} {
    dict set dictionary $key [list $slack $start $end]
  }
}

foreach end $ends {
  set pin [$end pin]
  set slack [expr {[$end slack] * 1e12}]
  set start [get_full_name [get_property $end startpoint]]
  set end_name [get_full_name $pin]
  keep others Design $slack $start $end_name
  if {[$pin is_top_level_port]} {
    keep others "Output ports" $slack $start $end_name
    continue
  }
  set inst_name [get_full_name [$pin instance]]
  if {[dict exists $register_row $inst_name]} {
    keep worst [dict get $register_row $inst_name] $slack $start $end_name
  } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    keep others "Memory inputs" $slack $start $end_name
  } else {
    keep others "Other cell pins" $slack $start $end_name
  }
}

dict for {row names} $members {
  if {[llength $names] && ![dict exists $worst $row]} {
    fail "row $row has [llength $names] registers and no timed endpoint"
  }
}

if {$failures > 0} {
  puts "stage_slack: FAIL $failures problems, no table written"
  exit 1
}

# ====================================================================
# Table
# ====================================================================

proc literal {text} {
  return "``$text``"
}

proc rst_table {channel header body} {
  set widths [lmap cell $header {string length $cell}]
  foreach line $body {
    set index 0
    foreach cell $line {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
  puts $channel $rule
  puts $channel [string trimright [format $format {*}$header]]
  puts $channel $rule
  foreach line $body {
    puts $channel [string trimright [format $format {*}$line]]
  }
  puts $channel $rule
  puts $channel ""
}

proc heading {channel text mark {over 0}} {
  set rule [string repeat $mark [string length $text]]
  if {$over} {
    puts $channel $rule
  }
  puts $channel $text
  puts $channel $rule
  puts $channel ""
}

set flop_lines {}
set latch_lines {}
set flops 0
set latches 0
puts [format "%-12s %-6s %9s %9s  %s -> %s" Row Clock Registers "WNS (ps)" Start End]
dict for {row fields} $rows {
  set names [dict get $members $row]
  if {[llength $names] == 0} continue
  lassign [dict get $worst $row] slack start end
  set clock [join [lsort [dict keys [dict get $clocks_of $row]]] ", "]
  set line [list $row [dict get $fields work] $clock [llength $names] [format %+.1f $slack] [literal $start] [literal $end]]
  if {[dict get $fields kind] eq "flop"} {
    lappend flop_lines $line
    incr flops [llength $names]
  } else {
    lappend latch_lines $line
    incr latches [llength $names]
  }
  puts [format "%-12s %-6s %9d %9.1f  %s -> %s" $row $clock [llength $names] $slack $start $end]
}

set other_lines {}
foreach key {"Memory inputs" "Output ports" "Other cell pins"} {
  if {[dict exists $others $key]} {
    lassign [dict get $others $key] slack start end
    lappend other_lines [list $key [format %+.1f $slack] [literal $start] [literal $end]]
  }
}
lassign [dict get $others Design] design_slack design_start design_end

file mkdir [file dirname $table]
set channel [open $table w]
puts $channel ".. ===================================================================="
puts $channel ".. [file tail $table]  Setup slack by pipeline stage and unit"
puts $channel ".. ===================================================================="
puts $channel ""
puts $channel ".. Generated by scripts/stage_slack.tcl from $database"
puts $channel ".. with parasitics from $parasitics.  Do not edit."
puts $channel ""
heading $channel "Setup slack by stage and unit" = 1
puts $channel "The figures are the worst setup slack at the slow corner, in the"
puts $channel "functional mode of ``constraints/fme_func.sdc`` with propagated clocks,"
puts $channel "over every timing check of each register, one path per endpoint."
puts $channel ""

heading $channel "1 Flops" =
puts $channel "Each of the $flops flops, scan flops included, is in exactly one row of"
puts $channel "the following table.  Stages s00 to s14 are those of the specification,"
puts $channel "section 4.3 \"Pipeline\"."
puts $channel ""
rst_table $channel {Row Work Clock Flops "WNS (ps)" "Start point" "End point"} $flop_lines

heading $channel "2 Latches" =
puts $channel "The $latches latches are not counted as flops and are listed in the"
puts $channel "following table."
puts $channel ""
rst_table $channel {Row Work Clock Latches "WNS (ps)" "Start point" "End point"} $latch_lines

heading $channel "3 Other endpoints" =
puts $channel "Endpoints that are not on a register are grouped in the following table."
puts $channel ""
rst_table $channel {Endpoints "WNS (ps)" "Start point" "End point"} $other_lines
puts $channel "The worst endpoint of the design is [literal $design_end] at"
puts $channel "[format %+.1f $design_slack] ps, from [literal $design_start]."
close $channel

puts "stage_slack: design worst $design_end at [format %+.1f $design_slack] ps"
set stage_count [expr {[llength $stages] / 3}]
puts "stage_slack: PASS $stage_count stages and [expr {[dict size $rows] - $stage_count}] other rows hold $flops flops and $latches latches, each in one row"
puts "stage_slack: table $table"
