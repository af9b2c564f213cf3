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

if {[info exists sram_clock_gates]} { source flow/sram_gates.tcl }

# The tree builder would give the SRAMs a macro tree of their own, far
# earlier than the registers. Their clock pins come off now and join the
# register tree once it stands.
#
# A product that gates each SRAM's clock (sram_clock_gates) takes the
# gate's clock input off instead, and the gate keeps driving the pin.
set gated_mode [info exists sram_clock_gates]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $sram_clock_pin]
  if {$gated_mode} {
    lappend sram_pins [sram_gate_off $iterm]
    continue
  }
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
if {![info exists cts_options]} { set cts_options {} }
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -apply_ndr full \
  {*}[clock_tree_bounds $cts_max_skew $cts_max_slew] {*}$cts_options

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

# A product may instead set sram_clock_lead (ps at SS). Each SRAM then
# gets two buffers: one beside its clock pin, which drives the pin, and
# a feed buffer beside the driver of the tree net that feeds it, which
# drives the wire between them, so that the tree's nets carry no long
# stub. Up to sram_feed_levels tree levels above the nearest leaf are
# tried, and each macro keeps the lowest level at which its pin is
# clocked sram_clock_lead before the earliest register that feeds its
# inputs, or else its earliest.
proc sram_buffer_site {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set gap [expr {int(($::macro_halo + 1.0) * $::dbu)}]
  set sides [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - int(2.0 * $::dbu)}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap - int(0.27 * $::dbu)}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
  set best {}
  set best_distance 1e30
  foreach {distance site} $sides {
    if {$distance < $best_distance} {
      set best $site
      set best_distance $distance
    }
  }
  return $best
}

# The tree buffer that drives a net, or "" at the clock port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A gated product hangs each gate and its buffer on the tree in
# flow/sram_gates.tcl, and leaves no pin to the steps below.
if {$gated_mode} {
  hang_sram_gates $sram_pins $leaves
  set sram_pins {}
}

set lead_mode [info exists sram_clock_lead]
set index 0
set sram_buffers {}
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
  if {$lead_mode} {
    # feed nets from the leaf's own input upwards
    set levels [list $feed]
    while {[llength $levels] < $sram_feed_levels} {
      set driver [net_driver [lindex $levels end]]
      if {$driver eq ""} break
      lappend levels [[$driver findITerm A] getNet]
    }
    set feeder [odb::dbInst_create $block [[ord::get_db] findMaster $sram_feed_buffer] sram_clock_feed_$index]
    set wire [odb::dbNet_create $block sram_feed_$index]
    $wire setSigType CLOCK
    [$feeder findITerm Y] connect $wire
    [$buffer findITerm A] connect $wire
    $buffer setLocation {*}[sram_buffer_site $iterm]
    $feeder setPlacementStatus PLACED
    lappend sram_buffers [list $feeder $iterm $levels]
  } else {
    foreach driver [$feed getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set feed [[[$driver getInst] findITerm A] getNet]
      }
    }
    [$buffer findITerm A] connect $feed
    $buffer setLocation {*}[$best getLocation]
  }
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setPlacementStatus PLACED
  puts [format "%-50s %6.1f um from %s" [[$iterm getInst] getName] [expr {$best_distance / double($dbu)}] [$best getName]]
  incr index
}

if {$lead_mode} {
  set_propagated_clock [all_clocks]
  proc clock_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  # A feed buffer on a level's net, beside that net's driver
  proc hang_feeder {feeder net} {
    set input [$feeder findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    set driver [net_driver $net]
    if {$driver ne ""} {
      $feeder setLocation {*}[$driver getLocation]
    } else {
      lassign [[lindex [[$net getBTerms] 0] getBPins] 0] pin
      set box [lindex [$pin getBoxes] 0]
      $feeder setLocation [$box xMin] [$box yMin]
    }
  }
  # The clock pins of the registers whose paths start each macro's inputs
  set feeders {}
  foreach entry $sram_buffers {
    lassign $entry feeder iterm levels
    set macro [[$iterm getInst] getName]
    set pins {}
    foreach start [get_fanin -to [get_pins -of_objects [get_cells $macro] -filter "direction == input"] -startpoints_only] {
      if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
      if {[string match fakeram* [get_property [get_cells -of_objects $start] ref_name]]} continue
      lappend pins $start
    }
    dict set feeders $macro $pins
  }
  # Trials, one level at a time for all macros
  set trials {}
  for {set level 0} {$level < $sram_feed_levels} {incr level} {
    foreach entry $sram_buffers {
      lassign $entry feeder iterm levels
      hang_feeder $feeder [lindex $levels [expr {min($level, [llength $levels] - 1)}]]
    }
    estimate_parasitics -placement
    foreach entry $sram_buffers {
      lassign $entry feeder iterm levels
      set macro [[$iterm getInst] getName]
      set earliest 1e30
      foreach pin [dict get $feeders $macro] {
        set earliest [expr {min($earliest, [clock_arrival $pin])}]
      }
      set clock [clock_arrival [get_pins $macro/$sram_clock_pin]]
      dict set trials $macro $level [list $clock $earliest]
      puts [format "sram clock level %d %-50s %7.1f ps, earliest feeder %7.1f ps" $level $macro $clock $earliest]
    }
  }
  foreach entry $sram_buffers {
    lassign $entry feeder iterm levels
    set macro [[$iterm getInst] getName]
    set chosen -1
    set earliest_level 0
    set earliest_offset 1e30
    dict for {level figures} [dict get $trials $macro] {
      lassign $figures clock earliest
      set offset [expr {$clock - $earliest}]
      if {$chosen < 0 && $offset <= -$sram_clock_lead} { set chosen $level }
      if {$offset < $earliest_offset} {
        set earliest_offset $offset
        set earliest_level $level
      }
    }
    if {$chosen < 0} { set chosen $earliest_level }
    hang_feeder $feeder [lindex $levels [expr {min($chosen, [llength $levels] - 1)}]]
    lassign [dict get $trials $macro $chosen] clock earliest
    puts [format "sram clock chosen %d %-50s %+7.1f ps from its earliest feeder" $chosen $macro [expr {$clock - $earliest}]]
  }
  estimate_parasitics -placement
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
