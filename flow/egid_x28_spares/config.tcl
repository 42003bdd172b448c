# egid_x28_spares settings: spare groups in the grade top

source flow/egid_x28/config.tcl

# The ECO starts from the routed grade top and keeps every cell of it in
# place, with the spares tile in the place of the grade tile.
set start_level egid_x28
set spare_prefix spare_

# clock
# As in the tile. A leaf that reaches a tile is a tile's branch, whose
# sinks arrive early by the tile's own tree, and is never taken.
set leaf_tolerance 2.0
set leaf_spare_flops 2
set group_reach 20.0
set arrival_limit 5.0

set fill_prefix eco_spares_filler_
