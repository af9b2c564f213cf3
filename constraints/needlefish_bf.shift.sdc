# ----------------------------------------------------------------------
# needlefish_bf.shift.sdc
# Scan shift mode constraints, both clocks at 100 MHz, for the
# 1.0625 GHz grade
# ----------------------------------------------------------------------

set clk_period  10000
set func_period 941
set scan_enable 1
set scan_budget 3500

source constraints/needlefish_bf.common.sdc
