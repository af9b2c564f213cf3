# ----------------------------------------------------------------------
# tools.mk
# Command lines of synthesis, layout, simulation, equivalence
# ----------------------------------------------------------------------

SYNTHESIS   = gatesyn tools/synth.tcl
LAYOUT      = laypnr -exit
SIMULATOR   = poppy sim
EQUIVALENCE = eqcheck --config

TOOL_VERSIONS = gatesyn laypnr poppy eqcheck

# Options and checks of laypnr's own, which the layout stages source.
export LAYOUT_HOOKS = tools/layout_hooks.tcl
