# ----------------------------------------------------------------------
# report.tcl
# Timing and size of the placed design, slow corner
# ----------------------------------------------------------------------

set previous_stage $::env(REPORT_STAGE)
source flow/open.tcl

set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 1

# ----------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------

set counts [dict create cells 0 slvt 0 flops 0 buffers 0 taps 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[string match SDF* $name]} { dict incr counts flops }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
dict for {name value} $counts { puts [format "%-14s %8d" $name $value] }
puts [format "%-14s %8.1f" cell_area_um2 $cell_area]
puts [format "%-14s %8.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
