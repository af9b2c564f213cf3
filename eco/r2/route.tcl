# ----------------------------------------------------------------------
# route.tcl
# Route of the patch's nets between held wiring
# ----------------------------------------------------------------------

# Every net that the patch does not touch is special wiring in the held
# DEF, so the router sees it as fixed metal and routes only the rest.
set def_name 3_held
source eco/r2/open_def.tcl

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# Held wiring is special, and some end-of-line rules of signal wires do
# not apply to it, so a patch wire can end too close to it. Each such
# place found on the spliced wiring becomes a keep-out of the next try.
set keepout_file $eco_dir/keepouts.txt
if {[file exists $keepout_file]} {
  set tech [[ord::get_db] getTech]
  foreach line [split [string trim [read [open $keepout_file]]] \n] {
    lassign $line layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $eco_dir/3_congestion.rpt -allow_congestion -verbose
detailed_route -output_drc $eco_dir/3_route_drc.rpt -or_seed $route_seed \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
puts "router violations: [detailed_route_num_drvs]"

write_def $eco_dir/3_routed.def
