# ----------------------------------------------------------------------
# macros.tcl
# Image, sample and grid macros placed by master
# ----------------------------------------------------------------------

set previous_stage 2_pins
source flow/open.tcl

set die     [$block getDieArea]
set width   [expr {[$die xMax] / double($dbu)}]
set height  [expr {[$die yMax] / double($dbu)}]
set notch_x [expr {$width / 2}]
set notch_y $width
set site_w  0.054

# Macro origins sit on a multiple of both the row height and the M4 track
# pitch (0.048 um), so that every macro pin on M4 lies on a track, which
# the router needs to reach it.
set macro_step 2.160

proc snap {value step} { return [expr {$step * round($value / $step)}] }
proc snap_up {value step} { return [expr {$step * ceil($value / $step - 1e-6)}] }
proc snap_down {value step} { return [expr {$step * floor($value / $step + 1e-6)}] }

# Instances of a master in the order of the numbers in their names, so
# that bank k of the source is the k-th.
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    set key [lmap number [regexp -all -inline {\d+} $name] { format %06d $number }]
    lappend found [list [join $key .] $name $inst]
  }
  return [lmap entry [lsort -index 0 $found] { lindex $entry 2 }]
}

proc size_of {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# ----------------------------------------------------------------------
# Image memory, north arm
# ----------------------------------------------------------------------

# Two columns face a central channel with their pins (R0 has its pins
# on the west side), flush with the west and north core edges.
lassign [size_of fakeram7_256x256] image_w image_h
set image [macros_of fakeram7_256x256]
set left_x  $core_margin
set right_x [snap_up [expr {$left_x + $image_w + $image_channel}] $site_w]
set top_y   [snap_down [expr {$height - $core_margin - $image_h}] $macro_step]
set low_y   [snap_down [expr {$top_y - $image_gap - $image_h}] $macro_step]
foreach inst $image x [list $left_x $right_x $left_x $right_x] y [list $top_y $top_y $low_y $low_y] \
    orient {MY R0 MY R0} {
  put $inst $x $y $orient
}

# ----------------------------------------------------------------------
# Sample memory, south-east arm
# ----------------------------------------------------------------------

# Column c holds banks 4c to 4c+3 from north to south. Columns face in
# pairs across two channels and stand back to back in the middle, flush
# with the east core edge and just under the notch.
lassign [size_of fakeram7_256x32] bank_w bank_h
set banks [macros_of fakeram7_256x32]
set column_x(3) [snap_down [expr {$width - $core_margin - $bank_w}] $site_w]
set column_x(2) [snap_down [expr {$column_x(3) - $channel - $bank_w}] $site_w]
set column_x(1) [expr {$column_x(2) - $bank_w}]
set column_x(0) [snap_down [expr {$column_x(1) - $channel - $bank_w}] $site_w]
set row_top     [snap_down [expr {$notch_y - $macro_halo - $bank_h}] $macro_step]
set index 0
foreach inst $banks {
  set column [expr {$index / 4}]
  set row    [expr {$index % 4}]
  set y [snap_down [expr {$row_top - $row * ($bank_h + $bank_gap)}] $macro_step]
  put $inst $column_x($column) $y [lindex {MY R0 MY R0} $column]
  incr index
}

# ----------------------------------------------------------------------
# Grid memory, elbow
# ----------------------------------------------------------------------

lassign [size_of fakeram7_128x64] grid_w grid_h
set grid [macros_of fakeram7_128x64]
set grid_right [snap_up [expr {$core_margin + $grid_w + $channel}] $site_w]
set grid_top   [snap_down [expr {$notch_y - $grid_top_gap - $grid_h}] $macro_step]
set grid_low   [snap_down [expr {$grid_top - $bank_gap - $grid_h}] $macro_step]
foreach inst $grid x [list $core_margin $grid_right $core_margin $grid_right] \
    y [list $grid_top $grid_top $grid_low $grid_low] orient {MY R0 MY R0} {
  put $inst $x $y $orient
}

# ----------------------------------------------------------------------
# Halos and narrow gaps
# ----------------------------------------------------------------------

# Rows between a macro and its neighbour, the core edge or the notch get
# no taps when the gap is under the least width, so such gaps are blocked.
set core [$block getCoreArea]
set obstacles [list [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
                    [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
                    [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
                    [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]] \
                    [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]]
set macros [concat $image $banks $grid]
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set least [expr {round(($min_row_gap - 0.1) * $dbu)}]
set blocked 0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach side {east west north south} {
    set gap $least
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      switch $side {
        east  { if {$oy1 <= $y0 || $oy0 >= $y1 || $ox0 < $x1} continue; set d [expr {$ox0 - $x1}] }
        west  { if {$oy1 <= $y0 || $oy0 >= $y1 || $ox1 > $x0} continue; set d [expr {$x0 - $ox1}] }
        north { if {$ox1 <= $x0 || $ox0 >= $x1 || $oy0 < $y1} continue; set d [expr {$oy0 - $y1}] }
        south { if {$ox1 <= $x0 || $ox0 >= $x1 || $oy1 > $y0} continue; set d [expr {$y0 - $oy1}] }
      }
      set gap [expr {min($gap, $d)}]
    }
    if {$gap <= 0 || $gap >= $least} continue
    switch $side {
      east  { odb::dbBlockage_create $block $x1 $y0 [expr {$x1 + $gap}] $y1 }
      west  { odb::dbBlockage_create $block [expr {$x0 - $gap}] $y0 $x0 $y1 }
      north { odb::dbBlockage_create $block $x0 $y1 $x1 [expr {$y1 + $gap}] }
      south { odb::dbBlockage_create $block $x0 [expr {$y0 - $gap}] $x1 $y0 }
    }
    incr blocked
  }
}
puts "narrow gaps blocked: $blocked"

foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-16s %4s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

write_db $build_dir/3_macros.odb
write_def $build_dir/3_macros.def
