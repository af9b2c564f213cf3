# ----------------------------------------------------------------------
# needlefish_bf_r4.faults.toml
# Planted faults of revision 4
# ----------------------------------------------------------------------
# Each patch applies to the patched copy in build/r4/src, so no fault
# has a build step: one would make the copy again without the fault.

# Each breaks the event handshake, and the malformed run's pairs of
# close malformed blocks must catch it.
[[fault]]
name  = "echo_ignored"
patch = "eco/r4/faults/echo_ignored.patch"
fails = "bench:run/test=malformed"

[[fault]]
name  = "pending_dropped"
patch = "eco/r4/faults/pending_dropped.patch"
fails = "bench:run/test=malformed"

[[fault]]
name  = "echo_of_own_toggle"
patch = "eco/r4/faults/echo_of_own_toggle.patch"
fails = "bench:run/test=malformed"
