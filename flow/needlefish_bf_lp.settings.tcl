# ----------------------------------------------------------------------
# needlefish_bf_lp.settings.tcl
# Power-recovered layout of revision 4 for the 1.0625 GHz grade
# ----------------------------------------------------------------------
# The layout starts from every setting of the four-lane block (outline,
# pins, macro places, channels, power grid, tree) and differs where it
# is sized for 941 ps and where each SRAM's clock passes a gate.

source [file join [file dirname [info script]] needlefish_bf.settings.tcl]

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/lp/flow"}]
set netlist   [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/lp/synth/needlefish_bf.synth.v"}]
set sdc_file  [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/needlefish_bf.func.sdc"}]
set view_dir  [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/lp/views"}]

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Revision 2's clusters, in free sites once placement is legal, so that a
# later change can be made in metal alone (eco/lp/spare_map.tsv).
set spare_cells eco/r2/spares.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# With the builder's own sink clusters this netlist got a tree of 9 to
# 10 levels and 325 to 334 ps at placement, against 7 to 8 levels and
# 281 to 296 ps for the frozen block, whose tree revision 3 keeps.
# Clusters of 40 sinks give 7 to 8 levels and 286 to 298 ps.
set cts_options {-sink_clustering_size 40}

# ----------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------

# Each macro's gate and its pin buffer (sram_clock_buffer) stand beside
# the pin, and a feed buffer beside the driver of the tree net chosen for
# it drives the wire to the gate (flow/sram_gates.tcl). Level 0 is the
# nearest leaf's own input net.
set sram_clock_gates  1
set sram_feed_buffer  BUFx12f_ASAP7_75t_L
set sram_gate_levels  5
set sram_gate_target  0.0

# ----------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------

# Routing takes a few ps of the 10 ps hold margin that the repair after
# the tree leaves, so the routed design is repaired back above it.
set eco_hold_margin 12

# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------

# Closed at 941 ps. A chip takes this layout in place of revision 3 at
# 1.0625 GHz and balances its clock to revision 3's mean insertion
# delay (release 1.4: 261.3 ps at SS, 149.8 ps at FF), which this one
# keeps within insertion_tolerance.
set clock_period        941.0
set insertion_reference {slow 261.3 fast 149.8}
set insertion_tolerance 10.0
