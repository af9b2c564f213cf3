# ----------------------------------------------------------------------
# needlefish_bf8.settings.tcl
# Layout settings of the eight-lane derivative
# ----------------------------------------------------------------------

set build_dir       [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/bf8/flow"}]
set netlist         [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/bf8/synth/needlefish_bf.synth.v"}]
set sdc_file        [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/needlefish_bf8.func.sdc"}]
set view_dir        [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/bf8/views"}]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set box_width       204.12       ;# fixed at the first synthesis; 52% over the L of that netlist
set utilization_max 0.56         ;# the fixed outline's ceiling

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The north arm is 17.5 um wider than the image block with a 14 um
# channel. The two image units' read-modify-write and the drain fill the
# channel, which overflowed at 14 um, so the channel takes the width.
set image_channel   28.0

# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------

# Eight buffer levels of 30 ps and the 307 um trunk from the notch
# corner to the far corners (45.5 ps at the four-lane tree's 40 ps for
# 270 um) at SS, with a quarter more as margin, and 0.57 of that at FF.
set clock_period      941.0
set insertion_budget  {slow 357.0 fast 204.0}
