# ----------------------------------------------------------------------
# picture.tcl
# Picture of revision 3's edited region with the used spares
# ----------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Used spares (highlighted) and the nets that revision 3 added, over the
# register block at the south edge; fill and the other wiring are hidden.
set used {}
foreach line [split [read [open eco/r3/spare_map.tsv]] \n] {
  set fields [split $line \t]
  if {[lindex $fields 2] eq "used"} { lappend used [lindex $fields 0] }
}
set png [file normalize $::env(PICTURE_PNG)]
set options {}
foreach nets {Power Ground Signal Clock} { lappend options -display_option [list Nets/$nets false] }
lappend options -display_option [list "Instances/Physical/Fill cell" false]
set commands {}
foreach name $used { lappend commands [list select -type Inst -name $name -highlight 1] }
lappend commands [list select -type Net -name r3_* -highlight 2]
lappend commands [list save_image -area {20 0 66 24} -resolution 0.04 {*}$options $png]
gui::show [join $commands \n] false
