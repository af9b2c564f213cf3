# ----------------------------------------------------------------------
# eco.tcl
# Last setup, hold and router repairs on the routed design
# ----------------------------------------------------------------------

source flow/settings.tcl
set clock_tree_built 1
set stage_corners    $repair_corners
set previous_stage   14_detail_route
source flow/open.tcl

# The routed stage's own extraction, since a new one would drop the
# router's patches from the database that is written below.
read_spef $build_dir/14_detail_route.spef
read_sdc $sdc_file
report_stage_timing routed

# ----------------------------------------------------------------------
# What is left to mend
# ----------------------------------------------------------------------

set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
set hold_misses  [llength [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 1000 -endpoint_path_count 1]]
set router_faults [count_router_faults $build_dir/15_eco_drc_before.rpt]

# Slews are counted with the mode lifted, as sign-off counts them.
unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
read_sdc $sdc_file
puts "eco: $setup_misses setup and $hold_misses hold endpoints missed, $slew_misses slews over, $router_faults router violations"

# A product may name cells to resize on the routed design (eco_resize,
# instance and master pairs).
if {![info exists eco_resize]} { set eco_resize {} }

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Cells move only where repair adds or sizes them, and the router then
# mends the nets whose pins changed.
if {$setup_misses + $hold_misses + $slew_misses + $router_faults + [llength $eco_resize] > 0} {
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
  global_route -start_incremental
  foreach {name master} $eco_resize {
    replace_cell [get_cells $name] $master
    puts "eco: $name resized to $master"
  }
  if {$slew_misses > 0} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin
    read_sdc $sdc_file
  }
  if {$setup_misses > 0} { repair_timing -setup -setup_margin 0 }
  if {$hold_misses > 0}  { repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options }
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/15_eco_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer
  puts "router violations after eco: [detailed_route_num_drvs]"
} else {
  puts "eco: nothing to repair"
}

write_db $build_dir/15_eco.odb
write_def $build_dir/15_eco.def
