# ----------------------------------------------------------------------
# needlefish_bf_lp.toml
# Sign-off of the power-recovered layout, 1.0625 GHz grade
# ----------------------------------------------------------------------
# A new layout of revision 4's function for the 1.0625 GHz grade alone,
# with each SRAM macro's clock gated by its chip enable, signed off with
# the grade's locked limits and the power goal.

include = ["signoff/needlefish_bf_lp.limits.toml", "signoff/needlefish_bf_lp.power.toml",
           "signoff/needlefish_bf.common.toml", "signoff/needlefish_bf_lp.layout.toml",
           "signoff/needlefish_bf_lp.faults.toml"]
design  = "design_lp.json"

# ----------------------------------------------------------------------
# Targets of the layout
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
max    = 0.0471

# ----------------------------------------------------------------------
# Committed hand-off constraints
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/needlefish_bf_lp.func.*.sdc"
built     = "build/lp/views/sdc/needlefish_bf_lp.func.*.sdc"

[[rebuilt]]
committed = "views/needlefish_bf_lp.shift.*.sdc"
built     = "build/lp/views/sdc/needlefish_bf_lp.shift.*.sdc"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/needlefish_bf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/needlefish_bf.shift.sdc"]
