# egid_tile_x28 scan shift mode: the shift clock of the grade is that of
# 1.x, 200 MHz, and its budgets are those of the functional mode.

set period 5000
set scan_enable 1

set tile_input_budget 531
set tile_output_budget 531

source constraints/egid_tile_common.sdc
