# ----------------------------------------------------------------------
# signoff_session.tcl
# A timer session on the layout, libraries and constraints of one mode
# and corner of a sign-off run
# ----------------------------------------------------------------------
# The caller sets run_dir, mode and corner, and sources flow/settings.tcl
# first. worst_agreement then compares the session's worst slacks with
# sign-off's.

set session_dir $run_dir/timing/$mode/$corner

# ----------------------------------------------------------------------
# Sign-off's session
# ----------------------------------------------------------------------

# Only the settings at the top of sign-off's timer script are taken, in
# a safe interpreter, so that this session reads exactly its libraries,
# extraction, constraints and mode variables and runs none of its checks.
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set handle [open $session_dir/sta.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(libs|spef|sdc|vars|root|helper) } $line]} { $reader eval $line }
}
close $handle
foreach name {libs spef sdc vars root helper} {
  if {[catch { set signoff_$name [$reader eval [list set ::so::$name]] }]} {
    error "$session_dir/sta.tcl sets no ::so::$name"
  }
}
interp delete $reader

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The inputs of a gate that carry one signal are timed arc by arc, as
# sign-off's timer does.
source [expr {[info exists ::env(LAYOUT_HOOKS)] ? $::env(LAYOUT_HOOKS) : "tools/layout_hooks.tcl"}]
time_inputs_apart

suppress_message STA 1212
read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach file $signoff_libs {
  read_liberty $file
}
read_def $run_dir/layout/final.def
read_spef $signoff_spef

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::clock_tree_built 1

# The port budgets count from the register whose clock arrival lies
# nearest the mean, as sign-off's arrival procedures choose it while the
# constraints are read. In the layout tool's timer those procedures take
# their other branch, which also counts the SRAM clock pins, and pick a
# register as near the mean whose arrivals lie up to 3 ps from those of
# sign-off's choice. So once the constraints have sourced them, each
# clock takes the register that sign-off recorded instead.
set signoff_reference {}
set handle [open $session_dir/sta.tsv]
while {[gets $handle line] >= 0} {
  if {[regexp {^nearest\t([^,]+),(.+)$} $line -> clock pin]} { dict set signoff_reference $clock $pin }
}
close $handle

proc signoff_arrival {clock} {
  set name [get_name [get_clocks $clock]]
  if {![dict exists $::signoff_reference $name]} {
    error "$::session_dir/sta.tsv names no reference register for $name"
  }
  set pin [get_pins -quiet [dict get $::signoff_reference $name]]
  if {$pin eq ""} { error "no pin [dict get $::signoff_reference $name] for the $name reference" }
  return [list -clock $name -reference_pin $pin]
}

proc take_signoff_arrival {command code result operation} {
  if {[file normalize [lindex $command end]] eq [file normalize $::signoff_helper]} {
    proc ::at_mean_arrival {clock} { signoff_arrival $clock }
  }
}

dict for {name value} $signoff_vars {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $signoff_root
trace add execution source leave take_signoff_arrival
foreach file $signoff_sdc {
  source $file
}
trace remove execution source leave take_signoff_arrival
cd $here
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port delays ask for clock arrivals while the SDC is read, so the
# parasitics are read again to reach the loads set after them.
read_spef $signoff_spef

# The SDC is in ps. Reports and properties from here on are in ns.
set_cmd_units -time ns -capacitance fF -resistance kohm

# ----------------------------------------------------------------------
# Agreement with sign-off
# ----------------------------------------------------------------------

# The session stands for sign-off's only where it meets its worst
# slacks. 1 ps covers the delay calculators' rounding (0.3 ps seen).
# Each side's pair is written to out as a session line. Only the sides
# named are held to the tolerance.
proc worst_agreement {out {sides {max min}}} {
  set tolerance_ps 1.0
  set signoff_worst {}
  set handle [open $::session_dir/sta.tsv]
  while {[gets $handle line] >= 0} {
    if {[regexp {^worst\t(max|min)\t(-?[0-9.]+)$} $line -> side value]} {
      dict set signoff_worst $side [expr {$value * 1000.0}]
    }
  }
  close $handle
  foreach side {max min} {
    if {![dict exists $signoff_worst $side]} {
      error "$::session_dir/sta.tsv has no worst $side slack"
    }
    set own [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set theirs [dict get $signoff_worst $side]
    puts $out [format "session\t%s\t%s\t%s\t%.3f\t%.3f" $::mode $::corner $side $own $theirs]
    if {$side in $sides && abs($own - $theirs) > $tolerance_ps} {
      close $out
      error [format "worst %s slack %.3f ps differs from sign-off's %.3f ps" $side $own $theirs]
    }
  }
}
