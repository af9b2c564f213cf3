# ----------------------------------------------------------------------
# needlefish_bf8.shift.sdc
# Scan shift mode constraints of the eight-lane derivative
# ----------------------------------------------------------------------

set clk_period  10000
set func_period 941
set scan_enable 1
set scan_budget 3500

source constraints/needlefish_bf.common.sdc
