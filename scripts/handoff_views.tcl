# top abstract and timing views

source flow/common.tcl

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Read one corner's libraries only, the tile's view at that corner among
# them. With several corners loaded every view would get the slow corner's
# clock to output.
read_libraries
read_db $build/final.odb
read_sdc $::env(VIEWS_SDC)
source $platform/setRC.tcl
if {$::env(VIEWS_HOOK) ne ""} {
  source $::env(VIEWS_HOOK)
}
set_propagated_clock [all_clocks]

# Take the wires from sign-off's extraction, which goes out with the views.
read_spef $::env(SPEF)
puts "views: $top at $corner, clock propagated, wires from $::env(SPEF)"

# write the timing model
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${level}_$corner.lib

# The abstract is the same at every corner, so the run at SS writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "views: abstract written"
}
