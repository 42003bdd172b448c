# scan chains

source flow/common.tcl
source flow/dft.tcl

load_stage floorplan

# Place once for the flops' locations, then stitch the chains by them.
global_placement -density $place_density
stitch_scan_chains $scan_flops $scan_chains $scan_band $sync_first_stage

# check, report and save
check_constraints
check_supplies 1
report_stage scan
write_db $build/scan.odb
