# ----------------------------------------------------------------------
# place.tcl
# New cells and spares into free, unwired sites
# ----------------------------------------------------------------------

source flow/settings.tcl
source eco/r2/settings.tcl
set clock_tree_built 1
set stage_corners    $repair_corners
set previous_stage   1_edit
source flow/open.tcl

set eco_dir $build_dir

# ----------------------------------------------------------------------
# Cells of the patch
# ----------------------------------------------------------------------

proc place_new_cell {name x y orient} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

source $eco_dir/placement.tcl

# ----------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------

if {$spare_script ne ""} {
  set ::env(SPARE_REPORT) $eco_dir/spares.txt
  source $spare_script
} else {
  set ::spare_tie_nets {}
}

global_connect
check_placement -verbose
require_supplies

# ----------------------------------------------------------------------
# Hold at the new endpoints
# ----------------------------------------------------------------------

# Nets of the frozen layout keep its extracted parasitics, and the
# patch's new nets are estimated from placement.
estimate_parasitics -placement
read_spef $base_spef
read_sdc $sdc_file
report_stage_timing placed
foreach corner $stage_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
}

set file [open $eco_dir/spare_tie_nets.txt w]
puts $file [join $::spare_tie_nets \n]
close $file

write_db  $eco_dir/2_place.odb
write_def $eco_dir/2_place.def
