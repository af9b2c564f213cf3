# ----------------------------------------------------------------------
# open_def.tcl
# Loads libraries, a DEF of the ECO and constraints
# ----------------------------------------------------------------------

source flow/settings.tcl
source eco/r2/settings.tcl
set_thread_count $thread_count
source [expr {[info exists ::env(LAYOUT_HOOKS)] ? $::env(LAYOUT_HOOKS) : "tools/layout_hooks.tcl"}]
set eco_dir $build_dir

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

if {![info exists stage_corners]} { set stage_corners slow }
if {[llength $stage_corners] > 1} { define_corners {*}$stage_corners }
foreach corner $stage_corners {
  set corner_option [expr {[llength $stage_corners] > 1 ? [list -corner $corner] : {}}]
  foreach file [liberty_files $corner] {
    read_liberty {*}$corner_option $file
  }
}

read_def $eco_dir/$def_name.def
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
