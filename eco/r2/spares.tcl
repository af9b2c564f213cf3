# ----------------------------------------------------------------------
# spares.tcl
# Spare cell clusters in free, unwired sites
# ----------------------------------------------------------------------

# Everything but ::spare_tie_nets stays in the namespace spares, since
# the file is sourced into a session that has names of its own.
namespace eval spares {}

# ----------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------

# Kind, master, count and the tie level of every input, which is the
# level of lower TT leakage for that kind. The kit has no MUX2 in any Vt,
# so no mux is placed. AO22 with the cluster's inverter makes one.
set spares::cells {
  sdff   SDFHx1_ASAP7_75t_R    1 hi
  xor2   XOR2xp5_ASAP7_75t_R   1 hi
  ao22   AO22x1_ASAP7_75t_R    1 hi
  aoi21  AOI21xp5_ASAP7_75t_R  1 hi
  oai21  OAI21xp5_ASAP7_75t_R  1 lo
  buf    BUFx2_ASAP7_75t_R     1 lo
  nand2  NAND2xp5_ASAP7_75t_R  2 lo
  nor2   NOR2xp33_ASAP7_75t_R  2 hi
  delay  HB1xp67_ASAP7_75t_R   1 lo
  inv    INVx1_ASAP7_75t_R     2 hi
  tiehi  TIEHIx1_ASAP7_75t_R   1 -
  tielo  TIELOx1_ASAP7_75t_R   1 -
}

# ----------------------------------------------------------------------
# Grid of cluster windows
# ----------------------------------------------------------------------

set spares::pitch_x_um     22.68   ;# 420 sites
set spares::pitch_y_um     30.24   ;# 112 rows
set spares::half_width_um  8.1     ;# window about each grid point
set spares::half_height_um 4.05    ;# 15 rows
set spares::edge_um        5.4     ;# kept from the die edge and the notch
set spares::wire_clearance_um 0.036 ;# past each M1, V1 and M2 shape, for end-of-line keep-outs
set spares::halo_um        [expr {[info exists ::macro_halo] ? $::macro_halo : 2.0}]

# ----------------------------------------------------------------------
# Geometry and site search
# ----------------------------------------------------------------------

proc spares::boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc spares::grown {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc spares::rect_box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc spares::merged {a b} {
  if {$a eq ""} { return $b }
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]
}

# Windows whose grid cell the box reaches
proc spares::windows_touching {box} {
  variable pitch_x
  variable pitch_y
  variable half_width
  variable half_height
  variable origin_x
  variable origin_y
  variable window_of
  lassign $box x0 y0 x1 y1
  set found {}
  set first_column [expr {int(ceil(double($x0 - $half_width - $origin_x) / $pitch_x))}]
  set last_column  [expr {int(floor(double($x1 + $half_width - $origin_x) / $pitch_x))}]
  set first_line   [expr {int(ceil(double($y0 - $half_height - $origin_y) / $pitch_y))}]
  set last_line    [expr {int(floor(double($y1 + $half_height - $origin_y) / $pitch_y))}]
  for {set line $first_line} {$line <= $last_line} {incr line} {
    for {set column $first_column} {$column <= $last_column} {incr column} {
      if {[info exists window_of($column,$line)]} { lappend found $window_of($column,$line) }
    }
  }
  return $found
}

# Every site of a window row under the box is taken.
proc spares::take_sites {box} {
  variable windows
  variable taken
  lassign $box x0 y0 x1 y1
  foreach name [windows_touching $box] {
    foreach row [dict get $windows $name rows] {
      lassign $row index row_x row_y step height orient first last
      if {$row_y >= $y1 || $row_y + $height <= $y0} continue
      set from [expr {max($first, ($x0 - $row_x) / $step)}]
      set to   [expr {min($last, int(ceil(double($x1 - $row_x) / $step)) - 1)}]
      for {set site $from} {$site <= $to} {incr site} { set taken($index,$site) 1 }
    }
  }
}

# Free runs of sites in one window row, as {first last} pairs.
proc spares::free_runs {row} {
  variable taken
  lassign $row index row_x row_y step height orient first last
  set runs {}
  set start -1
  for {set site $first} {$site <= $last + 1} {incr site} {
    set free [expr {$site <= $last && ![info exists taken($index,$site)]}]
    if {$free && $start < 0} { set start $site }
    if {!$free && $start >= 0} { lappend runs [list $start [expr {$site - 1}]]; set start -1 }
  }
  return $runs
}

