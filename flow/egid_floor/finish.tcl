# finishing

source flow/egid_floor/common.tcl
source flow/scenes.tcl

load_scenes eco 1

# Fill the window again. The new fillers take a prefix of their own, since
# the 1.0 fillers keep their names.
filler_placement -prefix ${eco_prefix}_filler_ $filler_cells
global_connect
check_placement

# Stop on a wiring fault or a rule marker in the finished layout.
set faults [check_routed_wiring]
if {$faults} {
  error "$faults wiring faults"
}
drt::check_drc -output_file $build/reports/final_drc.rpt
if {[file size $build/reports/final_drc.rpt]} {
  error "rule markers in $build/reports/final_drc.rpt"
}
check_antennas -report_file $build/reports/antenna.rpt
check_supplies
check_modes

# Count what the ECO changed.
set new [unit_instances]
set fillers [llength [lsearch -all -glob [lmap inst $new { $inst getName }] ${eco_prefix}_filler_*]]
set channel [open $build/removed_fillers.txt]
set removed [llength [split [string trim [read $channel]] \n]]
close $channel
puts "finish: [expr {[llength $new] - $fillers}] cells and $fillers fillers added, $removed fillers removed"

# Save before extraction, so that the database and DEF hold exactly what
# the router left.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $build/final.v

# Extract, and keep the parasitics for flat timing across the levels.
extract_routed
write_spef $build/final.spef
report_scenes final
report_floor_paths final
report_stage final
