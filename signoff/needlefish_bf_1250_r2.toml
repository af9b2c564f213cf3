# ----------------------------------------------------------------------
# needlefish_bf_1250_r2.toml
# Sign-off of revision 2, 1.25 GHz grade
# ----------------------------------------------------------------------

include = ["signoff/needlefish_bf_1250.limits.toml", "signoff/needlefish_bf.power.toml",
           "signoff/needlefish_bf.common.toml", "signoff/needlefish_bf_r2.faults.toml"]
design  = "design_1250_r2.json"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/needlefish_bf_1250.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/needlefish_bf_1250.shift.sdc"]
