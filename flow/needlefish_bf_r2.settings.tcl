# ----------------------------------------------------------------------
# needlefish_bf_r2.settings.tcl
# Revision 2 of the four-lane block, by ECO
# ----------------------------------------------------------------------

# Revision 2 keeps every setting of the frozen block, whose database it
# starts from. Its own ECO settings stand in eco/r2/settings.tcl.
source [file join [file dirname [info script]] needlefish_bf.settings.tcl]
