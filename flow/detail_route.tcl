# ----------------------------------------------------------------------
# detail_route.tcl
# Detailed route on eight threads
# ----------------------------------------------------------------------

source flow/settings.tcl
set clock_tree_built 1
set stage_corners    $repair_corners
set previous_stage   13_antenna
source flow/open.tcl

detailed_route -output_drc $build_dir/14_route_drc.rpt -or_seed $route_seed \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
puts "router violations: [detailed_route_num_drvs]"

# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/14_detail_route.odb
write_def $build_dir/14_detail_route.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/14_detail_route.spef
read_spef $build_dir/14_detail_route.spef
read_sdc $sdc_file
report_stage_timing extracted
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
