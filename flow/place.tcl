# placement

source flow/common.tcl
source flow/dft.tcl

load_stage scan
check_constraints

# place for timing
global_placement -timing_driven -density $place_density

# Buffer every switching port, both directions named so that none is left
# out for having a budget, since sign-off wants only buffers at the ports.
buffer_ports -inputs -outputs

# buffer the static test inputs
foreach port $static_nets {
  buffer_static_net $port $static_fanout $static_buffer
}

# repair slew and load, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# check, report and save
check_constraints
check_supplies
check_macros
estimate_parasitics -placement
report_stage place
write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells $tap_cell $build/place.v
