# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------

set previous_stage 7_global_place
source flow/open.tcl

# ----------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk pclk}} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# A first synchronizer stage is known by its name, or by a D pin that
# another clock or an unclocked port drives.
proc first_stage {inst clock} {
  if {[string match *stage1* [$inst getName]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {rst_n presetn}} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      set other [clock_source [[$driver findITerm CLK] getNet]]
      if {$other ne $clock} { return 1 }
    }
  }
  return 0
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------

# A serpentine over bands of rows, west to east and then back.
set band [expr {round($scan_band * $dbu)}]
proc serpentine {entries} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    set row [expr {$y / $::band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $entry]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Cuts an ordered list into pieces that differ by one flop at most.
proc split_even {ordered count} {
  set total [llength $ordered]
  set pieces {}
  for {set piece 0} {$piece < $count} {incr piece} {
    set first [expr {$piece * $total / $count}]
    set last  [expr {($piece + 1) * $total / $count - 1}]
    lappend pieces [lrange $ordered $first $last]
  }
  return $pieces
}

set chains [split_even [serpentine [dict get $flops clk]] $scan_chains]
lappend chains [serpentine [dict get $flops pclk]]

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# The port net behind a buffer, where the ports have one.
proc inner_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set record [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  set clock [expr {$index < $scan_chains ? "clk" : "pclk"}]

  # The end nearer the south edge, where scan_out lies, ends the chain.
  if {[lindex $chain 0 1] < [lindex $chain end 1]} {
    set chain [lreverse $chain]
  }
  set members [lmap entry $chain { lindex $entry 2 }]

  # Never end on a first synchronizer stage, whose output must reach
  # only the second stage.
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [first_stage [lindex $members $end] $clock]} {
    set members [lreplace $members $end-1 $end [lindex $members $end] [lindex $members $end-1]]
    incr end -1
  }
  if {[first_stage [lindex $members end] $clock]} {
    error "chain $index ends on a synchronizer"
  }

  set previous [inner_net [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out is tied low until now, through the port buffer.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    error "scan_out\[$index\] has no port buffer"
  }

  puts $record [format "%2d %-4s %5d %-40s %s" $index $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
close $record
puts [exec cat $build_dir/scan_chains.txt]

# ----------------------------------------------------------------------
# Clean up
# ----------------------------------------------------------------------

# Tie cells that drove the scan outputs now drive nothing.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}

# The scan inputs had no load until now, and so no port buffer.
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {[inner_net [$block findBTerm "scan_in\[$chain\]"]] eq $net} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R
  }
}
global_connect

write_db $build_dir/8_scan_stitch.odb
write_def $build_dir/8_scan_stitch.def
