# ----------------------------------------------------------------------
# pdn.tcl
# Rails, straps over core and macros, top straps
# ----------------------------------------------------------------------

set previous_stage 4_tapcells
source flow/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M6 -width $feed_width -spacing 0.096 -pitch $feed_pitch -offset $feed_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.256 -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock vias between M6 and M7 break the V6 cut spacing of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The macros' supply pins run on M4. Each macro gets its own M5 straps,
# joined to the pins below and the core's M6 above.
define_pdn_grid -name macros -macro -cells [lsearch -all -inline -not $macro_masters $dense_sram] \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $sram_width -spacing 0.072 -pitch $sram_pitch -offset $sram_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

define_pdn_grid -name dense_macros -macro -cells $dense_sram \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid dense_macros -layer M5 -width $sram_width -spacing 0.072 -pitch $dense_pitch -offset $sram_offset
add_pdn_connect -grid dense_macros -layers {M4 M5}
add_pdn_connect -grid dense_macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------

# pdngen keeps a strap whole when it only grazes the wiring blockage, so
# every supply shape and pin is cut back to the L. A strap keeps its part
# outside the notch, and vias inside it go.
set die     [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [$die xMax]

# The part of a wire outside the notch, or nothing.
proc clip_to_l {x0 y0 x1 y1} {
  if {$x1 <= $::notch_x || $y1 <= $::notch_y} { return [list $x0 $y0 $x1 $y1] }
  if {$y1 - $y0 > $x1 - $x0} {
    if {$y0 < $::notch_y} { return [list $x0 $y0 $x1 $::notch_y] }
  } elseif {$x0 < $::notch_x} {
    return [list $x0 $y0 $::notch_x $y1]
  }
  return {}
}

foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set clipped [clip_to_l {*}$box]
      if {$clipped eq $box} continue
      set layer [$sbox getTechLayer]
      set shape [$sbox getWireShapeType]
      set via   [$sbox isVia]
      odb::dbSBox_destroy $sbox
      if {!$via && $clipped ne ""} {
        odb::dbSBox_create $swire $layer {*}$clipped $shape
      }
    }
  }

  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    set shapes [lmap box [$bpin getBoxes] {
      list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }]
    if {[lsearch -exact [lmap shape $shapes { expr {[clip_to_l {*}[lindex $shape 1]] eq [lindex $shape 1]} }] 0] < 0} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      set clipped [clip_to_l {*}[lindex $shape 1]]
      if {$clipped ne ""} { odb::dbBox_create $bpin [lindex $shape 0] {*}$clipped }
    }
    $bpin setPlacementStatus $status
  }
}

require_supplies 1

write_db $build_dir/5_pdn.odb
write_def $build_dir/5_pdn.def
