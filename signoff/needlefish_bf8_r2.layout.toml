# ----------------------------------------------------------------------
# needlefish_bf8_r2.layout.toml
# Sign-off settings of the derivative's revision 2 layout
# ----------------------------------------------------------------------

[vars]
synth = "build/bf8_r2/synth"
flow  = "build/bf8_r2/flow"

[files]
synth = "$synth/needlefish_bf.synth.v"
def   = "$flow/needlefish_bf.final.def"
gds   = "$flow/needlefish_bf.final.gds"

# ----------------------------------------------------------------------
# Held outline and pins
# ----------------------------------------------------------------------

# A chip takes this revision in place of the derivative, so the ports,
# the pin shapes, their order and the outline with the notch are the
# derivative's, whose routed DEF make rebuilds and holds to release
# 1.2's digest. Cells and wiring are new.
[frozen]
start  = "build/bf8/flow/needlefish_bf.final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout that a chip takes in place of the derivative: ports, pins, pin order and outline stay"

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/needlefish_bf8_r2.*.lib"
built     = "build/bf8_r2/views/needlefish_bf8_r2.*.lib"

[[rebuilt]]
committed = "views/needlefish_bf8_r2.lef"
built     = "build/bf8_r2/views/needlefish_bf8_r2.lef"

[[rebuilt]]
committed = "views/needlefish_bf8_r2.pins.txt"
built     = "build/bf8_r2/views/needlefish_bf8_r2.pins.txt"

[[rebuilt]]
committed = "views/needlefish_bf8_r2.func.*.sdc"
built     = "build/bf8_r2/views/sdc/needlefish_bf8_r2.func.*.sdc"

[[rebuilt]]
committed = "views/needlefish_bf8_r2.shift.*.sdc"
built     = "build/bf8_r2/views/sdc/needlefish_bf8_r2.shift.*.sdc"

# ----------------------------------------------------------------------
# Event echo
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.toggles_last"]
reason = "the pclk side's copy of the event toggles, back into clk through two flip-flops, so that a toggle flips again only once pclk has taken its last flip"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

# IRQ_STATUS and IRQ_ENABLE are three bits wide here. The fourth and
# fifth write-data bits are read by the four-lane revisions alone.
[[allow]]
what   = "unread_input"
names  = ["pwdata[3]", "pwdata[4]"]
reason = "no register of this layout takes write data above bit 2"
