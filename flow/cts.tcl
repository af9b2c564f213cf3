# ----------------------------------------------------------------------
# cts.tcl
# One clock tree from the notch corner
# ----------------------------------------------------------------------

set previous_stage 9_detail_place
source flow/open.tcl

set_routing_layers -signal $min_layer-$max_layer
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, far
# earlier than the registers. Their clock pins come off now and join the
# register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# Every level but the register nets takes the double width and spacing
# rule, and the tree routes on M5 to M7 (clock_layers). With the stock
# half of the levels ruled, on M4 to M7, routing added some 30 ps to the
# tree's own 9 ps of skew, and the register skew at SS reached 38 to 41 ps
# against the 40 ps budget.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -apply_ndr full \
  {*}[clock_tree_bounds $cts_max_skew $cts_max_slew]

# ----------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------

# The buffers under a net that drive registers, through tree buffers but
# never through a clock gate, each as {buffer x y}.
proc leaf_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    lappend found {*}[leaf_buffers $output]
    foreach load [$output getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend found [list $inst $x $y]
        break
      }
    }
  }
  return $found
}

# Each SRAM gets a buffer of its own beside the leaf buffer nearest to
# its clock pin. It is fed one level above that leaf, since its own load
# (25 fF and the wire to the pin) would else clock the SRAM some 40 ps
# after the registers.
set leaves {}
foreach entry $sram_pins {
  set root [lindex $entry 1]
  if {![dict exists $leaves [$root getName]]} {
    dict set leaves [$root getName] [leaf_buffers $root]
  }
}

set index 0
foreach entry $sram_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf [dict get $leaves [$root getName]] {
    lassign $leaf inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  set feed [[$best findITerm A] getNet]
  foreach driver [$feed getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "%-50s %6.1f um from %s" [[$iterm getInst] getName] [expr {$best_distance / double($dbu)}] [$best getName]]
  incr index
}
global_connect

# ----------------------------------------------------------------------
# Legal placement and checks
# ----------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/10_cts.odb
write_def $build_dir/10_cts.def
