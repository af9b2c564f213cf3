# ----------------------------------------------------------------------
# needlefish_bf_lp.toml
# Sign-off of the power-recovered layout, 1.0625 GHz grade
# ----------------------------------------------------------------------
# A new layout of revision 3's function for the 1.0625 GHz grade alone,
# with each SRAM macro's clock gated by its chip enable, signed off with
# the grade's locked limits and the power goal.

include = ["signoff/needlefish_bf_lp.limits.toml", "signoff/needlefish_bf_lp.power.toml",
           "signoff/needlefish_bf.common.toml", "signoff/needlefish_bf_lp.layout.toml",
           "signoff/needlefish_bf_lp.faults.toml"]
design  = "design_lp.json"

# ----------------------------------------------------------------------
# Targets of the layout
# ----------------------------------------------------------------------

# Register skew within 5% of the period at SS.
[[goal]]
figure = "clock_skew_ns"
max    = 0.0471

# The block's worst rail keeps to the grade's share of the chip grid
# (doc/integration.rst section 4).
[[goal]]
figure = "ir_drop_pct"
max    = 3

# ----------------------------------------------------------------------
# Committed hand-off constraints
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/needlefish_bf_lp.func.sdc"
built     = "build/lp/views/sdc/needlefish_bf_lp.func.sdc"

[[rebuilt]]
committed = "views/needlefish_bf_lp.shift.sdc"
built     = "build/lp/views/sdc/needlefish_bf_lp.shift.sdc"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/needlefish_bf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/needlefish_bf.shift.sdc"]
