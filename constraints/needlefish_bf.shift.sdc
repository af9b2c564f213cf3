# ----------------------------------------------------------------------
# needlefish_bf.shift.sdc
# Scan shift mode constraints, both clocks at 100 MHz
# ----------------------------------------------------------------------

set clk_period  10000
set scan_enable 1
set scan_budget 3500

source constraints/needlefish_bf.common.sdc
