# egid_x28 functional mode: the top of the 1.122 GHz grade

# The port delays of the common file stay in ps, since the neighbours' own
# paths do not get shorter with this block's clock (the specification,
# section Grade).
set period 891
set scan_input_budget 480
set scan_output_budget 100
set scan_enable 0

source constraints/egid_common.sdc
