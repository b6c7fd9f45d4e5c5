# ====================================================================
# clone_chains.tcl  Cloned registers, their loads and scan chains
# ====================================================================

# Usage: openroad -exit -no_init scripts/clone_chains.tcl
# FME_CLONE_DB names the database (default: the final one), and
# FME_CLONE_LIST the list to write (default: checks/clone_list.rst in
# the build).

source flow/scripts/setup.tcl

set database [expr {[info exists ::env(FME_CLONE_DB)] ? $::env(FME_CLONE_DB) : "$build/final/fme_final.odb"}]
set list_file [expr {[info exists ::env(FME_CLONE_LIST)] ? $::env(FME_CLONE_LIST) : "$build/checks/clone_list.rst"}]
file delete $list_file

if {![file exists $database]} {
  puts "clone_chains: FAIL missing $database"
  exit 1
}

read_db $database
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  global failures
  puts "clone_chains: FAIL $message"
  incr failures
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc display {name} {
  return [string map {\\ ""} $name]
}

# ====================================================================
# Loads
# ====================================================================

# Synthesis names its own cells _NNN_.  Any other buffer or inverter
# was added by repair, hold fixing or port buffering, and is traced
# through to the loads behind it.
proc inserted_buffer {inst} {
  return [expr {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && ![regexp {^_\d+_$} [$inst getName]]}]
}

# Chain elements reached from a register are scan loads, not counted:
# SI pins, lockup latch inputs and the scan_out ports.
proc real_loads {net {depth 0}} {
  global lockup_master
  if {$depth > 32} {
    error "buffer tree deeper than 32 behind [$net getName]"
  }
  set loads 0
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[inserted_buffer $inst]} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        incr loads [real_loads $out [expr {$depth + 1}]]
      }
    } elseif {[[$iterm getMTerm] getName] ne "SI" && [[$inst getMaster] getName] ne $lockup_master} {
      incr loads
    }
  }
  return $loads
}

# ====================================================================
# Chains
# ====================================================================

# Follow a chain input back through buffers to a flop, a lockup latch
# or a port
proc chain_driver {iterm} {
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
      if {![$other isOutputSignal]} continue
      set source [$other getInst]
      set cell [[$source getMaster] getName]
      if {[[$source getMaster] isSequential] || [string match "DLL*" $cell]} {
        return [$source getName]
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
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
      if {[$other isOutputSignal] && [regexp {^(BUF|HB)} [[[$other getInst] getMaster] getName]]} {
        set next [[[$other getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# The scan port that a chain's last element reaches through buffers
proc chain_end {inst} {
  set nets [list [output_net $inst]]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set following {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend following [output_net [$iterm getInst]]
        }
      }
    }
    set nets $following
  }
  return ""
}

# Each scan flop and lockup latch is keyed by what drives its chain input
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $lockup_master} {
    set pin D
  } elseif {[$master isSequential] && [$inst findITerm SI] ne "NULL"} {
    set pin SI
  } else {
    continue
  }
  set driver [chain_driver [$inst findITerm $pin]]
  if {$driver eq ""} {
    continue
  }
  if {[info exists follower($driver)]} {
    fail "$driver drives the chain inputs of both [display [$follower($driver) getName]] and [display [$inst getName]]"
    continue
  }
  set follower($driver) $inst
}

# Positions count flops from scan_in, from 0; lockup latches hold no bit
set chains 0
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  incr chains
  set key "port [$bterm getName]"
  set position 0
  set last ""
  while {[info exists follower($key)]} {
    set inst $follower($key)
    set key [$inst getName]
    set last $inst
    if {[[$inst getMaster] getName] ne $lockup_master} {
      set place([$inst getName]) [list $chain $position]
      incr position
    }
    if {$position > 100000} {
      error "chain $chain does not end"
    }
  }
  if {$last eq ""} {
    fail "scan_in\[$chain\] drives no chain"
    continue
  }
  lappend lengths $position
  set port [chain_end $last]
  if {$port eq ""} {
    fail "chain $chain breaks after $position flops, at [display [$last getName]]"
  } elseif {$port ne "scan_out\[$chain\]"} {
    fail "chain $chain ends on $port"
  }
}
if {$chains == 0} {
  fail "no scan_in port in $database"
}

