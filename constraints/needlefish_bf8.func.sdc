# ----------------------------------------------------------------------
# needlefish_bf8.func.sdc
# Functional mode constraints of the eight-lane derivative, 1.0625 GHz
# ----------------------------------------------------------------------

set clk_period  941
set func_period 941
set scan_enable 0
set scan_budget 330

source constraints/needlefish_bf.common.sdc
