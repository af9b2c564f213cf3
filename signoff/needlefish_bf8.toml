# ----------------------------------------------------------------------
# needlefish_bf8.toml
# Sign-off configuration of the eight-lane derivative, 1.0625 GHz
# ----------------------------------------------------------------------

include = ["signoff/needlefish_bf8.limits.toml", "signoff/needlefish_bf8.power.toml",
           "signoff/needlefish_bf.common.toml", "signoff/needlefish_bf8.layout.toml"]
design  = "needlefish_bf8.json"

# ----------------------------------------------------------------------
# Outline, current and block drop of the first full pass
# ----------------------------------------------------------------------

# The outline is fixed at the first synthesis, 204.12 x 408.24 um.
[[goal]]
figure = "die_area_um2"
max    = 83330

# The chip grid of doc/integration.rst section 4 is unchanged, so its
# share of the drop grows with the current (section 4.2 there). The
# block keeps to 3% less that share at up to 215 mW on the workload at
# TT, which leaves 22 mW over the first pass's 193.4 mW for closure.
# The locked limits cannot be restated here, so both bounds are goals
# until the lock takes them.
[[goal]]
figure = "power_mw"
max    = 215

[[goal]]
figure = "ir_drop_pct"
max    = 2.0

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/needlefish_bf8.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/needlefish_bf8.shift.sdc"]
