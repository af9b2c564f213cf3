# ----------------------------------------------------------------------
# needlefish_bf_r3.faults.toml
# Planted faults of revision 3
# ----------------------------------------------------------------------
# Each patch applies to the patched copy in build/r3/src, so no fault
# has a build step: one would make the copy again without the fault.

[[fault]]
name  = "overrun_on_every_transmit"
patch = "eco/r3/faults/overrun_on_every_transmit.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "overrun_cleared_with_transmit"
patch = "eco/r3/faults/overrun_cleared_with_transmit.patch"
fails = "bench:run/test=conflict"

[[fault]]
name  = "overrun_clear_wins"
patch = "eco/r3/faults/overrun_clear_wins.patch"
fails = "bench:run/test=frames"

[[fault]]
name  = "overrun_on_transmit_clear"
patch = "eco/r3/faults/overrun_on_transmit_clear.patch"
fails = "bench:run/test=fullscale"

[[fault]]
name  = "overrun_drives_irq"
patch = "eco/r3/faults/overrun_drives_irq.patch"
fails = "bench:run/test=frames"

[[fault]]
name  = "overrun_without_reset"
patch = "eco/r3/faults/overrun_without_reset.patch"
fails = "bench:run/test=frames"

[[fault]]
name  = "overrun_in_reset"
patch = "eco/r3/faults/overrun_in_reset.patch"
fails = "bench:run/test=fullscale"
