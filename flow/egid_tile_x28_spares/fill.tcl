# fill around the spares

source flow/egid_tile_x28_spares/common.tcl

read_libraries
read_db $build/route.odb

# Fill the sites that the spares left free. The new fillers take a prefix
# of their own, since the level's fillers keep their names.
filler_placement -prefix $fill_prefix $filler_cells
global_connect
check_placement
write_db $build/fill.odb
