# ====================================================================
# floorplan.tcl  Outline, pins, memories, taps and power grid
# ====================================================================

source flow/scripts/setup.tcl

read_physical
read_libraries
read_verilog $build/synth/fme_synth.v
link_design fme
read_sdc constraints/fme_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ====================================================================
# Outline
# ====================================================================

# Every flop is counted at the scan flop's area, since scan_swap.tcl
# replaces it after the outline is fixed.
set db          [ord::get_db]
set scan_cell   [$db findMaster $scan_master]
set scan_area   [expr {[$scan_cell getWidth] * [$scan_cell getHeight] / double($dbu * $dbu)}]
set cell_area   0.0
set macro_area  0.0
set flop_count  0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization  0.56
set aspect       1.6
set row_height   0.270
set site_width   0.054

# The core corner sits on a multiple of both the row height and the M4
# pitch (0.048 um), so memory pins on both edges land on track.
set margin       2.160

# The die, which chip integration places, is the 1.6:1 rectangle.  Its
# height is solved from the core area and margins, the core height is
# rounded up to whole rows, and the core width to whole sites so that
# the die comes within half a site of 1.6:1.
set core_area    [expr {($cell_area + $macro_area) / $utilization}]
set sum_margin   [expr {2 * $margin}]
set quadratic_b  [expr {-$sum_margin * ($aspect + 1)}]
set quadratic_c  [expr {$sum_margin * $sum_margin - $core_area}]
set die_estimate [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b - 4 * $aspect * $quadratic_c)) / (2 * $aspect)}]
set core_height  [expr {ceil(($die_estimate - $sum_margin) / $row_height - 1e-9) * $row_height}]
set die_height   [expr {$core_height + $sum_margin}]
set core_width   [expr {round(($aspect * $die_height - $sum_margin) / $site_width) * $site_width}]
set die_width    [expr {$core_width + $sum_margin}]

puts [format "Floorplan: %d flops, cells %.1f um2, memories %.1f um2" $flop_count $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (%.4f:1), die %.3f x %.3f um (%.4f:1, %.1f um2), utilization %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# ====================================================================
# Regions
# ====================================================================

# The x bounds of the plan are for a 162 um core and scale with it.
set plan_width   162.0
set scale        [expr {$core_width / $plan_width}]
set core_left    $margin
set core_bottom  $margin
set core_top     [expr {$margin + $core_height}]

proc plan_x {x} {
  global scale core_left site_width
  return [expr {$core_left + round($x * $scale / $site_width) * $site_width}]
}

# ====================================================================
# Memories
# ====================================================================

# Role of each memory: plan x of its west edge (or east edge for the
# right-hand window pair), edge of the core, orientation.  R0 has the
# pins on the west side, MY on the east side.
set memory_plan {
  u_mem_w0  16  west  south  MY
  u_mem_w1  16  west  north  MY
  u_mem_w2  58  east  south  R0
  u_mem_w3  58  east  north  R0
  u_mem_h0  86  west  south  MY
  u_mem_h1  86  west  north  MY
  u_mem_s   125 west  south  MY
}

set memory_width   [expr {[[$db findMaster $memory_master] getWidth] / double($dbu)}]
set memory_height  [expr {[[$db findMaster $memory_master] getHeight] / double($dbu)}]
set m4_pitch       0.048

foreach inst [memories] {
  set name [$inst getName]
  set role ""
  foreach {tag x side edge orient} $memory_plan {
    if {[regexp "(^|\[./\])${tag}(\[./\]|$)" $name]} { set role $tag; break }
  }
  if {$role eq ""} { error "memory $name has no place in the plan" }

  set left [plan_x $x]
  if {$side eq "east"} {
    set left [expr {floor(($left - $memory_width) / $site_width) * $site_width}]
  }
  if {$edge eq "south"} {
    set bottom $core_bottom
  } else {
    set bottom [expr {floor(($core_top - $memory_height) / $m4_pitch) * $m4_pitch}]
  }
  place_macro -macro_name $name -location [list $left $bottom] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "Memory %-28s %-8s at (%.3f, %.3f) %s" $name $role $left $bottom $orient]
}

# Keep-out of 2 um around every memory, on the pin side too, for the
# input buffers that hold repair will add there.
set halo 2.0
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [memories] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# The window channel gets no placement blockage.  The detailed placer
# takes a partial blockage as a hard one and empties the channel, which
# cost 32% of wire length in the first placement.

# ====================================================================
# Pins
# ====================================================================

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  if {![llength $names]} { error "no port matches $pattern" }
  return [lsort -dictionary $names]
}

proc edge_span {edge from to} {
  global core_left core_bottom core_width core_height
  if {$edge in {west east}} {
    set start $core_bottom
    set length $core_height
  } else {
    set start $core_left
    set length $core_width
  }
  set side [dict get {west left east right north top south bottom} $edge]
  return [format "%s:%.3f-%.3f" $side [expr {$start + $from * $length}] [expr {$start + $to * $length}]]
}

# West: source near S on the south side, window in the middle, the
# descriptor near the step controller on the north side
set_io_pin_constraint -region [edge_span west 0.02 0.26] -pin_names [port_names s_src_*]
set_io_pin_constraint -region [edge_span west 0.30 0.60] -pin_names [port_names s_win_*]
set_io_pin_constraint -region [edge_span west 0.62 0.98] -pin_names [port_names desc_*]

# East
set_io_pin_constraint -region [edge_span east 0.20 0.80] -pin_names [port_names res_*]

# North: core clock and reset at the middle, APB over its slave
set_io_pin_constraint -region [edge_span north 0.45 0.55] -pin_names {clk rst_n}
set_io_pin_constraint -region [edge_span north 0.62 0.98] \
  -pin_names [concat pclk presetn [port_names apb_*]]

# South: each chain's pins over its stripe of the core
set_io_pin_constraint -region [edge_span south 0.48 0.52] -pin_names {scan_en test_mode}
for {set chain 0} {$chain < 16} {incr chain} {
  set_io_pin_constraint -region [edge_span south [expr {($chain + 0.2) / 16.0}] [expr {($chain + 0.8) / 16.0}]] \
    -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ====================================================================
# Taps
# ====================================================================

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $halo \
  -halo_width_y $halo

# ====================================================================
# Power grid
# ====================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 to M7, M8 and M9 for power alone.
# The block pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays on V6 and V8 break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories: M5 straps across their M4 rails
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $memory_master \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen

# ====================================================================
# Write
# ====================================================================

file mkdir $build/floorplan
write_db $build/floorplan/fme_floorplan.odb
