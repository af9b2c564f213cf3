# ----------------------------------------------------------------------
# gatesim.mk
# Command line of netlist simulation with the kit's cells
# ----------------------------------------------------------------------

# Paths and timing checks are off, so every cell switches in zero time.
GATE_SIMULATOR = poppy sim -nospecify --timescale 1ns/1ps --threads 4
