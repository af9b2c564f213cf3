# ----------------------------------------------------------------------
# handoff_sdc.tcl
# Stand-alone constraints of one mode at one corner for chip integration
# ----------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4
set mode_sdc     $::env(HANDOFF_SDC)
set spef_file    $::env(HANDOFF_SPEF)
set def_file     $::env(HANDOFF_DEF)
set corner       $::env(HANDOFF_CORNER)
set copies       $::env(HANDOFF_LIBERTY)
set handoff_file $::env(HANDOFF_FILE)
set arrival_file /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Design at one corner, as sign-off times it
# ----------------------------------------------------------------------

# Sign-off times each corner in a session of its own and reads the
# parasitics before the constraints, whose port budgets then pick the
# register nearest the mean clock arrival at that corner. This session
# does the same, so the constraints name sign-off's own register. The
# clock gates' delay arcs in the kit's sequential Liberty hold a
# condition that, with the test enable held at 1, passes no rising
# edge; copies without it, in the folder given, stand in for them.
set process [dict get {slow SS typical TT fast FF} $corner]
read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach file [liberty_files $corner] {
  set copy [file join $copies [file tail $file]]
  if {[file exists $copy]} { set file $copy }
  read_liberty $file
}
read_def $def_file
read_spef $spef_file
set clock_tree_built 1

# ----------------------------------------------------------------------
# Recording
# ----------------------------------------------------------------------

namespace eval handoff {
  variable calls {}
  variable commands {
    create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
    set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance set_max_delay
    set_max_fanout set_max_time_borrow set_max_transition set_min_delay set_min_pulse_width
    set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
    set_propagated_clock set_resistance set_sense set_timing_derate set_units set_wire_load_mode
    set_wire_load_model
  }
  variable exceptions {
    set_case_analysis set_clock_groups set_clock_sense set_disable_timing set_false_path set_logic_dc
    set_logic_one set_logic_zero set_max_delay set_min_delay set_multicycle_path set_sense
  }
}

# Only calls made by the constraint files themselves are kept. Those of
# sign-off's arrival procedures (they propagate the clocks to measure
# them) come from inside procedures and are left out. The timer reads
# the calling command of each frame as a list, so the wrapper's own
# commands are written as plain lists.
foreach command $handoff::commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set caller [info frame -1]
    if {[dict get $caller type] eq "source" && [file normalize [dict get $caller file]] ne $::arrival_file} {
      lappend ::handoff::calls [list COMMAND $args [file normalize [dict get $caller file]] [dict get $caller line]]
    }
    set call [linsert $args 0 ::handoff::real_COMMAND]
    uplevel 1 $call
  }]
}

source $mode_sdc

# ----------------------------------------------------------------------
# Plain SDC words
# ----------------------------------------------------------------------

# A bus whose every bit is listed is written as NAME[*].
proc handoff::ports_pattern {ports} {
  set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
  set listed {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} { dict lappend listed $bus $name }
  }
  set words {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]
        && [llength [dict get $listed $bus]] == [llength [get_ports -quiet "$bus\[*\]"]]} {
      if {"$bus\[*\]" ni $words} { lappend words "$bus\[*\]" }
    } else {
      lappend words $name
    }
  }
  return "\[get_ports {[join $words]}\]"
}

proc handoff::word {value} {
  if {[llength $value] == 0 || ![sta::is_object [lindex $value 0]]} {
    return [expr {[regexp {^[-\w.]+$} $value] ? $value : "{$value}"}]
  }
  set type [sta::object_type [lindex $value 0]]
  switch -- $type {
    Port        { return [ports_pattern $value] }
    Pin         { set names [lmap pin $value { get_full_name $pin }]; set command get_pins }
    Clock       { set names [lmap clock $value { get_name $clock }]; set command get_clocks }
    LibertyCell { set names [lmap cell $value { string cat */ [get_name $cell] }]; set command get_lib_cells }
    default     { error "no plain SDC for an object of type $type" }
  }
  return "\[$command {[join [lsort -unique -dictionary $names]]}\]"
}

