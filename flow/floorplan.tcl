# ----------------------------------------------------------------------
# floorplan.tcl
# L-shaped outline, notch blockages and rows
# ----------------------------------------------------------------------

set previous_stage ""
source flow/open.tcl

proc um {value} { return [expr {round($value * $::dbu)}] }

# ----------------------------------------------------------------------
# Area after scan
# ----------------------------------------------------------------------

set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Each flop becomes the scan flop of its drive and Vt.
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set cell_area [expr {$cell_area + ([$scan getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
}

# ----------------------------------------------------------------------
# Box
# ----------------------------------------------------------------------

# The L is three quarters of a W x 2W box.
set width_by_area [expr {sqrt(($cell_area + $macro_area) / $utilization / 1.5)}]

# The image block must fit in the north arm and the sample array in the
# south-east arm, both under the notch.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}
lassign [master_size fakeram7_256x256] image_w image_h
lassign [master_size fakeram7_256x32]  bank_w  bank_h
set image_block_w [expr {2 * $image_w + $image_channel + $macro_halo}]
set image_block_h [expr {2 * $image_h + $image_gap + $macro_halo}]
set sample_block_h [expr {4 * $bank_h + 3 * $bank_gap + $macro_halo}]
set width_by_macros [expr {max(2 * ($image_block_w + $core_margin), $image_block_h + $core_margin, $sample_block_h + $core_margin)}]

if {$box_width ne ""} {
  set width $box_width
} else {
  set width [expr {$box_step * ceil(max($width_by_area, $width_by_macros) / $box_step)}]
}
set height [expr {2 * $width}]
set notch_x [expr {$width / 2}]
set notch_y $width
set l_area  [expr {1.5 * $width * $width}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------

# Rows above the notch's horizontal edge stop at its vertical edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [um $notch_y] || [$box xMax] <= [um $notch_x]} continue
  set site [$row getSite]
  set sites [expr {([um $notch_x] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

set notch [list [um $notch_x] [um $notch_y] [um $width] [um $height]]
odb::dbBlockage_create $block {*}$notch

# The wiring blockage stands back from the inner edges, so that the pins
# on them keep their spacing to it.
set wiring_notch [list [um [expr {$notch_x + $notch_inset}]] [um [expr {$notch_y + $notch_inset}]] [um $width] [um $height]]
foreach layer $notch_layers {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$wiring_notch
}

# The input stream's pins line the inner edges, and supply vias next to
# them would lose their spacing, so cells stay out of a band along both.
odb::dbBlockage_create $block [um $notch_x] [um [expr {$notch_y - $pin_keepout}]] [um $width] [um $notch_y]
odb::dbBlockage_create $block [um [expr {$notch_x - $pin_keepout}]] [um $notch_y] [um $notch_x] [um $height]

# ----------------------------------------------------------------------
# Outline record
# ----------------------------------------------------------------------

set outline [open $build_dir/outline.txt w]
foreach {name value} [list \
    box_width_um      $width \
    box_height_um     $height \
    die_area_um2      [expr {$width * $height}] \
    l_area_um2        $l_area \
    cell_area_um2     $cell_area \
    macro_area_um2    $macro_area \
    scan_flops        $flop_count \
    width_by_area_um  $width_by_area \
    width_by_macro_um $width_by_macros \
    utilization_pct   [expr {100 * ($cell_area + $macro_area) / $l_area}]] {
  puts $outline [format "%-18s %.3f" $name $value]
}
close $outline
puts [exec cat $build_dir/outline.txt]

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
