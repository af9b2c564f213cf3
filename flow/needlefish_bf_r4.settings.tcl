# ----------------------------------------------------------------------
# needlefish_bf_r4.settings.tcl
# Layout settings of revision 4
# ----------------------------------------------------------------------
# Revision 4 is a new layout of its function with every setting of the
# frozen block (outline, pins, macro places, channels, power grid, tree),
# closed at 800 ps for both grades.

source [file join [file dirname [info script]] needlefish_bf.settings.tcl]

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/r4/flow"}]
set netlist   [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/r4/synth/needlefish_bf.synth.v"}]
set view_dir  [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/r4/views"}]

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Revision 2's clusters, in free sites once placement is legal, so that a
# later change can be made in metal alone (eco/r4/spare_map.tsv).
set spare_cells eco/r2/spares.tcl

# ----------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------

# With the default effort this netlist came out of the repair behind the
# tree at -104 ps at SS and routed at -52 ps, with the lanes' k-product
# registers and the image read path missed. The repair had stopped early,
# since its first steps gained little; at high effort, with 20 times the
# area for each per cent of the period, it left -35 ps and the routed
# design +11.7 ps (the frozen block: -46 ps and +27.6 ps).
set repair_area_per_period 20

# ----------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------

# Routing takes a few ps of the 10 ps hold margin that the repair after
# the tree leaves, so the routed design is repaired back above it.
set eco_hold_margin 12

# Sample bank 3's clock pin came 40.0 ps before the registers' mean at SS
# in the routed layout, just over the clock report's 40 ps bound. Its
# buffer, fed one level above its leaf, is cut from BUFx8 to BUFx4 on the
# routed design, which takes the pin to 23.0 ps before the mean (BUFx6f,
# with its smaller input, made it earlier still).
set eco_resize {sram_clock_buffer_13 BUFx4_ASAP7_75t_L}

# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------

# A chip takes this layout in place of revision 3 and balances its clock
# to revision 3's mean insertion delay (release 1.4: 261.3 ps at SS,
# 149.8 ps at FF), which this one keeps within insertion_tolerance.
set insertion_reference {slow 261.3 fast 149.8}
set insertion_tolerance 10.0
