# ----------------------------------------------------------------------
# sram_gates.tcl
# Clock gates of the SRAM macros on the register tree
# ----------------------------------------------------------------------
# Sourced by cts.tcl for a product that sets sram_clock_gates. In such a
# product each macro's clock pin is driven by a clock gate of its own,
# whose enable is the macro's chip enable. The gate is an ICGx1, which
# cannot drive the pin itself (about 25 fF and the wire: some 200 ps of
# slew at TT against the 60 ps limit), so it drives the buffer that the
# flow gives each macro beside its clock pin (sram_clock_buffer), and
# stands beside it, near the flip-flop of its enable. A feed buffer
# (sram_feed_buffer) beside the driver of a tree net drives the wire to
# the gate, so that no tree net carries a long stub. The gate's delay
# is counted where the branch is hung: of the sram_gate_levels tree
# nets from the nearest leaf's input upwards, each feed takes the one
# at which its pin is clocked nearest sram_gate_target (ps at SS) off
# the mean of the registers' clock pins.

# The gate that drives a macro's clock pin, taken off its clock net, as
# {pin net gate}.
proc sram_gate_off {iterm} {
  set gate ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set gate [$other getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "the clock pin of [[$iterm getInst] getName] is not driven by a clock gate"
  }
  set input [$gate findITerm CLK]
  set net [$input getNet]
  $input disconnect
  return [list $iterm $net $gate]
}

# The tree nets from a leaf buffer's input upwards, at most count of them
proc sram_tree_levels {leaf count} {
  set levels [list [[$leaf findITerm A] getNet]]
  while {[llength $levels] < $count} {
    set driver [net_driver [lindex $levels end]]
    if {$driver eq ""} break
    lappend levels [[$driver findITerm A] getNet]
  }
  return $levels
}

proc sram_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Mean clock arrival of the clk registers, as the clock report takes it:
# clock gates and macros left out
proc sram_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    set sum [expr {$sum + [sram_arrival $pin]}]
    incr count
  }
  if {$count == 0} { error "no register clock pin of clk was found" }
  return [expr {$sum / $count}]
}

# A feed buffer on a tree net, beside that net's driver
proc sram_hang_feeder {feeder net} {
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

proc hang_sram_gates {pins leaves} {
  global block sram_clock_buffer sram_feed_buffer sram_clock_pin sram_gate_levels sram_gate_target dbu
  set_propagated_clock [all_clocks]

  # Gate and buffer beside the pin, feed buffer on the tree
  set entries {}
  set index 0
  foreach entry $pins {
    lassign $entry iterm root gate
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
    if {$best eq ""} { error "no leaf buffer drives registers under [$root getName]" }

    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net

    set feeder [odb::dbInst_create $block [[ord::get_db] findMaster $sram_feed_buffer] sram_clock_feed_$index]
    set wire [odb::dbNet_create $block sram_feed_$index]
    $wire setSigType CLOCK
    [$feeder findITerm Y] connect $wire
    [$gate findITerm CLK] connect $wire

    set site [sram_buffer_site $iterm]
    foreach inst [list $buffer $gate] {
      $inst setLocation {*}$site
      $inst setPlacementStatus PLACED
    }
    $feeder setPlacementStatus PLACED

    set macro [[$iterm getInst] getName]
    lappend entries [list $feeder $macro [sram_tree_levels $best $sram_gate_levels]]
    puts [format "%-50s %6.1f um from %s" $macro [expr {$best_distance / double($dbu)}] [$best getName]]
    incr index
  }

  # Trials, one level at a time for all feeds
  set trials {}
  for {set level 0} {$level < $sram_gate_levels} {incr level} {
    foreach entry $entries {
      lassign $entry feeder macro levels
      sram_hang_feeder $feeder [lindex $levels [expr {min($level, [llength $levels] - 1)}]]
    }
    estimate_parasitics -placement
    set mean [sram_register_mean]
    foreach entry $entries {
      lassign $entry feeder macro levels
      set offset [expr {[sram_arrival [get_pins $macro/$sram_clock_pin]] - $mean}]
      dict set trials $macro $level $offset
      puts [format "sram gate level %d %-50s %+7.1f ps off the register mean %.1f ps" $level $macro $offset $mean]
    }
  }

  # Each feed keeps the level nearest its target.
  foreach entry $entries {
    lassign $entry feeder macro levels
    set chosen 0
    set nearest 1e30
    dict for {level offset} [dict get $trials $macro] {
      if {abs($offset - $sram_gate_target) < $nearest} {
        set nearest [expr {abs($offset - $sram_gate_target)}]
        set chosen $level
      }
    }
    sram_hang_feeder $feeder [lindex $levels [expr {min($chosen, [llength $levels] - 1)}]]
    puts [format "sram gate chosen %d %-50s %+7.1f ps off the register mean" \
      $chosen $macro [dict get $trials $macro $chosen]]
  }
  estimate_parasitics -placement
  puts [format "sram gates hung, register mean %.1f ps" [sram_register_mean]]
}
