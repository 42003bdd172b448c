# egid routing

source flow/common.tcl
source flow/scenes.tcl
source flow/egid/clock.tcl
source flow/egid/timing.tcl

load_built_scenes cts
check_modes

# route globally and judge congestion before any detailed routing
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Even out the clock's branches on the global routes, by the size of each
# branch's last buffer, since some branches' wires run longer than the
# placement's estimate.
set slow_view [tile_liberty $env(LIB_FILES)]
set fast_view [tile_liberty $env(FAST_LIB_FILES)]
trim_branches func_ss $slow_view {estimate_parasitics -global_routing} mean
report_branches $build/reports/groute.branches.rpt $slow_view $fast_view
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

# route in detail
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_wiring

# check, report and save
check_modes
check_supplies
report_stage route
write_db $build/route.odb
