# egid functional mode

set period 960
set scan_enable 0

source constraints/egid_common.sdc
