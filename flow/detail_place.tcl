# ----------------------------------------------------------------------
# detail_place.tcl
# Repair at placement and legal detailed placement
# ----------------------------------------------------------------------

set previous_stage 8_scan_stitch
source flow/open.tcl

set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone"
global_connect

detailed_placement
optimize_mirroring

# Spare clusters
# A product that sets spare_cells adds its clusters to free sites of the
# legal placement. Their logic cells keep their size through repair, and
# their flops stay free, since a held flop stops the tree builder.
if {[info exists spare_cells]} {
  set ::env(SPARE_REPORT) $build_dir/spares.txt
  source $spare_cells
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

check_placement -verbose
require_constrained
require_supplies

write_db $build_dir/9_detail_place.odb
write_def $build_dir/9_detail_place.def