# ====================================================================
# Clones
# ====================================================================

# clone.tcl names each copy after its register: NAME_cloneN
set copies [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {![regexp {^(.*)_clone(\d+)$} [$inst getName] -> original index]} continue
  if {[$block findInst $original] eq "NULL"} {
    fail "[display [$inst getName]] has no original $original"
    continue
  }
  dict lappend copies $original [list $index $inst]
}
if {[dict size $copies] == 0} {
  fail "no cloned register in $database"
}

set summary {}
set positions {}
set copy_count 0
puts [format "%-54s %9s %6s  %s" Register Instances Before "Loads after (original first)"]
foreach original [lsort -dictionary [dict keys $copies]] {
  set cells [list [$block findInst $original]]
  foreach entry [lsort -integer -index 0 [dict get $copies $original]] {
    lappend cells [lindex $entry 1]
  }
  incr copy_count [expr {[llength $cells] - 1}]

  set after {}
  foreach cell $cells {
    set name [$cell getName]
    set net [output_net $cell]
    set loads [expr {$net eq "NULL" ? 0 : [real_loads $net]}]
    lappend after $loads
    if {[info exists place($name)]} {
      lassign $place($name) chain position
    } else {
      set chain "-"
      set position "-"
      fail "[display $name] is on no chain (SI from '[display [chain_driver [$cell findITerm SI]]]')"
    }
    set enable [enable_port $cell]
    if {$enable ne "scan_en"} {
      fail "[display $name] has SE on '$enable', not scan_en"
    }
    lappend positions [list "``[display $name]``" $loads $chain $position]
  }
  set before [tcl::mathop::+ {*}$after]
  lappend summary [list "``[display $original]``" [[[lindex $cells 0] getMaster] getName] [llength $cells] $before [join $after " "]]
  puts [format "%-54s %9d %6d  %s" [display $original] [llength $cells] $before [join $after " "]]
}

if {$failures > 0} {
  puts "clone_chains: FAIL $failures problems, no list written"
  exit 1
}

# ====================================================================
# List
# ====================================================================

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

file mkdir [file dirname $list_file]
set channel [open $list_file w]
puts $channel ".. ===================================================================="
puts $channel ".. [file tail $list_file]  Cloned registers, their loads and scan chains"
puts $channel ".. ===================================================================="
puts $channel ""
puts $channel ".. Generated by scripts/clone_chains.tcl from $database.  Do not edit."
puts $channel ""
heading $channel "Cloned registers" = 1
puts $channel "Loads are counted through the buffers and inverters that repair, hold"
puts $channel "fixing and port buffering inserted, up to the first cell that synthesis"
puts $channel "placed or a port.  Scan loads (SI pins, lockup latches and scan_out"
puts $channel "ports) are not counted.  The loads before cloning are the sum over the"
puts $channel "original and its copies."
puts $channel ""

heading $channel "1 Registers" =
puts $channel "The [dict size $copies] cloned registers, with $copy_count copies in all, are as follows."
puts $channel ""
rst_table $channel {Register Cell Instances "Loads before" "Loads after, original first"} $summary

heading $channel "2 Chain positions" =
puts $channel "Each original and copy lies on a scan chain as follows.  Position 0"
puts $channel "is the flop next to ``scan_in``, and lockup latches are not counted."
puts $channel ""
rst_table $channel {Instance Loads Chain Position} $positions
close $channel

puts "clone_chains: [array size place] flops on $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "clone_chains: PASS [dict size $copies] registers and $copy_count copies, every one on a chain"
puts "clone_chains: list $list_file"
