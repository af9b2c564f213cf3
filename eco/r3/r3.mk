# ----------------------------------------------------------------------
# r3.mk
# Revision 3 database by a metal-only ECO on revision 2's
# ----------------------------------------------------------------------
