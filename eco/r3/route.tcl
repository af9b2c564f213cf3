# ----------------------------------------------------------------------
# route.tcl
# Local route of revision 3's connections between held wiring
# ----------------------------------------------------------------------

source flow/settings.tcl
source eco/r3/settings.tcl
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
foreach file [liberty_files slow] {
  read_liberty $file
}
read_def $eco_dir/3_scratch.def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# A place where a new wire broke a rule against held wiring in an
# earlier round is kept out of this one.
set keepout_file $eco_dir/keepouts.txt
if {[file exists $keepout_file]} {
  set tech [[ord::get_db] getTech]
  foreach line [split [string trim [read [open $keepout_file]]] \n] {
    lassign $line layer_name x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# Only the connection nets and the new nets are regular here. The clock
# branch is one of them and keeps to the same layers: it is a short
# join under the leaf's via stack, where the clock layers cannot reach.
set_routing_layers -signal $eco_min_layer-$eco_max_layer -clock $eco_min_layer-$eco_max_layer
global_route -allow_congestion -verbose
detailed_route -output_drc $eco_dir/3_route_drc.rpt -or_seed $route_seed \
  -bottom_routing_layer $eco_min_layer -top_routing_layer $eco_max_layer -verbose 1
puts "router violations: [detailed_route_num_drvs]"
write_def $eco_dir/3_routed.def
