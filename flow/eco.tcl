# repair after routing

source flow/common.tcl
source flow/scenes.tcl

load_scenes route 1
check_modes
extract_routed
report_scenes route

# Let the level set its clock on the routed wires, where it has such a step.
if {[info exists eco_clock_step]} {
  source $eco_clock_step
}

# Judge the extracted timing in every scene, and repair on the routed
# database only where setup, the hold margin or a limit is missed.
set needed {}
foreach {mode sdc} $modes {
  foreach corner {ss ff} {
    lassign [scene_slack ${mode}_$corner max] setup
    lassign [scene_slack ${mode}_$corner min] hold
    if {$setup < $eco_setup_target} {
      lappend needed "setup ${mode}_$corner $setup ps"
    }
    if {$hold < $eco_hold_target} {
      lappend needed "hold ${mode}_$corner $hold ps"
    }
  }
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
if {[regexp {VIOLATED} $limits]} {
  lappend needed "slew, load or fanout limits"
}
if {[llength $needed]} {
  puts "eco: repair for [join $needed {, }]"
  repair_routed $route_setup_margin $route_hold_margin
  check_routed_wiring
} else {
  puts "eco: no repair needed"
}

# check and save, then extract again for the reports
check_modes
check_supplies
write_db $build/eco.odb
extract_routed
report_scenes eco
report_stage eco
