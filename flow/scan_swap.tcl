# ----------------------------------------------------------------------
# scan_swap.tcl
# Flip-flops replaced by scan flip-flops
# ----------------------------------------------------------------------

set previous_stage 5_pdn
source flow/open.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQNx<n> becomes the SDFHx<n> of its Vt. Both store D and drive
# QN only, so the function is unchanged while scan_en is low. The scan
# input loops back from QN until the chains are stitched after global
# placement, so that no pin is left open and untimed meanwhile.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  incr swapped
}
global_connect
puts "scan flops: $swapped"

# Every clock gate opens on scan_en, so the chains behind it shift.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
    error "clock gate [$inst getName] does not open on scan_en"
  }
}

write_db $build_dir/6_scan_swap.odb
write_def $build_dir/6_scan_swap.def
