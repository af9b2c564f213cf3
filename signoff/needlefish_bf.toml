# ----------------------------------------------------------------------
# needlefish_bf.toml
# Sign-off configuration of the needlefish_bf slice, 1.0625 GHz grade
# ----------------------------------------------------------------------
# The layout is closed at 1.25 GHz (needlefish_bf_1250.toml) and is
# signed off here at 1.0625 GHz as it stands.

include = ["signoff/needlefish_bf.limits.toml", "signoff/needlefish_bf.power.toml",
           "signoff/needlefish_bf.common.toml", "signoff/needlefish_bf.layout.toml"]
design  = "design.json"

# ----------------------------------------------------------------------
# Committed hand-off constraints of the grade
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/needlefish_bf.func.sdc"
built     = "build/views/sdc/needlefish_bf.func.sdc"

[[rebuilt]]
committed = "views/needlefish_bf.shift.sdc"
built     = "build/views/sdc/needlefish_bf.shift.sdc"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/needlefish_bf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/needlefish_bf.shift.sdc"]
