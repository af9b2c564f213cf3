# ----------------------------------------------------------------------
# needlefish_bf_1250_r3.toml
# Sign-off of revision 3, 1.25 GHz grade
# ----------------------------------------------------------------------
# Revision 3 is a metal-only ECO on revision 2's routed database, signed off
# with the grade's locked limits and the revision's own targets.

include = ["signoff/needlefish_bf_1250.limits.toml", "signoff/needlefish_bf.power.toml",
           "signoff/needlefish_bf.common.toml", "signoff/needlefish_bf_r3.layout.toml",
           "signoff/needlefish_bf_r3.faults.toml"]
design  = "design_1250_r3.json"

# ----------------------------------------------------------------------
# Targets of revision 3
# ----------------------------------------------------------------------

# Setup and hold no worse than release 1.3's revision 2 in this grade
# less 2 ps.
[[goal]]
figure = "setup_slack_ns"
min    = 0.0282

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
max    = 0.04

# A metal-only change: no cell is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------
# Committed hand-off constraints of the grade
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/needlefish_bf_1250_r3.func.sdc"
built     = "build/r3/views/sdc/needlefish_bf_1250_r3.func.sdc"

[[rebuilt]]
committed = "views/needlefish_bf_1250_r3.shift.sdc"
built     = "build/r3/views/sdc/needlefish_bf_1250_r3.shift.sdc"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/needlefish_bf_1250.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/needlefish_bf_1250.shift.sdc"]
