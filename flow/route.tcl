# routing

source flow/common.tcl
source flow/scenes.tcl

load_scenes cts 1
check_modes

# route globally and judge congestion before any detailed routing
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
if {[info exists route_layer_adjustments]} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
if {[info exists route_without_overflow] && $route_without_overflow} {
  # Stop on any overflow of the first global routes, with the crowded
  # places in the congestion report.
  with_output_to_variable routing {
    global_route -congestion_report_file $build/reports/congestion.rpt -verbose
  }
  puts -nonewline $routing
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$} $routing -> overflow]} {
    error "the global route gives no congestion total"
  }
  if {$overflow > 0} {
    error "global routes overflow by $overflow tracks: see $build/reports/congestion.rpt"
  }
  puts "routability: global routes without overflow"
} else {
  global_route -congestion_report_file $build/reports/congestion.rpt -verbose
}
estimate_parasitics -global_routing

# Let the level even out its clock on the global routes.
if {[info exists route_clock_step]} {
  source $route_clock_step
}
report_scenes groute_built

# repair on global routes, then route the moved cells again
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes groute
write_db $build/groute.odb

# A level that must start detailed routing with no overflow checks the
# repaired routes again before the detailed router starts.
if {[info exists route_without_overflow] && $route_without_overflow} {
  if {![check_routability -report_file $build/reports/routability.rpt]} {
    error "repaired global routes overflow: see $build/reports/routability.rpt"
  }
  puts "routability: repaired global routes fit"
}

# route in detail
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_routed_wiring

# check, report and save
check_modes
check_supplies
report_stage route
write_db $build/route.odb
