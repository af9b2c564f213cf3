# ----------------------------------------------------------------------
# detail_place.tcl
# Repair at placement and legal detailed placement
# ----------------------------------------------------------------------

set previous_stage 8_scan_stitch
source flow/open.tcl

set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone"
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
require_constrained
require_supplies

write_db $build_dir/9_detail_place.odb
write_def $build_dir/9_detail_place.def
