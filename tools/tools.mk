# ----------------------------------------------------------------------
# tools.mk
# Command lines of synthesis, layout, simulation, equivalence
# ----------------------------------------------------------------------

SYNTHESIS   = gatesyn tools/synth.tcl
LAYOUT      = laypnr -exit
SIMULATOR   = poppy sim
EQUIVALENCE = eqcheck --config

TOOL_VERSIONS = gatesyn laypnr poppy eqcheck
