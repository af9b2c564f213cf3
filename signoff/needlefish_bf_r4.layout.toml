# ----------------------------------------------------------------------
# needlefish_bf_r4.layout.toml
# Sign-off settings of revision 4's layout
# ----------------------------------------------------------------------

[vars]
synth = "build/r4/synth"
flow  = "build/r4/flow"

[files]
synth = "$synth/needlefish_bf.synth.v"
def   = "$flow/needlefish_bf.final.def"
gds   = "$flow/needlefish_bf.final.gds"

# ----------------------------------------------------------------------
# Held outline and pins
# ----------------------------------------------------------------------

# A chip takes revision 4 in place of revision 3, so the ports, the pin
# shapes, their order and the outline with the notch are those of the
# frozen block, which revisions 2 and 3 kept and whose routed DEF make
# rebuilds and holds to release 1.1's digest. Cells and wiring are new.
[frozen]
start  = "build/flow/needlefish_bf.final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout that a chip takes in place of revision 3: ports, pins, pin order and outline stay"

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/needlefish_bf_r4.*.lib"
built     = "build/r4/views/needlefish_bf_r4.*.lib"

[[rebuilt]]
committed = "views/needlefish_bf_r4.lef"
built     = "build/r4/views/needlefish_bf_r4.lef"

[[rebuilt]]
committed = "views/needlefish_bf_r4.pins.txt"
built     = "build/r4/views/needlefish_bf_r4.pins.txt"

# ----------------------------------------------------------------------
# Transmit event
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.transmit_toggle"]
reason = "the transmit event toggle, through two flip-flops as the frame and error toggles"

# ----------------------------------------------------------------------
# Event echo
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.toggles_last"]
reason = "the pclk side's copy of the event toggles, back into clk through two flip-flops, so that a toggle flips again only once pclk has taken its last flip"