# The cell is placed at the free run position nearest the grid point,
# counting both axes; ties go to the earlier row and site.
proc spares::nearest_slot {name width} {
  variable windows
  lassign [dict get $windows $name center] center_x center_y
  set best {}
  foreach row [dict get $windows $name rows] {
    lassign $row index row_x row_y step height orient first last
    set sites [expr {int(ceil(double($width) / $step))}]
    set target [expr {round(double($center_x - $row_x) / $step - $sites / 2.0)}]
    foreach run [free_runs $row] {
      lassign $run start end
      if {$end - $start + 1 < $sites} continue
      set site [expr {min(max($target, $start), $end - $sites + 1)}]
      set x [expr {$row_x + $site * $step}]
      set cost [expr {abs($x + $width / 2 - $center_x) + abs($row_y + $height / 2 - $center_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $site $sites]
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------

proc spares::add {} {
  variable cells
  variable pitch_x_um
  variable pitch_y_um
  variable half_width_um
  variable half_height_um
  variable edge_um
  variable wire_clearance_um
  variable halo_um
  variable pitch_x
  variable pitch_y
  variable half_width
  variable half_height
  variable origin_x
  variable origin_y
  variable window_of
  variable windows
  variable taken

  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]

  set pitch_x     [expr {round($pitch_x_um * $dbu)}]
  set pitch_y     [expr {round($pitch_y_um * $dbu)}]
  set half_width  [expr {round($half_width_um * $dbu)}]
  set half_height [expr {round($half_height_um * $dbu)}]
  set edge        [expr {round($edge_um * $dbu)}]
  set halo        [expr {round($halo_um * $dbu)}]

  set die      [$block getDieArea]
  set die_box  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set origin_x [expr {[$die xMin] + $pitch_x / 2}]
  set origin_y [expr {[$die yMin] + $pitch_y / 2}]
  set columns  [expr {([$die xMax] - [$die xMin]) / $pitch_x}]
  set lines    [expr {([$die yMax] - [$die yMin]) / $pitch_y}]

  # Grid points clear of the edge and the notch. A point on a macro still
  # gets a cluster where its window reaches free rows, such as a channel.
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macro_boxes [grown [rect_box [$inst getBBox]] $halo]
    }
  }
  set keepouts {}
  foreach obstruction [$block getObstructions] {
    set rect [$obstruction getBBox]
    if {[[$rect getTechLayer] getName] eq "M1"} { lappend keepouts [grown [rect_box $rect] $edge] }
  }

  set inner_die [grown $die_box [expr {-$edge}]]
  set windows {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$origin_x + $column * $pitch_x}]
      set y [expr {$origin_y + $line * $pitch_y}]
      lassign $inner_die dx0 dy0 dx1 dy1
      if {$x < $dx0 || $y < $dy0 || $x > $dx1 || $y > $dy1} continue
      set window [list [expr {max($x - $half_width, $dx0)}] [expr {max($y - $half_height, $dy0)}] \
                       [expr {min($x + $half_width, $dx1)}] [expr {min($y + $half_height, $dy1)}]]
      if {[llength [lmap box $keepouts { if {[boxes_overlap $window $box]} { set box } else continue }]]} continue
      set name [format "x%dy%d" $column $line]
      set window_of($column,$line) $name
      dict set windows $name [dict create center [list $x $y] box $window rows {}]
    }
  }

  # Window rows and their site ranges
  set row_index 0
  foreach row [$block getRows] {
    set site   [$row getSite]
    set step   [$row getSpacing]
    set height [$site getHeight]
    lassign [$row getOrigin] row_x row_y
    set row_box [list $row_x $row_y [expr {$row_x + [$row getSiteCount] * $step}] [expr {$row_y + $height}]]
    foreach name [windows_touching $row_box] {
      lassign [dict get $windows $name box] x0 y0 x1 y1
      if {$row_y < $y0 || $row_y + $height > $y1} continue
      set first [expr {max(0, int(ceil(double($x0 - $row_x) / $step)))}]
      set last  [expr {min([$row getSiteCount], ($x1 - $row_x) / $step) - 1}]
      if {$last < $first} continue
      set rows [dict get $windows $name rows]
      lappend rows [list $row_index $row_x $row_y $step $height [$row getOrient] $first $last]
      dict set windows $name rows $rows
    }
    incr row_index
  }

  # Sites taken by cells and blockages
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    take_sites [rect_box [$inst getBBox]]
  }
  foreach box $macro_boxes { take_sites $box }
  foreach blockage [$block getBlockages] { take_sites [rect_box [$blockage getBBox]] }
  foreach obstruction [$block getObstructions] {
    set rect [$obstruction getBBox]
    if {[[$rect getTechLayer] getName] in {M1 V1 M2}} { take_sites [rect_box $rect] }
  }

  # A via's box holds its enclosures on both layers, so every via with a
  # cut on V1 or V2 is counted, since V2 lands on M2.
  # A wire's end-of-line keep-out reaches past its shape, so each shape
  # is grown before the sites under it are taken.
  set wire_margin [expr {round($wire_clearance_um * [$block getDbUnitsPerMicron])}]
  set shape [odb::dbShape]
  set wire_shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {![llength [windows_touching [rect_box [$wire getBBox]]]]} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
      } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      take_sites [grown [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $wire_margin]
      incr wire_shapes
    }
  }

  # Clusters nearest their grid points
  set spare_clusters {}
  set spare_skipped  {}
  set ::spare_tie_nets {}
  foreach name [dict keys $windows] {
    set slots {}
    set complete 1
    foreach {kind master_name count tie} $cells {
      set master [$db findMaster $master_name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set slot [nearest_slot $name [$master getWidth]]
        if {$slot eq ""} { set complete 0; break }
        lassign $slot cost row site sites
        set index [lindex $row 0]
        for {set taken_site $site} {$taken_site < $site + $sites} {incr taken_site} {
          set taken($index,$taken_site) 1
        }
        lappend slots [list $kind $master $copy $tie $row $site]
      }
      if {!$complete} break
    }
    if {!$complete} {
      lappend spare_skipped $name
      continue
    }

    # Cells, tie nets and the inputs tied to them
    set tie_net(hi) [odb::dbNet_create $block spare_tie_${name}_hi]
    set tie_net(lo) [odb::dbNet_create $block spare_tie_${name}_lo]
    foreach level {hi lo} {
      $tie_net($level) setSigType SIGNAL
      lappend ::spare_tie_nets [$tie_net($level) getName]
    }
    set extent {}
    foreach slot $slots {
      lassign $slot kind master copy tie row site
      lassign $row index row_x row_y step height orient
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$copy]
      $inst setOrient $orient
      $inst setLocation [expr {$row_x + $site * $step}] $row_y
      $inst setPlacementStatus PLACED
      set extent [merged $extent [rect_box [$inst getBBox]]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$kind eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie_net(hi) }
        if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie_net(lo) }
        if {[$mterm getIoType] eq "INPUT"} { $iterm connect $tie_net($tie) }
      }
    }
    dict set windows $name extent $extent
    lappend spare_clusters $name
  }

  # Supplies and report
  add_global_connection -net VDD -inst_pattern {^spare_.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {^spare_.*} -pin_pattern {^VSS$} -ground
  global_connect

  set report_path [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "spares.txt"}]
  set report [open $report_path w]
  set total_cells 0
  set total_area  0.0
  foreach {kind master_name count tie} $cells {
    set master [$db findMaster $master_name]
    set placed [expr {$count * [llength $spare_clusters]}]
    set area   [expr {$placed * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend kind_lines [format "kind %-6s %-22s %5d cells %8.3f um2" $kind $master_name $placed $area]
    incr total_cells $placed
    set total_area [expr {$total_area + $area}]
  }
  puts $report [format "clusters %d of %d grid points, %d without room for one" \
    [llength $spare_clusters] [dict size $windows] [llength $spare_skipped]]
  puts $report [format "cells    %d" $total_cells]
  puts $report [format "area     %.3f um2" $total_area]
  puts $report [format "pitch    %.2f x %.2f um, window %.2f x %.2f um" $pitch_x_um $pitch_y_um \
    [expr {2 * $half_width_um}] [expr {2 * $half_height_um}]]
  puts $report [format "shapes   %d signal shapes on M1, V1, M2 in the windows" $wire_shapes]
  puts $report [join $kind_lines \n]
  foreach name $spare_clusters {
    lassign [dict get $windows $name center] center_x center_y
    lassign [dict get $windows $name extent] x0 y0 x1 y1
    puts $report [format "cluster %-6s grid (%8.3f, %8.3f) um  cells (%8.3f, %8.3f) to (%8.3f, %8.3f) um" $name \
      [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}] \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
  foreach name $spare_skipped {
    lassign [dict get $windows $name center] center_x center_y
    set point [list $center_x $center_y [expr {$center_x + 1}] [expr {$center_y + 1}]]
    set reason [expr {[llength [lmap box $macro_boxes { if {[boxes_overlap $point $box]} { set box } else continue }]] \
                      ? "on a macro" : "no room"}]
    puts $report [format "%-10s %-6s grid (%8.3f, %8.3f) um" $reason $name \
      [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]
  }
  close $report
  puts "spares: [llength $spare_clusters] clusters, $total_cells cells, [format %.3f $total_area] um2"
  array unset taken
}

spares::add
