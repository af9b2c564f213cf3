# ----------------------------------------------------------------------
# netlist.tcl
# Verilog netlist of one layout stage
# ----------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/$::env(NETLIST_STAGE).odb

# Taps, fill and decaps hold no logic.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
