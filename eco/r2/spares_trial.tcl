# ----------------------------------------------------------------------
# spares_trial.tcl
# Spares added to a copy of the routed design
# ----------------------------------------------------------------------

source flow/settings.tcl
set clock_tree_built 1
set previous_stage   17_final
source flow/open.tcl

# ----------------------------------------------------------------------
# Fillers out, spares in
# ----------------------------------------------------------------------

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "trial: $fillers fillers removed"

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# The router takes the tie nets alone, as the revision will route its
# own nets.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
global_route -start_incremental

set start [clock milliseconds]
source eco/r2/spares.tcl
puts [format "trial: spares took %.1f s, %d tie nets" [expr {([clock milliseconds] - $start) / 1000.0}] \
  [llength $::spare_tie_nets]]

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

# SPARE_FAULT=wire puts the first spare inverter over the first signal
# wire on M2; SPARE_FAULT=open frees one input of the first spare NAND2.
set fault [expr {[info exists ::env(SPARE_FAULT)] ? $::env(SPARE_FAULT) : ""}]
set first_name [lindex [split [lindex $::spare_tie_nets 0] _] 2]
if {$fault eq "wire"} {
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set found 0
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} { set found 1; break }
    }
    if {$found} break
  }
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y <= [$shape yMin] && [$shape yMax] <= $row_y + 270 && $row_x <= [$shape xMin]} break
  }
  set inst [$block findInst spare_${first_name}_inv_0]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_x + ([$shape xMin] - $row_x) / 54 * 54}] $row_y
  puts "trial: fault planted, [$inst getName] over [$net getName] on M2"
} elseif {$fault eq "open"} {
  set iterm [[$block findInst spare_${first_name}_nand2_0] findITerm B]
  $iterm disconnect
  puts "trial: fault planted, [[$iterm getInst] getName]/B left open"
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Every spare input on its cluster's tie net, every output but a tie
# cell's open, no signal wire on M1, V1 or M2 over a spare, and every
# other cell where it was.
set faults {}
set spare_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    if {$before($name) ne [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
      lappend faults "$name moved"
    }
    continue
  }
  set cluster [lindex [split $name _] 1]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net   [$iterm getNet]
    set pin   $name/[$mterm getName]
    switch -- [$mterm getSigType],[$mterm getIoType] {
      POWER,INOUT - GROUND,INOUT {
        if {$net eq "NULL"} { lappend faults "$pin has no supply" }
      }
      SIGNAL,INPUT - CLOCK,INPUT {
        if {$net eq "NULL" || ![string match spare_tie_${cluster}_* [$net getName]]} { lappend faults "$pin not tied" }
      }
      default {
        set tie [string match {*_tie[hl][io]_*} $name]
        if {$tie && ($net eq "NULL" || [$net getName] ni $::spare_tie_nets)} { lappend faults "$pin drives no tie net" }
        if {!$tie && $net ne "NULL"} { lappend faults "$pin is connected" }
      }
    }
  }
  set box [$inst getBBox]
  for {set bin_x [expr {[$box xMin] / 5000}]} {$bin_x <= [$box xMax] / 5000} {incr bin_x} {
    for {set bin_y [expr {[$box yMin] / 5000}]} {$bin_y <= [$box yMax] / 5000} {incr bin_y} {
      dict lappend spare_boxes $bin_x,$bin_y $inst
    }
  }
}

set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
    } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
      continue
    }
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
    set near {}
    for {set bin_x [expr {$x0 / 5000}]} {$bin_x <= $x1 / 5000} {incr bin_x} {
      for {set bin_y [expr {$y0 / 5000}]} {$bin_y <= $y1 / 5000} {incr bin_y} {
        if {[dict exists $spare_boxes $bin_x,$bin_y]} { lappend near {*}[dict get $spare_boxes $bin_x,$bin_y] }
      }
    }
    foreach inst [lsort -unique $near] {
      set box [$inst getBBox]
      if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
        lappend faults "[$inst getName] under the wiring of [$net getName]"
      }
    }
  }
}
set faults [lsort -unique $faults]

foreach fault [lrange $faults 0 9] { puts "trial: FAIL $fault" }
if {[llength $faults]} { error "[llength $faults] spare faults" }
puts "trial: spares tied, unwired and no other cell moved"

# ----------------------------------------------------------------------
# Tie nets routed, fill back
# ----------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc [file rootname $::env(SPARE_DEF)]_drc.rpt -or_seed $route_seed \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer
set router_faults [detailed_route_num_drvs]
set unrouted [llength [lmap name $::spare_tie_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} { set name } else continue
}]]
filler_placement $fill_masters
global_connect
check_placement -verbose
require_supplies
set wiring_faults [count_wiring_faults]
puts "trial: $router_faults router violations, $wiring_faults wiring faults, $unrouted tie nets unrouted"
if {$router_faults + $wiring_faults + $unrouted > 0} {
  error "the tie nets did not route cleanly"
}

write_def $::env(SPARE_DEF)
