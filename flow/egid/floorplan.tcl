# egid floorplan

source flow/common.tcl
source flow/pins.tcl
source flow/dft.tcl
source flow/egid/pins.tcl
source flow/egid/passthrough.tcl

# read the netlist and constraints
read_libraries
read_verilog $build/synth.v
link_design $top
read_constraints
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc snap_up {value step} {
  expr {$step * ceil($value / $step - 1e-9)}
}

proc snap_near {value step} {
  expr {$step * round($value / $step)}
}

# Find a spine macro by the instance that holds it.
proc spine_macro {name} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match "$name.*" [string map {\\ {}} [$inst getName]]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "[llength $found] macros found under $name"
  }
  return [lindex $found 0]
}

# size the tiles from their abstract
set tile [$db findMaster $tile_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]

# Derive the spine's height from its three needs.
set tallest 0.0
foreach {name column offset orient} $spine_macros {
  set tallest [expr {max($tallest, [microns [[[spine_macro $name] getMaster] getHeight]])}]
}
set macro_need [expr {$tallest + 2 * $spine_rows_beside_macro * $row_height}]
set west_slots [llength [concat {*}[lmap entry $pins_west { expand_pins $entry }]]]
set pin_need [expr {$west_slots * $pin_slot}]
set bus_pitch [microns [[$tech findLayer $spine_bus_layer] getPitch]]
set bus_need [expr {$spine_bus_nets * $bus_pitch / $spine_bus_share}]
set spine_height [snap_up [expr {max($macro_need, $pin_need, $bus_need)}] [expr {2 * $row_height}]]
puts [format "spine: macro with rows %.2f um, %d west pins %.2f um, %d buses on %s %.2f um, height %.2f um" \
  $macro_need $west_slots $pin_need $spine_bus_nets $spine_bus_layer $bus_need $spine_height]

# Size the die from the tiles, channels, spine and bands.
set die_width [snap_up [expr {2 * $band_width + 4 * $tile_width + 3 * $tile_channel}] $site_width]
set die_height [expr {2 * $tile_height + $spine_height}]
set spine_bottom $tile_height
set spine_top [expr {$tile_height + $spine_height}]
puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um, spine from %.3f to %.3f um" \
  $tile_width $tile_height $die_width $die_height $spine_bottom $spine_top]

# Make the outline, with the core over the whole die, and tracks.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep rows only in the spine, so that no cell lands in a channel or in the
# bands beside the tiles.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $spine_bottom - 1e-6 || [microns [$box yMax]] > $spine_top + 1e-6} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows: [llength [$block getRows]] in the spine, $removed removed"

# Place the tiles in two rows facing the spine.
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$band_width + $column * ($tile_width + $tile_channel)}]
}
foreach names [list $north_tiles $south_tiles] y [list $spine_top 0] orient {R0 MX} {
  foreach name $names x $column_x {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# Place the spine macros by column, centred in the spine's height. Each
# macro's pins on M4 land on the M4 tracks.
set m4_pitch [microns [[$tech findLayer M4] getPitch]]
foreach {name column offset orient} $spine_macros {
  set inst [spine_macro $name]
  set master [$inst getMaster]
  set middle [expr {[lindex $column_x $column] + $tile_width / 2}]
  set x [snap_near [expr {$middle + $offset}] $site_width]
  set y [snap_near [expr {$spine_bottom + ($spine_height - [microns [$master getHeight]]) / 2}] $m4_pitch]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "macro: %s (%s) %s at %.3f %.3f um" $name [$master getName] $orient \
    [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]]
}

# Place the pins of both edges in the same slots around the spine's middle.
check_pin_lists [list $pins_west $pins_east]
set clock_slot [lsearch -exact [concat {*}[lmap entry $pins_west { expand_pins $entry }]] $clock_pin]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
place_slot_pins west $pins_west $clock_slot $spine_middle
place_slot_pins east $pins_east $clock_slot $spine_middle

# Insert taps and end caps, cutting the rows around the macros with a halo.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# build the power grid, then let a level's grid file shape its ends at the
# die's edge (grid_edges), where it defines that step
source flow/$level/grid.tcl
pdngen
if {[llength [info procs grid_edges]]} {
  grid_edges
}

# swap in the scan flip-flops
swap_scan_flops $scan_flops

# place the pass-through stages
place_pass_stages

# check and save
check_supplies 1
check_macros
report_stage floorplan
write_db $build/floorplan.odb
write_def $build/floorplan.def
