# ====================================================================
# stage_slack.tcl  Worst setup slack of each pipeline stage
# ====================================================================

# Usage: openroad -exit -no_init scripts/stage_slack.tcl
# FME_STAGE_DB names the database (default: the latest stage written),
# FME_STAGE_SPEF an extracted parasitics file to read in place of the
# placement estimate (default: the final SPEF with the final database). Every pipeline register carries its stage in its
# name (_sNN_), so the endpoints are found by query.

source flow/scripts/setup.tcl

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
  puts "stage_slack: FAIL no database found"
  exit 1
}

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
  read_spef -corner fast $spef
} else {
  estimate_parasitics -placement
}
if {[llength [all_clocks]] == 0} {
  puts "stage_slack: FAIL no clock in the constraints"
  exit 1
}

# Registers that drive a unit's output ports are named after the port
set port_stages {
  u_hfilter.hout_*  05
  u_vfilter.ahead_* 07
  u_vfilter.pred_*  08
  u_cost.cost_*     13
}

# Worst slack at each stage's register inputs
set worst [dict create]
set count [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {_s(\d\d)_} $name -> stage]} {
    set stage ""
    foreach {prefix number} $port_stages {
      if {[string match $prefix $name]} {
        set stage $number
        break
      }
    }
    if {$stage eq ""} {
      continue
    }
  }
  set pin [get_pins -quiet "[$inst getName]/D"]
  if {[llength $pin] == 0} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  dict incr count $stage
  if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
    dict set worst $stage $slack
  }
}

if {[dict size $worst] == 0} {
  puts "stage_slack: FAIL no stage register found"
  exit 1
}

puts "stage_slack: $database"
puts [format "%-6s %10s %10s" Stage Registers "WNS (ps)"]
foreach stage [lsort [dict keys $worst]] {
  puts [format "s%-5s %10d %10.1f" $stage [dict get $count $stage] [dict get $worst $stage]]
}
