# egid scan chains

source flow/common.tcl
source flow/dft.tcl
source flow/egid/chains.tcl

load_stage floorplan

# Place once for the flops' locations, then stitch the chains by them and
# through the tiles, whose chain lengths lie beside their abstract.
global_placement -density $place_density
set tile_lef [lsearch -inline -glob $::env(LEF_FILES) */$tile_master.lef]
set tile_lengths [read_tile_chains [file dirname $tile_lef]/${tile_master}_chains.txt]
if {[info exists scan_chain_lengths]} {
  stitch_top_chains $scan_flops $scan_chains $tile_lengths $scan_band $sync_first_stage $scan_chain_lengths
} else {
  stitch_top_chains $scan_flops $scan_chains $tile_lengths $scan_band $sync_first_stage
}

# check, report and save
check_constraints
check_supplies 1
report_stage scan
write_db $build/scan.odb
