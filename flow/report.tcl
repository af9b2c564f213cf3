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
report_checks -path_delay max -path_group clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 1

# ----------------------------------------------------------------------
# Worst paths of clk
# ----------------------------------------------------------------------

# One line per endpoint with its slack in ps, start and end, then the
# cells on the way by master, each once.
foreach path_end [find_timing_paths -path_delay max -path_group clk -group_path_count 25 \
    -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  set last ""
  set started 0
  set startpoint [get_full_name [$path_end startpoint]]

  # The path lists its pins from the endpoint back to the clock source.
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[get_full_name $pin] eq $startpoint} { set started 1 }
    if {!$started} continue
    set cell [get_cells -of_objects $pin]
    if {$cell ne "" && [get_full_name $cell] ne $last} {
      set last [get_full_name $cell]
      lappend cells [get_property $cell ref_name]
    }
  }
  puts [format "path %7.1f ps  %s -> %s" [expr {[$path_end slack] * 1e12}] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
  puts "     [llength $cells] cells: [join [lmap cell $cells { regsub {_ASAP7_75t_} $cell . }] { }]"
}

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
