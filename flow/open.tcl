# ----------------------------------------------------------------------
# open.tcl
# Loads libraries, the previous stage and constraints
# ----------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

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

foreach flavor {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${flavor}_SS_nldm_2*.lib.gz]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

if {$previous_stage eq ""} {
  read_verilog $netlist
  link_design $design
}

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

# Every name in the constraints must match, so a warning of the timer
# while they are read stops the stage.
with_output_to_variable sdc_log { read_sdc $sdc_file }
puts $sdc_log
if {[regexp -nocase {warning|error} $sdc_log]} {
  error "the constraints did not read cleanly"
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------

proc require_constrained {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
  if {[string trim $report] ne ""} {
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
