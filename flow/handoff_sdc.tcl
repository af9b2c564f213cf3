# ----------------------------------------------------------------------
# handoff_sdc.tcl
# Stand-alone constraints of one mode for chip integration
# ----------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4
set mode_sdc     $::env(HANDOFF_SDC)
set spef_file    $::env(HANDOFF_SPEF)
set handoff_file $::env(HANDOFF_FILE)
set arrival_file /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Design at every corner
# ----------------------------------------------------------------------

# The parasitics are those that sign-off extracts, so that the reference
# registers are chosen on the arrivals that sign-off sees.
set corners {slow typical fast}
read_db $build_dir/17_final.odb
define_corners {*}$corners
foreach corner $corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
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
# them) come from inside procedures and are left out.
foreach command $handoff::commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set caller [info frame -1]
    if {[dict get $caller type] eq "source" && [file normalize [dict get $caller file]] ne $::arrival_file} {
      lappend ::handoff::calls [list COMMAND $args [file normalize [dict get $caller file]] [dict get $caller line]]
    }
    uplevel 1 [list ::handoff::real_COMMAND {*}$args]
  }]
}

source $mode_sdc

# ----------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------

# {pin {corner {early late}}} of the rising clock at each register on
# the tree. Macros and clock gates are no sinks.
proc handoff::sinks {clock} {
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    foreach corner $::corners {
      sta::redirect_string_begin
      report_arrival -scene $corner -digits 6 $pin
      set text [sta::redirect_string_end]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no $clock arrival at [get_full_name $pin] in the $corner corner"
      }
      dict set found [get_full_name $pin] $corner [list $early $late]
    }
  }
  if {![dict size $found]} { error "$clock reaches no register" }
  return $found
}

# Timing with one corner loaded takes, at each corner, the register whose
# midway arrival lies nearest the mean. One file serves every corner, so
# it names the register whose early and late arrivals lie nearest those
# of each corner's own choice, at the corner where they lie furthest.
proc handoff::reference {clock} {
  set sinks [sinks $clock]
  foreach corner $::corners {
    set sum 0.0
    dict for {pin corners} $sinks {
      set sum [expr {$sum + [tcl::mathop::+ {*}[dict get $corners $corner]] / 2}]
    }
    set mean [expr {$sum / [dict size $sinks]}]
    set ranked {}
    dict for {pin corners} $sinks {
      set midway [expr {[tcl::mathop::+ {*}[dict get $corners $corner]] / 2}]
      lappend ranked [list [expr {abs($midway - $mean)}] $pin]
    }
    dict set chosen $corner [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  }
  set ranked {}
  dict for {pin corners} $sinks {
    set off 0.0
    foreach corner $::corners {
      set own [dict get $sinks [dict get $chosen $corner] $corner]
      foreach side {0 1} {
        set gap [expr {abs([lindex [dict get $corners $corner] $side] - [lindex $own $side])}]
        set off [expr {max($off, $gap)}]
      }
    }
    lappend ranked [list $off $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin
  puts [format "handoff: %s reference %s, at most %.3f ps from each corner's own choice" $clock $pin $off]
  return $pin
}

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
  "# [string trim [string range [lindex $mode_lines 2] 1 end]], stand-alone" \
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
                   "# reference pin is that of the register whose arrivals lie nearest" \
                   "# those of the register that each corner takes alone, at SS, TT and FF."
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
      if {![info exists reference($clock)]} { set reference($clock) [handoff::reference $clock] }
      lappend words "\[get_pins {$reference($clock)}\]"
    } else {
      lappend words [handoff::word $value]
    }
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
puts "handoff: [llength $handoff::calls] commands from $mode_sdc"
