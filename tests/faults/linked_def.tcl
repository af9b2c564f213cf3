# ----------------------------------------------------------------------
# linked_def.tcl
# Synthesized netlist linked and written as DEF
# ----------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

read_verilog $::env(FAULT_NETLIST)
link_design $design

# The cells stay unplaced, since the crossings check reads connections
# alone.
write_def $::env(FAULT_DEF)
