# egid_x28 scan shift mode: the shift clock of the grade is that of 1.x,
# 200 MHz, so this mode is the 1.x top's.

set period 5000
set scan_input_budget 2500
set scan_output_budget 2500
set scan_enable 1

source constraints/egid_common.sdc
