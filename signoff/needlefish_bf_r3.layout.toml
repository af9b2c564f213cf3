# ----------------------------------------------------------------------
# needlefish_bf_r3.layout.toml
# Sign-off settings of revision 3's layout
# ----------------------------------------------------------------------

[vars]
synth = "build/r3/synth"
flow  = "build/r3/flow"

[files]
synth = "$synth/needlefish_bf.synth.v"
def   = "$flow/needlefish_bf.final.def"
gds   = "$flow/needlefish_bf.final.gds"

# ----------------------------------------------------------------------
# Frozen base layers
# ----------------------------------------------------------------------

# Revision 3 is a metal-only change on revision 2's routed database,
# which make rebuilds and holds to release 1.3's digests. Its cells and
# fill stay as placed, the pins and the outline stay, and the wiring
# layers above the planned M1 to M5 with V1 to V4 stay as they are.
[frozen]
start  = "build/r2/flow/needlefish_bf.final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "V5", "V6"]
reason = "revision 3 is built on revision 2's base layers from its spare cells, and changes wiring on M1 to M5 and V1 to V4 alone"

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/needlefish_bf_r3.*.lib"
built     = "build/r3/views/needlefish_bf_r3.*.lib"

[[rebuilt]]
committed = "views/needlefish_bf_r3.lef"
built     = "build/r3/views/needlefish_bf_r3.lef"

[[rebuilt]]
committed = "views/needlefish_bf_r3.pins.txt"
built     = "build/r3/views/needlefish_bf_r3.pins.txt"

# ----------------------------------------------------------------------
# Transmit event
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.transmit_toggle"]
reason = "the transmit event toggle, through two flip-flops as the frame and error toggles"
