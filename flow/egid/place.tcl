# egid placement

source flow/common.tcl
source flow/scenes.tcl
source flow/dft.tcl

# Load both modes at SS and FF, so that repairs see setup at the slow corner
# and hold at the fast one. The memories have only a typical view, which
# serves both corners.
load_scenes scan 0
check_modes

# Buffer the static test inputs by the first placement, and keep their trees
# out of the repairs, which would otherwise buffer scan_en again in the
# shift mode for its fanout alone.
foreach port $static_nets {
  buffer_static_net $port $static_fanout $static_buffer
  set_dont_touch [get_nets [list $port ${port}_tree_*]]
  set_dont_touch [get_cells -quiet ${port}_tree_*]
}

# place for timing
global_placement -timing_driven -density $place_density

# Buffer every switching port, both directions named so that none is left
# out for having a budget, since sign-off wants only buffers at the ports.
buffer_ports -inputs -outputs

# Repair slew, load and setup, legalize, and repair setup once more for the
# long wires across the spine that legalization moved.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Pad hold in every scene. The memories ask 50 ps of hold at their inputs,
# which takes a few buffers on each path from a register.
estimate_parasitics -placement
repair_timing -hold
detailed_placement
improve_placement
check_placement

# Keep the buffer at each switching port out of the later repairs, whose
# setup passes would otherwise take some out and leave a gate at the port.
set kept_port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in [concat $clock_pin $static_nets]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set iterms [$net getITerms]
  } else {
    set iterms [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  }
  set buffer [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    puts "place: port [$bterm getName] has no buffer of its own"
    continue
  }
  $buffer setDoNotTouch 1
  incr kept_port_buffers
}
puts "place: $kept_port_buffers port buffers kept"

# check, report and save
check_modes
check_supplies
check_macros
estimate_parasitics -placement
report_stage place
foreach {mode file} $modes {
  foreach corner {ss ff} {
    foreach delay {max min} {
      tee -append -file $build/reports/place.rpt \
        [list report_checks -scenes ${mode}_$corner -path_delay $delay -group_path_count 1 -format end -digits 1]
    }
  }
}
# report hold at the memories' inputs in every scene
set memory_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $tile_master} continue
  lappend memory_inputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
}
foreach {mode file} $modes {
  foreach corner {ss ff} {
    tee -append -file $build/reports/place.rpt [list report_checks -scenes ${mode}_$corner \
      -path_delay min -to $memory_inputs -group_path_count 1 -format end -digits 1]
  }
}

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells $tap_cell $build/place.v
