# ----------------------------------------------------------------------
# final.tcl
# Final checks, database, DEF and netlist
# ----------------------------------------------------------------------

source flow/settings.tcl
set clock_tree_built 1
set stage_corners    $repair_corners
set previous_stage   16_fill
source flow/open.tcl

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_placement -verbose
require_supplies
require_constrained

set router_faults  [count_router_faults $build_dir/17_final_drc.rpt]
set antenna_faults [check_antennas -report_file $build_dir/17_final_antenna.rpt]
set wiring_faults  [count_wiring_faults]
puts "final: $router_faults router violations, $antenna_faults antenna violations, $wiring_faults wiring faults"
if {$router_faults + $antenna_faults + $wiring_faults > 0} {
  error "the routed design is not clean"
}

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

write_db $build_dir/17_final.odb
write_def $build_dir/17_final.def
write_db $final_name.odb
write_def $final_name.def
write_verilog -remove_cells $fill_masters $final_name.v

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_name.spef
read_spef $final_name.spef
read_sdc $sdc_file
report_stage_timing final
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
puts "final: [sta::max_slew_violation_count] slews over with scan_en free"
report_design_area
