# finishing

source flow/egid_tile_x28_spares/common.tcl
source flow/scenes.tcl
source flow/egid/clock.tcl

load_scenes fill 1
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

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

# Save before extraction, so that the database and DEF hold exactly what
# the router left.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $build/final.v

# Extract, and keep the parasitics for flat timing across the levels.
extract_routed
write_spef $build/final.spef
report_scenes final
report_stage final

# Count what the ECO changed.
set spares [spare_cells]
set area 0.0
set level_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getName] in [concat $tap_cell $filler_cells]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set level_area [expr {$level_area + $cell_area}]
  if {$inst in $spares} {
    set area [expr {$area + $cell_area}]
  }
}
set added_fillers [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] $fill_prefix*]]
set channel [open $build/removed_fillers.txt]
set removed [llength [split [string trim [read $channel]] \n]]
close $channel
puts [format "finish: %d spares of %.2f um2, %.2f %% of the level's %.1f um2 of cells; %d fillers removed,\
  %d added" [llength $spares] $area [expr {100 * $area / $level_area}] $level_area $removed $added_fillers]

# Write the spare inventory: every spare with its cell, place and group,
# and each flop's clock leaf and arrival against the mean of the registers
# that its group serves, at SS and FF, on the extracted layout.
set groups [read_groups]
set served [served_registers $groups]
set means {}
foreach group [dict keys $groups] {
  foreach scene {func_ss func_ff} {
    dict set means $group $scene [mean_arrival $scene [clock_pins [dict get $served $group]]]
  }
}
set channel [open $build/spares.txt w]
puts $channel "# spare cells of $level, written by flow/egid_tile_x28_spares/finish.tcl"
puts $channel [format "# %d spares of %.2f um2 (%.2f %% of %.1f um2 of cells) in %d groups" \
  [llength $spares] $area [expr {100 * $area / $level_area}] $level_area [dict size $groups]]
puts $channel "# instance, cell, x and y (um), orientation, group; for a flop its clock leaf, its arrival and"
puts $channel "# the mean arrival of its group's registers at SS and at FF (ps), and the largest difference"
set worst 0.0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $spares] {
  set name [$inst getName]
  set group [spare_group $name]
  lassign [$inst getLocation] x y
  set line [format "%s %s %.3f %.3f %s %d" $name [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient] $group]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    set pin [get_pins "$name/CLK"]
    set offsets {}
    set figures {}
    foreach scene {func_ss func_ff} {
      set arrival [clock_arrival $scene $pin]
      set mean [dict get $means $group $scene]
      lappend figures [format "%.1f %.1f" $arrival $mean]
      lappend offsets [expr {abs($arrival - $mean)}]
    }
    set offset [tcl::mathfunc::max {*}$offsets]
    set worst [expr {max($worst, $offset)}]
    append line [format " %s %s %s %.1f" [[$clock getNet] getName] {*}$figures $offset]
  }
  puts $channel $line
}
puts $channel [format "# largest clock difference %.1f ps, limit %.1f ps" $worst $arrival_limit]
close $channel
puts [format "finish: spare flops within %.1f ps of their groups' registers (limit %.1f)" $worst $arrival_limit]
