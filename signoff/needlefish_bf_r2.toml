# ----------------------------------------------------------------------
# needlefish_bf_r2.toml
# Sign-off of revision 2, 1.0625 GHz grade
# ----------------------------------------------------------------------

include = ["signoff/needlefish_bf.limits.toml", "signoff/needlefish_bf.power.toml",
           "signoff/needlefish_bf.common.toml", "signoff/needlefish_bf_r2.faults.toml"]
design  = "design_r2.json"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/needlefish_bf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/needlefish_bf.shift.sdc"]
