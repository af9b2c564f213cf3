# ----------------------------------------------------------------------
# needlefish_bf8_r2.toml
# Sign-off of the derivative's revision 2, 1.0625 GHz
# ----------------------------------------------------------------------
# A new layout of the derivative with the event handshake, on the
# derivative's outline and pins, signed off with its locked limits and
# the revision's own targets.

include = ["signoff/needlefish_bf8.limits.toml", "signoff/needlefish_bf8.power.toml",
           "signoff/needlefish_bf.common.toml", "signoff/needlefish_bf8_r2.layout.toml",
           "signoff/needlefish_bf8_r2.faults.toml"]
design  = "needlefish_bf8_r2.json"

# ----------------------------------------------------------------------
# Targets of the revision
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

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/needlefish_bf8.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/needlefish_bf8.shift.sdc"]
