# ----------------------------------------------------------------------
# needlefish_bf_r3.faults.toml
# Planted faults of revision 3
# ----------------------------------------------------------------------
