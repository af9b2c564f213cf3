# ----------------------------------------------------------------------
# needlefish_bf8.toml
# Sign-off configuration of the eight-lane derivative, 1.0625 GHz
# ----------------------------------------------------------------------

include = ["signoff/needlefish_bf8.limits.toml", "signoff/needlefish_bf8.power.toml",
           "signoff/needlefish_bf.common.toml", "signoff/needlefish_bf8.layout.toml"]
design  = "needlefish_bf8.json"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/needlefish_bf8.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/needlefish_bf8.shift.sdc"]
