# ----------------------------------------------------------------------
# abstract.tcl
# LEF abstract with the notch closed, and the pin order
# ----------------------------------------------------------------------

source flow/settings.tcl
set previous_stage 17_final
source flow/open.tcl

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# Every layer that the block uses is closed over the whole box, and the
# notch is closed on every layer of the kit, so that the abstract keeps
# the L.
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.tmp

set die     [$block getDieArea]
set width   [expr {[$die xMax] / double($dbu)}]
set height  [expr {[$die yMax] / double($dbu)}]
set notch_x [expr {$width / 2}]
set notch_y $width
set notch   [format "     RECT  %.3f %.3f %.3f %.3f ;" $notch_x $notch_y $width $height]

set obstruction {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend obstruction "    LAYER [$layer getName] ;" $notch
}

set file [open $view_dir/$design.lef.tmp]
set text [read $file]
close $file
set end "  END\nEND $design"
set at [string last $end $text]
if {$at < 0} {
  error "the abstract has no obstruction block to extend"
}
set text [string replace $text $at $at "[join $obstruction \n]\n "]
set file [open $view_dir/$design.lef w]
puts -nonewline $file $text
close $file
file delete $view_dir/$design.lef.tmp

# ----------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------

# Each port with the edge that its pin touches, its layer and the centre
# of the pin in um.
set die_w [$die xMax]
set die_h [$die yMax]
set cut_x [expr {$die_w / 2}]
set cut_y $die_w
proc edge_of {box} {
  global die_w die_h cut_x cut_y
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 == 0} { return west }
  if {$y0 == 0} { return south }
  if {$x1 == $die_w} { return east }
  if {$y1 == $die_h} { return north }
  if {$x1 == $cut_x && $y0 >= $cut_y} { return notch_vertical }
  if {$y1 == $cut_y && $x0 >= $cut_x} { return notch_horizontal }
  return inside
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend rows [list [$bterm getName] [edge_of $box] [[$box getTechLayer] getName] $x $y]
    }
  }
}

set file [open $view_dir/$design.pins.txt w]
puts $file [format "%-16s %-16s %-5s %10s %10s" port edge layer x_um y_um]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $file [format "%-16s %-16s %-5s %10.3f %10.3f" {*}$row]
}
close $file

set inside [llength [lsearch -all -index 1 $rows inside]]
if {$inside > 0} {
  error "$inside pins touch no edge"
}
