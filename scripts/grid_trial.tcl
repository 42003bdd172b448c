# grid trial on the placed top

# Rebuild the placed top's power grid with other settings and route it
# globally, so that a grid can be judged by its overflow before the clock
# tree and the detailed router run. Nothing is written back to the build.
source flow/common.tcl
load_stage place
pdngen -ripup
pdngen -reset

# Take the level's settings, then those of the trial.
foreach {name value} $::env(GRID_SETTINGS) {
  set $name $value
}
set grid_file flow/$level/grid.tcl
if {[info exists ::env(GRID_FILE)]} {
  set grid_file $::env(GRID_FILE)
}
source $grid_file
foreach {name value} $::env(GRID_SETTINGS) {
  if {[set $name] ne $value} {
    error "the grid file sets $name to [set $name], not $value"
  }
}
pdngen

# route globally with the trial's reserves
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $::env(OUT_DIR)
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose
write_def $::env(OUT_DIR)/grid.def
puts "grid trial: settings {$::env(GRID_SETTINGS)}, reserves {$::env(ROUTE_ADJUSTMENTS)}"
