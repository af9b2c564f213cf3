# ----------------------------------------------------------------------
# clock_report.tcl
# Skew and insertion delay of clk on the routed design
# ----------------------------------------------------------------------

source flow/settings.tcl
set corner     $::env(CLOCK_CORNER)
set def_file   $::env(CLOCK_DEF)
set spef_file  $::env(CLOCK_SPEF)
set clock_name clk

# ----------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival, so a stream register off the
# mean by d loses d from its port path. Sign-off allows 5% of the period
# of the layout's grade, and the same bound holds for all registers and
# for the SRAM clock pins, whose offset moves hold and setup on every
# macro pin. The insertion budget of each product stands in its settings.
set period         $clock_period
set skew_budget    [expr {0.05 * $period}]
set latency_budget [dict get $insertion_budget $corner]

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_def $def_file
read_spef $spef_file

set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# The rising arrival at a clock pin in ps, midway between early and late.
proc arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || $late < -1e20} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($late + $early) / 2.0}]
}

set registers {}
set macros {}
foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} continue
  if {[string match fakeram* $master]} {
    dict set macros [get_full_name $cell] [arrival $pin]
  } else {
    dict set registers [get_full_name $cell] [arrival $pin]
  }
}
if {[dict size $registers] == 0} {
  error "no register of $clock_name has a clock arrival"
}

set ranked [lsort -real -stride 2 -index 1 $registers]
set times  [dict values $registers]
set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
lassign [lrange $ranked 0 1] early_name early
lassign [lrange $ranked end-1 end] late_name late

# Registers on the stream ports, from their inputs and to their outputs.
set stream_inputs  [get_ports {in_valid in_last in_data[*] img_ready}]
set stream_outputs [get_ports {in_ready img_valid img_last img_data[*]}]
set stream {}
foreach pin [get_fanout -from $stream_inputs -endpoints_only] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $cell]} { dict set stream $cell [dict get $registers $cell] }
}
foreach pin [get_fanin -to $stream_outputs -startpoints_only] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $cell]} { dict set stream $cell [dict get $registers $cell] }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set failures 0
proc verdict {name value limit} {
  set pass [expr {$value <= $limit}]
  if {!$pass} { incr ::failures }
  puts [format "%-4s %-40s %8.1f ps  limit %6.1f ps" [expr {$pass ? "pass" : "FAIL"}] $name $value $limit]
}

puts [format "clock %s at %s: %d registers, %d SRAM clock pins, %d stream registers" \
  $clock_name $corner [dict size $registers] [dict size $macros] [dict size $stream]]
puts [format "     %-40s %8.1f ps  %s" "earliest register" $early $early_name]
puts [format "     %-40s %8.1f ps  %s" "latest register" $late $late_name]
verdict "mean insertion delay" $mean $latency_budget
# A layout offered in place of another keeps that one's mean, to which
# the chip balances its clock (insertion_reference, ps by corner).
if {[info exists insertion_reference]} {
  set reference [dict get $insertion_reference $corner]
  verdict [format "mean off the reference %.1f ps" $reference] [expr {abs($mean - $reference)}] $insertion_tolerance
}
verdict "register skew, latest less earliest" [expr {$late - $early}] $skew_budget

# Each group's worst offset from the mean, with its instance. A product
# that clocks its SRAMs ahead of their feeding registers
# (sram_clock_lead in its settings) holds each SRAM clock pin instead to
# no later than the earliest register that feeds the macro's inputs,
# and to no more than sram_early_bound before the mean.
set groups [list "stream register" $stream]
if {![info exists sram_clock_lead]} { lappend groups "SRAM clock pin" $macros }
foreach {label group} $groups {
  set worst 0.0
  set worst_name none
  dict for {name time} $group {
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_name $name
    }
  }
  verdict "$label off the mean" $worst $skew_budget
  puts "     at $worst_name"
}

if {[info exists sram_clock_lead]} {
  set latest_after -1e30
  set latest_name none
  set earliest_before -1e30
  set earliest_name none
  set lines {}
  dict for {name time} $macros {
    set feeders {}
    foreach start [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -startpoints_only] {
      if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
      set cell [get_full_name [get_cells -of_objects $start]]
      if {[dict exists $registers $cell]} { lappend feeders [dict get $registers $cell] }
    }
    if {[llength $feeders] == 0} { error "$name has no feeding register" }
    set after [expr {$time - [tcl::mathfunc::min {*}$feeders]}]
    if {$after > $latest_after} { set latest_after $after; set latest_name $name }
    if {$mean - $time > $earliest_before} { set earliest_before [expr {$mean - $time}]; set earliest_name $name }
    lappend lines [format "     %-50s %+7.1f ps off the mean, %+7.1f ps after its earliest feeder" $name \
      [expr {$time - $mean}] $after]
  }
  verdict "SRAM clock pin after its earliest feeder" $latest_after 0.0
  puts "     at $latest_name"
  verdict "SRAM clock pin before the mean" $earliest_before $sram_early_bound
  puts "     at $earliest_name"
  foreach line [lsort $lines] { puts $line }
} else {
  foreach name [lsort [dict keys $macros]] {
    puts [format "     %-50s %+7.1f ps" $name [expr {[dict get $macros $name] - $mean}]]
  }
}

if {$failures > 0} {
  error "$failures clock checks failed at $corner"
}
puts "clock checks passed at $corner"
