# ----------------------------------------------------------------------
# needlefish_bf_r3.settings.tcl
# Revision 3 of the four-lane block, by a metal-only ECO
# ----------------------------------------------------------------------

# Revision 3 keeps every setting of the frozen block, whose cells it
# keeps through revision 2. Its own ECO settings stand in
# eco/r3/settings.tcl.
source [file join [file dirname [info script]] needlefish_bf.settings.tcl]
