# ----------------------------------------------------------------------
# needlefish_bf_lp.faults.toml
# Planted faults of the SRAM clock gates
# ----------------------------------------------------------------------
# Each patch applies to the patched copy in build/lp/src, so no fault
# has a build step: one would make the copy again without the fault.

# A gate left open changes no result at the ports, and the wrappers'
# assertion must catch it.
[[fault]]
name  = "gate_held_open"
patch = "eco/lp/faults/gate_held_open.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "enable_a_cycle_late"
patch = "eco/lp/faults/enable_a_cycle_late.patch"
fails = "bench:run/test=workload"

# The bench never raises scan_en, so the gates' own testbench drives it.
[[fault]]
name    = "gate_without_scan_override"
patch   = "eco/lp/faults/gate_without_scan_override.patch"
command = "make lp-gate-unit"
says    = "fail: nf_sram_128x64 clock edges"

# The event handshake of revision 4, broken as in revision 4's own
# faults, must fail the malformed run's pairs of close malformed blocks.
[[fault]]
name  = "echo_ignored"
patch = "eco/lp/faults/echo_ignored.patch"
fails = "bench:run/test=malformed"
