# ----------------------------------------------------------------------
# needlefish_bf_1250_r4.toml
# Sign-off of revision 4, 1.25 GHz grade
# ----------------------------------------------------------------------
# Revision 4 is a new layout of its function on the frozen block's
# outline and pins, signed off with the grade's locked limits and the
# revision's own targets.

include = ["signoff/needlefish_bf_1250.limits.toml", "signoff/needlefish_bf.power.toml",
           "signoff/needlefish_bf.common.toml", "signoff/needlefish_bf_r4.layout.toml",
           "signoff/needlefish_bf_r4.faults.toml"]
design  = "design_1250_r4.json"

# ----------------------------------------------------------------------
# Targets of revision 4
# ----------------------------------------------------------------------

# Hold keeps the 10 ps margin for the block's place in the chip at every
# corner.
[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_func_TT_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.010

# Register skew within 5% of the period at SS.
[[goal]]
figure = "clock_skew_ns"
max    = 0.04

# ----------------------------------------------------------------------
# Committed hand-off constraints of the grade
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/needlefish_bf_1250_r4.func.*.sdc"
built     = "build/r4/views/sdc/needlefish_bf_1250_r4.func.*.sdc"

[[rebuilt]]
committed = "views/needlefish_bf_1250_r4.shift.*.sdc"
built     = "build/r4/views/sdc/needlefish_bf_1250_r4.shift.*.sdc"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/needlefish_bf_1250.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/needlefish_bf_1250.shift.sdc"]
