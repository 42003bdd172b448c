# egid_tile scan shift mode

set period 5000
set scan_enable 1

# Shift runs at 200 MHz from the same top registers, so the functional
# budgets are kept in picoseconds and leave the shift paths a wide margin.
set tile_input_budget 600
set tile_output_budget 600

source constraints/egid_tile_common.sdc
