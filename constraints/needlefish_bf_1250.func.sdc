# ----------------------------------------------------------------------
# needlefish_bf_1250.func.sdc
# Functional mode constraints, clk at 1.25 GHz
# ----------------------------------------------------------------------
# The layout is closed under this file and its shift twin, and serves
# the 1.0625 GHz grade as well.

set clk_period  800
set func_period 800
set scan_enable 0
set scan_budget 330

source constraints/needlefish_bf.common.sdc
