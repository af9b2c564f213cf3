# ----------------------------------------------------------------------
# pins.tcl
# Port pins on the notch edges and the outer edges
# ----------------------------------------------------------------------

set previous_stage 1_floorplan
source flow/open.tcl

set die      [$block getDieArea]
set width    [expr {[$die xMax] / double($dbu)}]
set height   [expr {[$die yMax] / double($dbu)}]
set notch_x  [expr {$width / 2}]
set notch_y  $width

# A track of a layer near a point along an edge, in um. The router takes
# these layers on their tracks alone (RIGHTWAYONGRIDONLY), so every pin
# is centred on one.
proc on_track {layer value vertical} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [expr {$vertical ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
  set index [expr {round(($value * $::dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($::dbu)}]
}

# A pin is a short stub of its layer's width that touches the edge at
# (x, y) and reaches inwards, towards (dx, dy).
set pin_depth 0.2
proc edge_pin {port layer x y dx dy} {
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
  if {$dx != 0} {
    set size [list $::pin_depth $width]
    set y [on_track $layer $y 1]
  } else {
    set size [list $width $::pin_depth]
    set x [on_track $layer $x 0]
  }
  set center [list [expr {$x + $dx * $::pin_depth / 2}] [expr {$y + $dy * $::pin_depth / 2}]]
  place_pin -pin_name $port -layer $layer -location $center -pin_size $size
}

# Pins a list of ports evenly from one point to another along an edge.
proc spread_pins {ports layer from to dx dy} {
  lassign $from x0 y0
  lassign $to   x1 y1
  set count [llength $ports]
  set index 0
  foreach port $ports {
    set share [expr {($index + 0.5) / $count}]
    edge_pin $port $layer [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $dx $dy
    incr index
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# ----------------------------------------------------------------------
# Input stream, notch edges
# ----------------------------------------------------------------------

# Column c of the sample array holds banks 4c to 4c+3, and the 128 bits
# that feed them lie over it, in order of bank.
set stream_from [expr {$notch_x + $core_margin}]
set stream_to   [expr {$width - $core_margin}]
set column_span [expr {($stream_to - $stream_from) / 4}]
for {set column 0} {$column < 4} {incr column} {
  set x0 [expr {$stream_from + $column * $column_span}]
  spread_pins [bus in_data [expr {128 * $column}] [expr {128 * $column + 127}]] $stream_pin_layer \
    [list $x0 $notch_y] [list [expr {$x0 + $column_span}] $notch_y] 0 -1
}

# Handshake, clock and reset at the notch corner, on the vertical edge.
set index 0
foreach port {in_valid in_last in_ready clk rst_n} {
  edge_pin $port $corner_pin_layer $notch_x [expr {$notch_y + 1.0 + $index * $corner_pin_pitch}] -1 0
  incr index
}

# ----------------------------------------------------------------------
# Image stream, west edge beside the image block
# ----------------------------------------------------------------------

set image_ports [concat img_valid img_last img_ready [bus img_data 0 127]]
spread_pins $image_ports $image_pin_layer \
  [list 0 [expr {$height - $core_margin}]] [list 0 [expr {$height - $width + $core_margin}]] 1 0

# ----------------------------------------------------------------------
# APB, resets and scan, south edge
# ----------------------------------------------------------------------

set apb_ports [concat pclk presetn psel penable pwrite [bus paddr 0 11] [bus pwdata 0 31] \
  [bus prdata 0 31] pready pslverr irq]
spread_pins $apb_ports $south_pin_layer [list $core_margin 0] [list $notch_x 0] 0 1

set scan_ports scan_en
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $scan_ports $south_pin_layer [list $notch_x 0] [list [expr {$width - $core_margin}] 0] 0 1

# ----------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $build_dir/2_pins.odb
write_def $build_dir/2_pins.def
