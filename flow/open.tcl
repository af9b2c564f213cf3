# ----------------------------------------------------------------------
# open.tcl
# Loads libraries, the previous stage and constraints
# ----------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

# Options and checks that only the layout tool has.
source [expr {[info exists ::env(LAYOUT_HOOKS)] ? $::env(LAYOUT_HOOKS) : "tools/layout_hooks.tcl"}]

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

if {$previous_stage eq ""} {
  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
} else {
  read_db $build_dir/$previous_stage.odb
}

# A stage that repairs hold names its corners before it sources this
# file. The slow corner comes first, since its library sets the units.
if {![info exists stage_corners]} { set stage_corners slow }
if {[llength $stage_corners] > 1} { define_corners {*}$stage_corners }
foreach corner $stage_corners {
  set corner_option [expr {[llength $stage_corners] > 1 ? [list -corner $corner] : {}}]
  foreach file [liberty_files $corner] {
    read_liberty {*}$corner_option $file
  }
}

if {$previous_stage eq ""} {
  read_verilog $netlist
  link_design $design
}

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

# Every name in the constraints must match, so a warning of the timer
# while they are read stops the stage. The fast RVT XOR and XNOR cells
# have a non-unate arc that the slow ones lack, and the timer notes it
# when it links the corners, which is no fault of the constraints.
with_output_to_variable sdc_log { read_sdc $sdc_file }
puts $sdc_log
set sdc_faults [lsearch -all -inline -not [split $sdc_log \n] {*SIMPLE_RVT_FF_nldm_*/X*OR2*}]
if {[regexp -nocase {warning|error} [join $sdc_faults \n]]} {
  error "the constraints did not read cleanly"
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A product may pad the masters with the most pins (pin_dense_masters)
# by pin_dense_padding sites on each side, in every placement and
# legalization, so that their pins spread over more tracks.
if {[info exists pin_dense_masters]} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $pin_dense_masters {
        if {[string match $pattern [$master getName]]} { lappend padded [$master getName]; break }
      }
    }
  }
  set_placement_padding -masters $padded -left $pin_dense_padding -right $pin_dense_padding
}

# ----------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------

# Inputs that drive nothing (paddr[1:0] and most of pwdata) count as
# unconstrained endpoints once port delays follow the tree, so they are
# passed over here.
proc require_constrained {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
  set faults {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints} $name]} continue
    # Spare flops keep their clock tied until a change takes one. Their
    # list's heading counts only where it names another pin too.
    if {[string match spare_* $name]} continue
    if {[regexp {^Warning: There (are|is) \d+ unclocked register/latch pins?\.$} $name]} continue
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} continue
    lappend faults $line
  }
  if {[llength $faults]} {
    puts $report
    error "the timing setup is not clean"
  }
}

# Before legal placement only the grid itself can be traced.
proc require_supplies {{grid_only 0}} {
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$grid_only ? "-floorplanning" : ""}]
    with_output_to_variable report { set connected [check_power_grid -net $net {*}$options] }
    if {!$connected || [regexp {PSM-0038|PSM-0039|PSM-9098} $report]} {
      puts $report
      error "the grid of $net is not connected"
    }
  }
}

# One line each for setup and hold at every corner loaded, in ps.
proc report_stage_timing {label} {
  foreach corner $::stage_corners {
    foreach {side name} {max setup min hold} {
      set scene [expr {[llength $::stage_corners] > 1 ? [list -scenes $corner] : {}}]
      set paths [find_timing_paths -path_delay $side {*}$scene -group_path_count 1 -sort_by_slack]
      set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 0.0}]
      puts [format "timing %-10s %-8s %-6s worst %8.1f ps" $label $corner $name $worst]
    }
  }
  report_tns -digits 1
  report_tns -min -digits 1
}
