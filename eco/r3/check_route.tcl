# ----------------------------------------------------------------------
# check_route.tcl
# Router rules and wiring faults of the spliced DEF
# ----------------------------------------------------------------------

source flow/settings.tcl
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
read_def $eco_dir/3_route.def

set router_faults [count_router_faults $eco_dir/3_splice_drc.rpt]
set wiring_faults [count_wiring_faults]
puts "splice: $router_faults router violations, $wiring_faults wiring faults"
