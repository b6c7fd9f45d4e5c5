# ====================================================================
# clone_chains.tcl  Cloned registers, their fanout and scan chains
# ====================================================================

# Usage: openroad -exit -no_init scripts/clone_chains.tcl
# Reads the clone stage's report and the stitched database, and lists
# every cloned register and copy with its sinks when cloned and its
# loads after repair, and checks its chain input and scan enable. A register or copy whose SI is not driven by a flop, a
# lockup latch or a scan_in port, through buffers only, or whose SE is not on scan_en, fails.

set build    build/fme
set report   $build/clone/reports/clones.rpt
set database [expr {[info exists ::env(FME_STITCH_DB)] ? $::env(FME_STITCH_DB) : "$build/stitch/fme_stitch.odb"}]

foreach file [list $report $database] {
  if {![file exists $file]} {
    puts "clone_chains: FAIL missing $file"
    exit 1
  }
}

read_db $database
set block [ord::get_db_block]

# Follow SI back through hold buffers to a flop, a lockup latch or a port
proc chain_driver {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getIoType] ne "OUTPUT"} continue
      set source [$other getInst]
      set cell [[$source getMaster] getName]
      if {[[$source getMaster] isSequential] || [string match "DLL*" $cell]} {
        return [$source getName]
      }
      if {[regexp {^(BUF|HB)} $cell]} {
        set next [[$source findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Follow SE back through buffers to a port
proc enable_port {inst} {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      set cell [[$other getInst] getMaster]
      if {[[$other getMTerm] getIoType] eq "OUTPUT" && [string match "BUF*" [$cell getName]]} {
        set next [[[$other getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc sink_count {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  return 0
}

set channel [open $report r]
gets $channel
set failures 0
set registers 0
puts [format "%-58s %7s %6s  %-32s %s" Register Sinks Copies "Sinks per copy" "Loads per copy after repair"]
while {[gets $channel line] >= 0} {
  # Split on blanks, because register names carry escaped brackets
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] < 6} {
    continue
  }
  set name   [lindex $fields 0]
  set before [lindex $fields 2]
  set copies [lindex $fields 4]
  incr registers
  set cells [list $name]
  for {set index 1} {$index < $copies} {incr index} {
    lappend cells "${name}_clone${index}"
  }
  set after {}
  foreach cell $cells {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      puts "FAIL  $cell not in the stitched database"
      incr failures
      continue
    }
    set driver [chain_driver $inst SI]
    set enable [enable_port $inst]
    if {$driver eq "" || $enable ne "scan_en"} {
      puts "FAIL  $cell is not on a chain (SI from '$driver', SE on '$enable')"
      incr failures
    }
    lappend after [sink_count $inst]
  }
  puts [format "%-58s %7d %6d  %-32s %s" $name $before $copies [join [lrange $fields 5 end] " "] [join $after " "]]
}
close $channel

if {$registers == 0} {
  puts "clone_chains: FAIL no cloned register in $report"
  exit 1
}
if {$failures > 0} {
  puts "clone_chains: FAIL $failures registers or copies off the chains"
  exit 1
}
puts "clone_chains: PASS $registers registers, every copy on a chain"
