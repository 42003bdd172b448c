# finishing of the gates

source flow/egid_x28_gated/common.tcl
source flow/scenes.tcl

load_routed $build/route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set before [read_table $build/arrivals_1_4.txt]
set gates [read_table $build/gates.txt]

# Size each gate and its stage's driver again on the routed wires, among
# the cells whose footprint, pins and obstructions equal each one's own,
# so that the wires stay.
set masters {}
foreach size $gate_sizes {
  foreach flavour $gate_flavours {
    lappend masters [$db findMaster ${size}_ASAP7_75t_$flavour]
  }
}
set gate_insts [lmap name [dict keys $gates] { $block findInst $name }]
set stages {}
dict for {name row} $gates {
  set gate [$block findInst $name]
  dict lappend stages [[$gate findITerm CLK] getNet] $gate [lindex $row 3]
}
set points [lmap row [dict values $gates] { lindex $row 3 }]
dict for {above on_stage} $stages {
  set driver [net_driver $above]
  set sinks [sink_points $above $gate_insts]
  set gate_masters {}
  foreach {gate pin} $on_stage {
    dict set gate_masters $gate [same_shapes [$gate getMaster] $masters]
  }
  set driver_masters [same_shapes [$driver getMaster] [flavours [$driver getMaster]]]
  set miss [size_stage $driver $driver_masters $on_stage $gate_masters $sinks $before]
  puts [format "finish: %s, %s, within %.1f ps" [$above getName] [[$driver getMaster] getName] $miss]
  lappend points {*}$sinks
}

# Write each pin's arrival after the change, and stop on a macro pin whose
# arrival, midway between early and late as the project's clock checks
# take it, moved by more than the tolerance at SS or FF. The other sinks
# are reported against theirs; the drop-in checks and sign-off time the
# registers behind them.
set channel [open $build/arrivals_1_5.txt w]
puts $channel "# clock arrival at each memory clock pin and at each other sink of the stages above them, after the change,"
puts $channel "# written by flow/egid_x28_gated/finish.tcl"
puts $channel "# pin, driving cell, early and late at SS, early and late at FF (ps), each with its change from 1.4"
set misses {}
set moved {}
set gate_pins [lmap row [dict values $gates] { lindex $row 3 }]
foreach pin $points {
  set times [pin_arrivals $pin]
  set net [[[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]] getNet]
  set line [format "%-48s %-24s" $pin [[[net_driver $net] getMaster] getName]]
  foreach a [dict get $before $pin] b $times {
    append line [format " %8.2f %+5.1f" $b [expr {$b - $a}]]
  }
  puts $channel $line
  set miss [midway_error [dict get $before $pin] $times]
  if {$pin in $gate_pins && $miss > $arrival_tolerance} {
    lappend misses $pin
  }
  if {$pin ni $gate_pins && $miss > $sink_tolerance} {
    lappend moved $pin
  }
}
close $channel
if {[llength $misses]} {
  error "clock arrival moved by more than $arrival_tolerance ps at $misses"
}
puts "finish: [llength $gate_pins] macro pins within $arrival_tolerance ps of their 1.4 arrival at SS and FF, midway between early and late"
puts "finish: [llength $moved] of [expr {[llength $points] - [llength $gate_pins]}] other sinks moved by more than $sink_tolerance ps: $moved"

# Write the generated list of the clock drivers that the ECO removed or
# resized, which sign-off's frozen exception and goals follow.
set channel [open $build/changed_drivers.txt w]
puts $channel "# clock drivers that the release 1.5 ECO removed or resized, written by flow/egid_x28_gated/finish.tcl"
puts $channel "# driver, 1.4 cell, change"
dict for {name row} [read_table $build/removed_drivers.txt] {
  puts $channel [format "%-32s %-24s removed" $name [lindex $row 0]]
}
dict for {name row} [read_table $build/stage_drivers.txt] {
  set master [[[$block findInst $name] getMaster] getName]
  if {$master ne [lindex $row 0]} {
    puts $channel [format "%-32s %-24s resized to %s" $name [lindex $row 0] $master]
  }
}
close $channel

# Fill the sites that the gates left free. The new fillers take a prefix
# of their own, since the 1.4 fillers keep their names.
filler_placement -prefix $eco_fill_prefix $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Stop on a wiring fault, a rule marker or an antenna violation.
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
