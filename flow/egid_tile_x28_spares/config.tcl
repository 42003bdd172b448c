# egid_tile_x28_spares settings: spare groups in the grade tile

source flow/egid_tile_x28/config.tcl

# The ECO starts from the routed grade tile and keeps every cell of it in
# place. Its cells and nets carry one prefix.
set start_level egid_tile_x28
set spare_prefix spare_

# clock
# Each spare flop hangs on a leaf of the tile's ungated register tree
# whose registers' mean arrival at SS lies within this many ps of the
# registers that its group serves, the nearest such leaf by its buffer. A
# leaf takes this many spare flops at most. The served registers of a group
# are those within the group's reach that lie nearer to it than to any
# other group. A spare flop arrived up to 1.6 ps after its leaf's registers
# on the first layout, so the leaf's own tolerance is 2 ps of the 5 ps that
# a spare flop may differ from its group's registers.
set leaf_tolerance 2.0
set leaf_spare_flops 2
set group_reach 20.0
set arrival_limit 5.0

# The spares' fillers take a prefix of their own, outside the spares'.
set fill_prefix eco_spares_filler_
