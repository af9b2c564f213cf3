# ----------------------------------------------------------------------
# fill.tcl
# Filler cells in every free site
# ----------------------------------------------------------------------

source flow/settings.tcl
set clock_tree_built 1
set previous_stage   15_eco
source flow/open.tcl

# Taps stay where they are, and fillers take the rest of every row.
filler_placement $fill_masters
global_connect
check_placement -verbose
require_supplies

write_db $build_dir/16_fill.odb
write_def $build_dir/16_fill.def
