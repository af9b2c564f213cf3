# ----------------------------------------------------------------------
# needlefish_bf8_r2.settings.tcl
# Layout settings of the derivative's revision 2
# ----------------------------------------------------------------------
# A new layout of the revision's function with every setting of the
# frozen derivative.

source [file join [file dirname [info script]] needlefish_bf8.settings.tcl]

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/bf8_r2/flow"}]
set netlist   [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/bf8_r2/synth/needlefish_bf.synth.v"}]
set view_dir  [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/bf8_r2/views"}]

# ----------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------

# The frozen derivative's 11 ps came out of routing at +11.2 ps at FF in
# this layout's timer, about 1 ps over sign-off, so the margin is raised
# as in the four-lane layouts.
set eco_hold_margin 12

# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------

# A chip takes this layout in place of the derivative and balances its
# clock to the derivative's mean insertion delay (release 1.2's layout:
# 302.1 ps at SS, 170.9 ps at FF), which this one keeps within
# insertion_tolerance.
set insertion_reference {slow 302.1 fast 170.9}
set insertion_tolerance 10.0
