# ----------------------------------------------------------------------
# spares_picture.tcl
# Picture of the spare clusters over the layout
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

# Highlighting needs the viewer, which gui::show opens for these commands
# alone. Wiring and fill are hidden, so that the spares (yellow) stand out.
set png [file normalize $::env(PICTURE_PNG)]
set hidden {}
foreach nets {Power Ground Signal Clock} { lappend hidden -display_option [list Nets/$nets false] }
lappend hidden -display_option [list "Instances/Physical/Fill cell" false]
gui::show [list select -type Inst -name spare_* -highlight 1]\n[list save_image -resolution 0.25 {*}$hidden $png] false
