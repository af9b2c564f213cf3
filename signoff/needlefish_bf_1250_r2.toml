# ----------------------------------------------------------------------
# needlefish_bf_1250_r2.toml
# Sign-off of revision 2, 1.25 GHz grade
# ----------------------------------------------------------------------
# Revision 2 is an ECO on the frozen block's routed database, signed off
# with the grade's locked limits and the revision's own targets.

include = ["signoff/needlefish_bf_1250.limits.toml", "signoff/needlefish_bf.power.toml",
           "signoff/needlefish_bf.common.toml", "signoff/needlefish_bf_r2.layout.toml",
           "signoff/needlefish_bf_r2.faults.toml"]
design  = "design_1250_r2.json"

# ----------------------------------------------------------------------
# Targets of revision 2
# ----------------------------------------------------------------------

# Setup and hold no worse than release 1.1's in this grade less 2 ps.
[[goal]]
figure = "setup_slack_ns"
min    = 0.0276

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.0234

[[goal]]
figure = "hold_slack_func_TT_ns"
min    = 0.0134

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0073

# Register skew within 5% of the period at SS.
[[goal]]
figure = "clock_skew_ns"
max    = 0.040

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------
# Committed hand-off constraints of the grade
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/needlefish_bf_1250_r2.func.sdc"
built     = "build/r2/views/sdc/needlefish_bf_1250_r2.func.sdc"

[[rebuilt]]
committed = "views/needlefish_bf_1250_r2.shift.sdc"
built     = "build/r2/views/sdc/needlefish_bf_1250_r2.shift.sdc"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/needlefish_bf_1250.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/needlefish_bf_1250.shift.sdc"]
