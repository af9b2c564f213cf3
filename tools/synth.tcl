# ----------------------------------------------------------------------
# synth.tcl
# gatesyn script for needlefish_bf at the slow corner
# ----------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR LANES SDC RTL_FILES..

lassign $argv out_dir lanes sdc_file
set rtl_files [lrange $argv 3 end]

set_thread_count 8

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The RVT sequential cells come first, since they set ps and fF.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach family {AO_ INVBUF_ OA_ SIMPLE_} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}${vt}_SS_nldm_2*.lib.gz]
  }
}

# Macros come last, since their Liberty is in ns and pF.
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and the scan flops go in after the floorplan.
# Latches, the negative-edge and the asynchronous flops have no place in
# this design. The fractional drives are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top needlefish_bf -parameter LANES=$lanes {*}$rtl_files

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates are instantiated by hand, some of them always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results
report_cell_usage -flat
write_netlist -flat $out_dir/needlefish_bf.synth.v
write_register_record $out_dir/registers.tsv
