# egid_tile_x28 functional mode: the tile of the 1.122 GHz grade

set period 891
set scan_enable 0

# Partition budget between a top register and a tile register, in ps. The
# tile keeps the 360 ps of the 960 ps budget (the specification, section
# Port budgets), since its inputs go straight to registers and its outputs come
# from them; the top's spine share shrinks by the 69 ps of the shorter period.
#
#   top: clock to output 55, spine wire and repeaters 476         531
#   tile: port buffer and pin wire 30, setup 25, uncertainty 29,
#         skew against the top's registers 30, spare 246          360
#   period                                                        891
set tile_input_budget 531
set tile_output_budget 531

source constraints/egid_tile_common.sdc
