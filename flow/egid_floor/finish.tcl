# finishing

source flow/egid_floor/common.tcl
source flow/scenes.tcl
source flow/egid/clock.tcl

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

# Report the new flops' clock arrival against the candidate register's, at
# both corners, on the extracted layout.
set names [instances_by_name]
set candidate_pins [lmap bit $pair_bits {
  get_pins "[[find_register $names $pair_register\[$bit\]] getName]/CLK"
}]
set channel [open $build/reports/floor_clock.rpt w]
puts $channel "# clock arrival (ps, midway between early and late) of the new flops against the candidate register"
puts $channel [format "%-50s %9s %9s" flop func_ss func_ff]
set means {}
foreach scene {func_ss func_ff} {
  dict set means $scene [mean_arrival $scene $candidate_pins]
}
puts $channel [format "%-50s %9.1f %9.1f" "candidate register, mean of [llength $candidate_pins]" \
  [dict get $means func_ss] [dict get $means func_ff]]
set worst 0.0
foreach inst [unit_instances] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set pin [get_pins "[$inst getName]/CLK"]
  set offsets {}
  foreach scene {func_ss func_ff} {
    set offset [expr {[clock_arrival $scene $pin] - [dict get $means $scene]}]
    lappend offsets $offset
    set worst [expr {max($worst, abs($offset))}]
  }
  puts $channel [format "%-50s %+9.1f %+9.1f" [string map {\\ {}} [$inst getName]] {*}$offsets]
}
puts $channel [format "largest offset %.1f ps" $worst]
close $channel
puts [format "finish: new flops within %.1f ps of the candidate register's clock" $worst]
