# ----------------------------------------------------------------------
# needlefish_bf.layout.toml
# Build folders, views and planted faults of the four-lane layout
# ----------------------------------------------------------------------
# One four-lane layout is signed off in both speed grades.

# The synthesis and layout folders may be named with -D synth=FOLDER
# and -D flow=FOLDER.
[vars]
synth = "build/synth"
flow  = "build/flow"

[files]
synth = "$synth/needlefish_bf.synth.v"
def   = "$flow/needlefish_bf.final.def"
gds   = "$flow/needlefish_bf.final.gds"

# ----------------------------------------------------------------------
# Committed views of the one layout
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/needlefish_bf.*.lib"
built     = "build/views/needlefish_bf.*.lib"

[[rebuilt]]
committed = "views/needlefish_bf.lef"
built     = "build/views/needlefish_bf.lef"

[[rebuilt]]
committed = "views/needlefish_bf.pins.txt"
built     = "build/views/needlefish_bf.pins.txt"

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

[[fault]]
name  = "late_bank_return"
patch = "tests/faults/late_bank_return.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "first_write_added"
patch = "tests/faults/first_write_added.patch"
fails = "bench:run/test=frames"

[[fault]]
name  = "ready_in_reset"
patch = "tests/faults/ready_in_reset.patch"
fails = "bench:run/test=rst_mid"

[[fault]]
name  = "late_refusal"
patch = "tests/faults/late_refusal.patch"
fails = "bench:run/test=registers"

# The layout databases are marked old, so that make remakes nothing
# behind the routed netlist in a copy that lacks them.
[[fault]]
name    = "cut_scan_chain"
patch   = "tests/faults/cut_scan_chain.patch"
build   = "python3 tests/faults/cut_chain.py --chain 9 --position 369 build/flow/scan_chains.txt build/flow/needlefish_bf.final.v build/flow/needlefish_bf.final.v"
command = "make scan-sim SCAN_NETLIST=build/flow/needlefish_bf.final.v -o build/flow/17_final.odb -o build/flow/10_scan_order.odb"
says    = "fail: chain  9"
needs   = ["build/flow/needlefish_bf.final.v"]

# The synthesized netlist has no scan flops, so crossings also searches
# the shift mode there and fails its unlisted item: the fault names the
# synchronizer item alone.
[[fault]]
name  = "single_flop_request"
patch = "tests/faults/single_flop_request.patch"
build = "make fault-linked-def && mv build/faults/linked.def build/flow/needlefish_bf.final.def"
fails = "crossings:synchroniser/u_apb_regs.request"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

# IRQ_STATUS and IRQ_ENABLE are three bits wide here. The fourth and
# fifth write-data bits are read by revision 2 (bit 3) and revision 3
# (bits 3 and 4) alone.
[[allow]]
what   = "unread_input"
names  = ["pwdata[3]", "pwdata[4]"]
reason = "no register of this layout takes write data above bit 2"
