# ====================================================================
# integration_floorplan.tcl  Outline, pins and straps of one database
# ====================================================================

# Prints one "FIG" record per line, in microns, for integration_figures.py.
# The database is named by INTEGRATION_ODB.

proc record {args} {
  puts "FIG [join $args { }]"
}

if {[catch {

  set database $::env(INTEGRATION_ODB)
  if {[catch {read_db $database} message]} { error "cannot read $database ($message)" }
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$database holds no block" }
  set dbu [$block getDbUnitsPerMicron]

  proc um {value} {
    global dbu
    return [format %.4f [expr {$value / double($dbu)}]]
  }

  proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  # ==================================================================
  # Outline and rows
  # ==================================================================

  record die  {*}[box_um [$block getDieArea]]
  record core {*}[box_um [$block getCoreArea]]

  foreach row [$block getRows] {
    set site [$row getSite]
    record row [$row getName] [$row getSiteCount] [$site getName] [um [$site getWidth]] [um [$site getHeight]] \
      {*}[box_um [$row getBBox]]
  }

  # ==================================================================
  # Pins
  # ==================================================================

  foreach bterm [$block getBTerms] {
    set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply_pin" : "pin"}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        record $kind [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] {*}[box_um $box]
      }
    }
  }

  # ==================================================================
  # Supply straps
  # ==================================================================

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        record strap [$net getName] [[$box getTechLayer] getName] {*}[box_um $box]
      }
    }
  }

  record end

} message]} {
  puts "FAIL integration_floorplan.tcl: $message"
  exit 1
}
exit 0
