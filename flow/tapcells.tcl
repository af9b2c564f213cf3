# ----------------------------------------------------------------------
# tapcells.tcl
# Row cuts around macros and well taps
# ----------------------------------------------------------------------

set previous_stage 3_macros
source flow/open.tcl

# Rows under a blockage are cut too, so that no tap lands in a blocked gap.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} continue
    if {[$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} continue
    set site   [$row getSite]
    set step   [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set left  [expr {([$box xMin] - $x) / $step}]
    set right [expr {int(ceil(([$box xMax] - $x) / double($step)))}]
    set total [$row getSiteCount]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $left $step
    }
    if {$right < $total} {
      odb::dbRow_create $block ${name}_e $site [expr {$x + $right * $step}] $y $orient HORIZONTAL \
        [expr {$total - $right}] $step
    }
  }
}

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/4_tapcells.odb
write_def $build_dir/4_tapcells.def