# ----------------------------------------------------------------------
# Source comments
# ----------------------------------------------------------------------

proc handoff::lines {file} {
  variable text
  if {![info exists text($file)]} {
    set channel [open $file]
    set text($file) [split [read $channel] \n]
    close $channel
  }
  return $text($file)
}

# The comments of the paragraph that holds a line, and the ruled section
# title above it.
proc handoff::context {file line} {
  set lines [lines $file]
  set first [expr {$line - 1}]
  while {$first > 0 && [string trim [lindex $lines $first-1]] ne ""} { incr first -1 }
  set comments {}
  for {set at $first} {$at < $line - 1} {incr at} {
    set text [string trim [lindex $lines $at]]
    if {[string match #* $text]} { lappend comments $text }
  }
  set rule {^#\s*-{20,}$}
  set section ""
  for {set at [expr {$first - 1}]} {$at >= 2} {incr at -1} {
    if {[regexp $rule [lindex $lines $at]] && [regexp $rule [lindex $lines $at-2]]} {
      set section [string trim [string range [lindex $lines $at-1] 1 end]]
      break
    }
  }
  return [list $first $comments $section]
}

# ----------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------

set mode_lines [handoff::lines [file normalize $mode_sdc]]
set ruled      "# [string repeat - 70]"
set sdc        [list \
  "# Generated by flow/handoff_sdc.tcl from $mode_sdc and the routed $product; do not edit" \
  $ruled \
  "# [file tail $mode_sdc]" \
  "# [string trim [string range [lindex $mode_lines 2] 1 end]], stand-alone, $process corner" \
  $ruled \
  "" \
  "# Units are those of the ASAP7 Liberty." \
  "set_units -time ps -capacitance fF"]

set section   ""
set paragraph ""
set last_clock [lindex [lsearch -all -index 0 $handoff::calls create_clock] end]
set referenced 0
set index      -1
foreach call $handoff::calls {
  lassign $call command arguments file line
  incr index
  lassign [handoff::context $file $line] first comments title
  if {$title ne $section} {
    lappend sdc "" $ruled "# $title" $ruled
    set section $title
  }
  if {[lsearch $arguments -reference_pin] >= 0 && !$referenced} {
    lappend sdc "" "# Budgets count from the mean clock arrival at the registers. Each" \
                   "# reference pin is that of the register whose midway arrival lies" \
                   "# nearest the mean at the $process corner, as at sign-off. Registers" \
                   "# of one midway arrival differ in their early and late arrivals, and" \
                   "# the register differs by corner, so each corner has its own file."
    set referenced 1
  }
  set place [list $file $first]
  if {$place ne $paragraph} {
    lappend sdc "" {*}$comments
    set paragraph $place
  } elseif {$command in $handoff::exceptions} {
    lappend sdc {*}$comments
  }
  if {$command in $handoff::exceptions && ![llength $comments]} {
    error "$command at [file tail $file]:$line has no comment"
  }
  set words {}
  foreach value $arguments {
    if {[lindex $words end] eq "-reference_pin"} {
      set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
      set name [get_full_name $value]
      if {[info exists reference($clock)] && $reference($clock) ne $name} {
        error "$clock budgets count from two registers, $reference($clock) and $name"
      }
      set reference($clock) $name
    }
    lappend words [handoff::word $value]
  }
  lappend sdc [join [concat $command $words]]

  if {$index == $last_clock} {
    lappend sdc "" "# The clock trees are built." \
                "set_propagated_clock [handoff::word [all_clocks]]"
  }
}

set channel [open $handoff_file w]
puts $channel [join $sdc \n]
close $channel
foreach clock [lsort [array names reference]] {
  puts "handoff: $clock reference $reference($clock) at $process"
}
puts "handoff: [llength $handoff::calls] commands from $mode_sdc"
