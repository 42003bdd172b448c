# repair after routing

source flow/egid_floor/common.tcl
source flow/scenes.tcl

load_scenes route 1
check_modes
extract_routed
report_scenes route

# Judge the extracted timing in every scene, and repair only where setup,
# the hold margin or a limit is missed. Repair keeps every 1.0 cell in its
# place and size, as before routing.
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
  set kept [hold_released_cells]
  set statuses [lock_released_cells]
  repair_routed $route_setup_margin $route_hold_margin
  unlock_released_cells $statuses
  release_released_cells $kept
  set faults [mend_routed_wiring]
  if {$faults} {
    error "$faults wiring faults after repair"
  }
} else {
  puts "eco: no repair needed"
}

# check, report and save
check_modes
check_supplies
write_db $build/eco.odb
extract_routed
report_scenes eco
report_floor_paths eco
