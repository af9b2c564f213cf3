# ----------------------------------------------------------------------
# needlefish_bf_r2.layout.toml
# Sign-off settings of revision 2's layout
# ----------------------------------------------------------------------

[vars]
synth = "build/r2/synth"
flow  = "build/r2/flow"

[files]
synth = "$synth/needlefish_bf.synth.v"
def   = "$flow/needlefish_bf.final.def"
gds   = "$flow/needlefish_bf.final.gds"

# ----------------------------------------------------------------------
# Frozen block
# ----------------------------------------------------------------------

# The ECO starts from release 1.1's routed database, which make rebuilds
# and holds to its digests. The removed cells are the gates that only the
# old next-state logic of irq, prdata[3], prdata[8] and prdata[9] read.
[frozen]
start  = "build/flow/needlefish_bf.final.def"
keep   = ["placement", "pins", "pin_order", "outline"]
except = ["_059427_", "_059426_", "_059420_", "_084156_", "_084155_"]
reason = "gates left without a load once the new cones drive irq, prdata[3], prdata[8] and prdata[9], removed by the ECO"

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/needlefish_bf_r2.*.lib"
built     = "build/r2/views/needlefish_bf_r2.*.lib"

[[rebuilt]]
committed = "views/needlefish_bf_r2.lef"
built     = "build/r2/views/needlefish_bf_r2.lef"

[[rebuilt]]
committed = "views/needlefish_bf_r2.pins.txt"
built     = "build/r2/views/needlefish_bf_r2.pins.txt"

# ----------------------------------------------------------------------
# Transmit event
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.transmit_toggle"]
reason = "the transmit event toggle, through two flip-flops as the frame and error toggles"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

# IRQ_STATUS and IRQ_ENABLE are four bits wide in revision 2, so the
# fifth write-data bit is read by revision 3 alone.
[[allow]]
what   = "unread_input"
names  = ["pwdata[4]"]
reason = "no register of revision 2 takes write data above bit 3"
