# ----------------------------------------------------------------------
# final.tcl
# Checks and outputs of revision 3
# ----------------------------------------------------------------------

source flow/settings.tcl
set clock_tree_built 1
set stage_corners    {slow fast}
set_thread_count $thread_count
source [expr {[info exists ::env(LAYOUT_HOOKS)] ? $::env(LAYOUT_HOOKS) : "tools/layout_hooks.tcl"}]
set eco_dir $::env(ECO_DIR)

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
define_corners {*}$stage_corners
foreach corner $stage_corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_def $eco_dir/3_route.def
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The fill of revision 2 stays as it is; a DEF carries no connection
# rules, so the grid's are given again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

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

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

foreach corner $stage_corners {
  foreach {side name} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 0.0}]
    puts [format "timing final %-8s %-6s worst %8.1f ps" $corner $name $worst]
  }
}
foreach pin {spare_x1y0_sdff_0/D {u_apb_regs.prdata[4]$_DFFE_PP_/D} {u_apb_regs.prdata[8]$_DFFE_PP_/D}} {
  foreach corner $stage_corners {
    foreach side {max min} {
      set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $corner]
      if {[llength $paths]} {
        puts [format "timing edit %-40s %-5s %-3s %8.1f ps" $pin $corner $side [expr {[[lindex $paths 0] slack] * 1e12}]]
      }
    }
  }
}
report_checks -path_delay min -through [get_pins spare_x1y0_sdff_0/QN] -format end -digits 1
report_clock_skew -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
read_sdc $sdc_file
report_design_area
