# floorplan

source flow/common.tcl
source flow/pins.tcl
source flow/dft.tcl
source flow/slices.tcl

# read the netlist and constraints
read_libraries
read_verilog $build/synth.v
link_design $top
read_constraints
check_constraints

# Size the core from the cell area with each flip-flop counted as its scan
# twin, so that the swap below keeps the starting utilization.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_twin [dict create {*}$scan_flops]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area / $core_utilization}]
set row_pair [expr {2 * $row_height}]
set core_width [expr {$site_width * ceil(sqrt($core_area / $core_aspect_ratio) / $site_width)}]
set core_height [expr {$row_pair * ceil($core_area / $core_width / $row_pair)}]
# A level whose outline is fixed, such as a grade that takes the place of a
# released level, gives its core's size instead.
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

# make the outline, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# place the pins
place_edge_pins $pin_edge $pin_layer $pin_pitch $pin_size $pins_west $clock_pin $pins_east

# insert the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# build the power grid
source flow/$level/grid.tcl
pdngen

# swap in the scan flip-flops
swap_scan_flops $scan_flops

# place the register slices
place_register_slices

# check and save
check_supplies 1
check_macros
report_stage floorplan
write_db $build/floorplan.odb
write_def $build/floorplan.def
