# ----------------------------------------------------------------------
# sources.mk
# Patched sources and function sign-off of revision 3
# ----------------------------------------------------------------------
