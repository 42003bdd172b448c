# egid scan shift mode

# Shift runs at 200 MHz over the same ports, so the functional budgets are
# kept in picoseconds and leave the shift paths a wide margin.
set period 5000
set scan_input_budget 2500
set scan_output_budget 2500
set scan_enable 1

source constraints/egid_common.sdc
