# ----------------------------------------------------------------------
# global_route.tcl
# Global route without overflow and repair on its wires
# ----------------------------------------------------------------------

source flow/settings.tcl
set clock_tree_built 1
set stage_corners    $repair_corners
set previous_stage   11_cts_repair
source flow/open.tcl

set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# The route stops with an error where overflow remains.
global_route -congestion_report_file $build_dir/12_congestion.rpt -verbose

estimate_parasitics -global_routing
read_sdc $sdc_file
report_stage_timing routed

# ----------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------

global_route -start_incremental

# The timer leaves the scan_en tree untimed under case analysis, while
# sign-off holds its slews to the limits too, so the nets are repaired
# with the mode lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
read_sdc $sdc_file
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing repaired
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area
require_constrained

write_db $build_dir/12_global_route.odb
write_def $build_dir/12_global_route.def
