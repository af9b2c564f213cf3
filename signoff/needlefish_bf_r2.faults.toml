# ----------------------------------------------------------------------
# needlefish_bf_r2.faults.toml
# Planted faults of revision 2
# ----------------------------------------------------------------------
# Each patch applies to the patched copy in build/r2/src, so no fault
# has a build step: one would make the copy again without the fault.

[[fault]]
name  = "transmit_not_enabled"
patch = "eco/r2/faults/transmit_not_enabled.patch"
fails = "bench:run/test=registers"

[[fault]]
name  = "clear_wins"
patch = "eco/r2/faults/clear_wins.patch"
fails = "bench:run/test=registers"

[[fault]]
name  = "transmit_in_reset"
patch = "eco/r2/faults/transmit_in_reset.patch"
fails = "bench:run/test=workload"
