# egid functional mode

set period 960
set scan_input_budget 480
set scan_output_budget 100
set scan_enable 0

source constraints/egid_common.sdc
