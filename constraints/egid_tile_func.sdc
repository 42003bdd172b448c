# egid_tile functional mode

set period 960
set scan_enable 0

# Partition budget between a top register and a tile register, in ps. Every
# tile input goes straight to a register and every output comes from one, so
# the top keeps most of the cycle for the spine.
#
#   top: clock to output 55, spine wire and repeaters 545         600
#   tile: port buffer and pin wire 30, setup 25, uncertainty 29,
#         skew against the top's registers 30, spare 246          360
#   period                                                        960
#
# Outputs are split alike: 360 ps for a score register's clock to output and
# its pin wire, 600 ps for the top from the pin to its argmax register.
set tile_input_budget 600
set tile_output_budget 600

source constraints/egid_tile_common.sdc
