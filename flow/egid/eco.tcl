# egid repair after routing

source flow/common.tcl
source flow/scenes.tcl
source flow/egid/timing.tcl

load_built_scenes route
check_modes
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_scenes route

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
  repair_routed_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
  check_wiring
} else {
  puts "eco: no repair needed"
}

# check and save, then extract again for the reports
check_modes
check_supplies
write_db $build/eco.odb
extract_parasitics -for_timing
report_scenes eco
report_stage eco
