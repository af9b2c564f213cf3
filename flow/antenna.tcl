# ----------------------------------------------------------------------
# antenna.tcl
# Antenna check and repair on the global routes
# ----------------------------------------------------------------------

source flow/settings.tcl
set clock_tree_built 1
set previous_stage   12_global_route
source flow/open.tcl

# The kit has no diode cell, so wires are bridged up a layer instead.
set found [check_antennas -report_file $build_dir/13_antenna_before.rpt]
puts "antenna violations before repair: $found"
if {$found > 0} {
  repair_antennas -jumper_only -ratio_margin $antenna_margin
  set found [check_antennas -report_file $build_dir/13_antenna_after.rpt]
  puts "antenna violations after repair: $found"
}

write_db $build_dir/13_antenna.odb
write_def $build_dir/13_antenna.def
