# ----------------------------------------------------------------------
# needlefish_bf_1250.toml
# Sign-off configuration of the needlefish_bf slice, 1.25 GHz grade
# ----------------------------------------------------------------------
# The layout is closed under this grade's constraints, and the same
# layout is signed off at 1.0625 GHz by needlefish_bf.toml.

include = ["signoff/needlefish_bf_1250.limits.toml", "signoff/needlefish_bf.power.toml",
           "signoff/needlefish_bf.common.toml", "signoff/needlefish_bf.layout.toml"]
design  = "design_1250.json"

# ----------------------------------------------------------------------
# Committed hand-off constraints of the grade
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/needlefish_bf_1250.func.sdc"
built     = "build/views/sdc/needlefish_bf_1250.func.sdc"

[[rebuilt]]
committed = "views/needlefish_bf_1250.shift.sdc"
built     = "build/views/sdc/needlefish_bf_1250.shift.sdc"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/needlefish_bf_1250.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/needlefish_bf_1250.shift.sdc"]
