# ----------------------------------------------------------------------
# check_notch_placement.tcl
# Abstract read back alone, with a cell in the notch
# ----------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4
set block_lef $::env(NOTCH_LEF)
set chip_dir  $::env(NOTCH_DIR)

# The kit's technology LEF leaves OVERLAP undefined, and the reader then
# drops the L. The layer is added to the technology in memory, as the
# chip adds it in a run-time copy of that LEF.
read_lef $tech_lef
odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $block_lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$block_lef holds no $design"
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
set kept   {}
foreach box [$master getObstructions] {
  dict incr kept [[$box getTechLayer] getName]
}
puts [format "read-back: %g x %g um, %d pins, obstructions %s" [expr {$width / double($dbu)}] \
        [expr {$height / double($dbu)}] [llength [$master getMTerms]] $kept]

# ----------------------------------------------------------------------
# Chip of the block and two inverters
# ----------------------------------------------------------------------

set netlist_file $chip_dir/notch_chip.v
set channel [open $netlist_file w]
puts $channel "module notch_chip ();"
puts $channel "  $design u_block ();"
puts $channel "  INVx1_ASAP7_75t_R u_notch ();"
puts $channel "  INVx1_ASAP7_75t_R u_beside ();"
puts $channel "endmodule"
close $channel
read_verilog $netlist_file
link_design notch_chip

# The die reaches 10.8 um past the block to the east and north, so that
# the second inverter can wait beside the block.
set die [list 0 0 [expr {$width / double($dbu) + 10.8}] [expr {$height / double($dbu) + 10.8}]]
initialize_floorplan -die_area $die -core_area $die -site $site_name
set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]

set macro [$block findInst u_block]
$macro setOrigin 0 0
$macro setPlacementStatus FIRM

# A cell goes on the site grid at a share of the block's width and height.
proc place {name x_share y_share} {
  set x [expr {int($x_share * $::width / [$::site getWidth]) * [$::site getWidth]}]
  set y [expr {int($y_share * $::height / [$::site getHeight]) * [$::site getHeight]}]
  set inst [$::block findInst $name]
  $inst setOrigin $x $y
  $inst setPlacementStatus PLACED
  return [format "%s at %.3f %.3f um" $name [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# The placement check's report, and the cells that it finds overlapping
# the block.
proc placement_report {} {
  with_output_to_variable report { catch { check_placement -verbose } }
  return [string trim $report]
}

proc overlapping {report} {
  set names {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+) \(\S+\) overlaps (\S+) } $line -> first second] && "u_block" in [list $first $second]} {
      lappend names {*}[lsearch -all -inline -not [list $first $second] u_block]
    }
  }
  return [lsort -unique $names]
}

proc corners {} {
  lmap name {u_notch u_beside} { set box [[$::block findInst $name] getBBox]; list [$box xMin] [$box yMin] }
}

# ----------------------------------------------------------------------
# Placement in the notch
# ----------------------------------------------------------------------

set faults {}
if {![dict exists $kept OVERLAP]} {
  lappend faults "the abstract has no OVERLAP shape"
}

# One cell goes in the notch. With a second one there the placement
# check's padding test flags the block, though no cell overlaps it.
puts "notch: [place u_notch 0.75 0.75], beside: [place u_beside 1.01 0.25]"
set report [placement_report]
if {$report ne ""} {
  lappend faults "the placement check is not clean with a cell in the notch: [join [split $report \n] {; }]"
} else {
  puts "pass  the placement check is clean with a cell in the notch"
}

set before [corners]
detailed_placement
if {[corners] ne $before} {
  lappend faults "the legalizer moved cells: [corners], placed at $before"
} else {
  puts "pass  the legalizer leaves the cell in the notch"
}

# The same check must find a cell in the L, or a clean result above
# would mean nothing.
puts "L: [place u_beside 0.25 0.25]"
if {"u_beside" ni [overlapping [placement_report]]} {
  lappend faults "no overlap found with a cell in the L"
} else {
  puts "pass  a cell in the L overlaps the block"
}

foreach fault $faults {
  puts "FAIL  $fault"
}
if {[llength $faults]} {
  error "notch placement check failed"
}
puts "notch placement check: pass"
