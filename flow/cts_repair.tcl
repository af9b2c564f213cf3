# ----------------------------------------------------------------------
# cts_repair.tcl
# Setup and hold repair behind the tree, slow and fast
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival of the tree, so the
# constraints are read again once the tree is propagated and its wires
# are estimated.
source flow/settings.tcl
set clock_tree_built 1
set stage_corners    $repair_corners
set previous_stage   10_scan_order
source flow/open.tcl

set_routing_layers -signal $min_layer-$max_layer
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
read_sdc $sdc_file

report_stage_timing before

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The timer leaves the scan_en tree untimed under case analysis, while
# sign-off holds its slews to the limits too, so the nets are repaired
# with the mode lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
read_sdc $sdc_file
if {[info exists repair_area_per_period]} { repair_reach $repair_area_per_period }
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing after

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area
require_constrained

write_db $build_dir/11_cts_repair.odb
write_def $build_dir/11_cts_repair.def
