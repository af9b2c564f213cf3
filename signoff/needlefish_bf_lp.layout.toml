# ----------------------------------------------------------------------
# needlefish_bf_lp.layout.toml
# Sign-off settings of the power-recovered layout
# ----------------------------------------------------------------------

[vars]
synth = "build/lp/synth"
flow  = "build/lp/flow"

[files]
synth = "$synth/needlefish_bf.synth.v"
def   = "$flow/needlefish_bf.final.def"
gds   = "$flow/needlefish_bf.final.gds"

# ----------------------------------------------------------------------
# Held outline and pins
# ----------------------------------------------------------------------

# A chip takes this layout in place of revision 3 at 1.0625 GHz, so the
# ports, the pin shapes, their order and the outline with the notch are
# those of the frozen block, which revisions 2 and 3 kept and whose
# routed DEF make rebuilds and holds to release 1.1's digest. Cells and
# wiring are new.
[frozen]
start  = "build/flow/needlefish_bf.final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout that a chip takes in place of revision 3: ports, pins, pin order and outline stay"

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/needlefish_bf_lp.*.lib"
built     = "build/lp/views/needlefish_bf_lp.*.lib"

[[rebuilt]]
committed = "views/needlefish_bf_lp.lef"
built     = "build/lp/views/needlefish_bf_lp.lef"

[[rebuilt]]
committed = "views/needlefish_bf_lp.pins.txt"
built     = "build/lp/views/needlefish_bf_lp.pins.txt"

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
