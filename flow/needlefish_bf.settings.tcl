# ----------------------------------------------------------------------
# needlefish_bf.settings.tcl
# Layout settings of the four-lane block
# ----------------------------------------------------------------------

set build_dir       [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist         [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/needlefish_bf.synth.v"}]
set sdc_file        [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/needlefish_bf_1250.func.sdc"}]
set view_dir        [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set box_width       183.06       ;# fixed at the first RTL freeze; 52% over the L of that netlist
set utilization_max 0.56         ;# the fixed outline's ceiling, for the 1.25 GHz netlist

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set image_channel   14.0         ;# between the image columns, for the read-modify-write

# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------

# The layout is closed at the 800 ps of the 1.25 GHz grade. Insertion is
# bounded by eight buffer levels of 30 ps and the 270 um trunk from the
# notch corner (40 ps) at SS, with a quarter more as margin, and by the
# same scaled to FF (0.57 of SS on this tree).
set clock_period      800.0
set insertion_budget  {slow 350.0 fast 200.0}
