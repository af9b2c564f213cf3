# ----------------------------------------------------------------------
# scan_reorder.tcl
# Scan chains re-ordered by clock leaf after the tree
# ----------------------------------------------------------------------

source flow/settings.tcl
set clock_tree_built 1
set previous_stage   10_cts
source flow/open.tcl

# ----------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The SI pin or scan output behind a net, through the buffers and
# inverters that repair put in.
proc next_in_chain {net scan_out} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $scan_out} { lappend found $bterm }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] leads to [llength $found] scan loads"
  }
  return [lindex $found 0]
}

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

set chain_count [expr {$scan_chains + 1}]
set chains {}
set total 0
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_out "scan_out\[$index\]"
  set members {}
  set net [inner_net [$block findBTerm "scan_in\[$index\]"]]
  while 1 {
    set load [next_in_chain $net $scan_out]
    if {[$load getName] eq $scan_out} break
    set inst [$load getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $members] > 100000} { error "chain $index does not end" }
  }
  lappend chains $members
  incr total [llength $members]
}

# Spare flops stay out of the chains until a change takes one.
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_count }
}
if {$total != $flop_count} {
  error "the chains hold $total of $flop_count scan flops"
}

# ----------------------------------------------------------------------
# Order by clock leaf
# ----------------------------------------------------------------------

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc crossings {members} {
  set count 0
  foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
    if {[leaf_of $previous] ne [leaf_of $next]} { incr count }
  }
  return $count
}

# Manhattan length of the hops, in um.
proc hop_length {members} {
  set length 0
  foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
    lassign [$previous getLocation] x0 y0
    lassign [$next getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [expr {$length / double($::dbu)}]
}

# Leaves follow the mean position of their flops in the stitched order,
# and flops within a leaf keep that order. The first and last flops stay
# at the ends, beside scan_in and scan_out, so the chain never ends on a
# first synchronizer stage: their leaves go first and last.
proc leaf_order {members} {
  set first [lindex $members 0]
  set last  [lindex $members end]
  set groups {}
  set sums {}
  set position 0
  foreach inst [lrange $members 1 end-1] {
    set leaf [leaf_of $inst]
    dict lappend groups $leaf $inst
    dict incr sums $leaf $position
    incr position
  }
  set keyed {}
  dict for {leaf group} $groups {
    set mean [expr {double([dict get $sums $leaf]) / [llength $group]}]
    if {$leaf eq [leaf_of $last]} {
      set mean 1e12
    } elseif {$leaf eq [leaf_of $first]} {
      set mean -1
    }
    lappend keyed [list $mean $leaf]
  }
  set ordered [list $first]
  foreach item [lsort -real -index 0 $keyed] {
    lappend ordered {*}[dict get $groups [lindex $item 1]]
  }
  lappend ordered $last
  return $ordered
}

# ----------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------

# A buffer or inverter whose output now drives nothing is removed, and
# so on back towards the flop.
proc prune {name} {
  set net [$::block findNet $name]
  while {$net ne "NULL" && $net ne "" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads} return
    set driver [driver_of $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set record [open $build_dir/scan_chains.txt w]
set before 0
set after 0
set length_before 0.0
set length_after  0.0
set pruned [llength [$block getInsts]]
set index 0
foreach members $chains {
  set clock [expr {$index < $scan_chains ? "clk" : "pclk"}]
  set ordered [leaf_order $members]
  incr before [crossings $members]
  incr after  [crossings $ordered]
  set length_before [expr {$length_before + [hop_length $members]}]
  set length_after  [expr {$length_after + [hop_length $ordered]}]

  # A hop that the new order keeps, with its repair buffers, and the two
  # ends are left as they are.
  set stitched {}
  foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
    dict set stitched $next $previous
  }
  set old_nets {}
  foreach previous [lrange $ordered 0 end-1] inst [lrange $ordered 1 end] {
    if {[dict get $stitched $inst] eq $previous} continue
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
  }
  foreach name [lsort -unique $old_nets] { prune $name }

  puts $record [format "%2d %-4s %5d %-40s %s" $index $clock [llength $ordered] \
    [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  incr index
}
close $record
puts [exec cat $build_dir/scan_chains.txt]
puts "scan hops across clock leaves: $before stitched, $after re-ordered"
puts [format "scan hop length: %.0f um stitched, %.0f um re-ordered" $length_before $length_after]
puts "scan buffers removed: [expr {$pruned - [llength [$block getInsts]]}]"

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The constraints are read again once the tree is propagated, as in the
# repair behind it.
set_routing_layers -signal $min_layer-$max_layer
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
read_sdc $sdc_file
check_placement -verbose
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/10_scan_order.odb
write_def $build_dir/10_scan_order.def
