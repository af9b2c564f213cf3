# ----------------------------------------------------------------------
# handoff_parasitics.tcl
# Parasitics of the routed design, extracted as at sign-off
# ----------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4
set def_file  $::env(HANDOFF_DEF)
set spef_file $::env(HANDOFF_SPEF)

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
read_def $def_file

# The technology LEF gives the cuts no resistance. The platform's RC
# settings carry the kit's values, and they reach the extraction only
# once a design is linked.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
