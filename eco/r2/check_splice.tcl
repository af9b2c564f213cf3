# ----------------------------------------------------------------------
# check_splice.tcl
# Router rules on the spliced wiring
# ----------------------------------------------------------------------

set def_name 3_route
source eco/r2/open_def.tcl

set faults [count_router_faults $eco_dir/3_splice_drc.rpt]
puts "splice: $faults router violations"
