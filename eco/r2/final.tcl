# ----------------------------------------------------------------------
# final.tcl
# Fill, checks and outputs of revision 2
# ----------------------------------------------------------------------

set clock_tree_built 1
set stage_corners    {slow fast}
set def_name         3_route
source eco/r2/open_def.tcl

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# A DEF carries no connection rules, so the grid's are given again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "the grid of $net is not connected" }
}
set router_faults  [count_router_faults $eco_dir/17_final_drc.rpt]
set antenna_faults [check_antennas -report_file $eco_dir/17_final_antenna.rpt]
set wiring_faults  [count_wiring_faults]
puts "final: $router_faults router violations, $antenna_faults antenna violations, $wiring_faults wiring faults"
if {$router_faults + $antenna_faults + $wiring_faults > 0} {
  error "the routed design is not clean"
}

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

write_db  $eco_dir/17_final.odb
write_def $eco_dir/17_final.def
write_db  $final_name.odb
write_def $final_name.def
write_verilog -remove_cells $fill_masters $final_name.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_name.spef
read_spef $final_name.spef
read_sdc $sdc_file
proc report_timing_by_corner {label} {
  foreach corner $::stage_corners {
    foreach {side name} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
      set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 0.0}]
      puts [format "timing %-10s %-8s %-6s worst %8.1f ps" $label $corner $name $worst]
    }
  }
}
report_timing_by_corner final
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
read_sdc $sdc_file
report_design_area
