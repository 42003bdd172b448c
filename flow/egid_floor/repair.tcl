# timing repair of the ECO's paths before routing

source flow/egid_floor/common.tcl
source flow/scenes.tcl

# The 1.0 nets keep their extracted wires, and the nets that the ECO made
# or changed are estimated from their pins.
load_scenes scan 1
check_modes
extract_routed
report_scenes scan
report_floor_paths scan

# Repair slew, load, setup and hold with every 1.0 cell kept, then
# legalize what repair added.
set kept [hold_released_cells]
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
place_new_cells
release_released_cells $kept
puts "repair: [llength [unit_instances]] cells added by the ECO"

# check, report and save
check_modes
check_supplies
write_db $build/repair.odb
extract_routed
report_scenes repair
report_floor_paths repair
