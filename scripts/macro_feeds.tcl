# ----------------------------------------------------------------------
# macro_feeds.tcl
# Each SRAM's clock arrival against the registers that feed its inputs
# ----------------------------------------------------------------------

# Reads one layout stage's database at one corner, with the clock tree
# propagated and wires estimated from placement (or from a SPEF given in
# FEEDS_SPEF), and prints for each SRAM the rising clock arrival at its
# clock pin, the mean and earliest arrival of the registers whose paths
# start its input pins, the worst hold and setup slack at those pins,
# and the worst setup slack of the paths from its outputs. A macro
# clocked after its feeding registers needs that difference in hold
# delay on every input, on top of the macro's own hold time.
#   FEEDS_STAGE=10_cts FEEDS_CORNER=fast, run in the router's Tcl shell
#   (tools/README.rst names the tool and its command).

source flow/settings.tcl
set clock_tree_built 1
set stage_corners    $::env(FEEDS_CORNER)
set previous_stage   $::env(FEEDS_STAGE)
source flow/open.tcl

set_wire_rc -clock -layer $clock_layer
if {[info exists ::env(FEEDS_SPEF)]} {
  read_spef $::env(FEEDS_SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || $late < -1e20} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($late + $early) / 2.0}]
}

puts [format "feeds %-48s %8s %8s %8s %6s %8s %8s %8s" macro clock mean earliest regs hold "setup in" "setup out"]
set count 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set name  [get_full_name $cell]
  set clock [arrival [get_pins $name/$sram_clock_pin]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set times {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    set owner [get_cells -of_objects $start]
    if {[string match fakeram* [get_property $owner ref_name]]} continue
    if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
    lappend times [arrival $start]
  }
  set hold 1e30
  set setup_in 1e30
  foreach pin $inputs {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold} { set hold $slack }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup_in} { set setup_in $slack }
  }
  set setup_out 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup_out} { set setup_out $slack }
  }
  if {[llength $times] == 0} {
    puts [format "feeds %-48s %8.1f %8s %8s %6d %8.1f %8.1f %8.1f" $name $clock - - 0 $hold $setup_in $setup_out]
  } else {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    puts [format "feeds %-48s %8.1f %8.1f %8.1f %6d %8.1f %8.1f %8.1f" $name $clock $mean $earliest [llength $times] $hold $setup_in $setup_out]
  }
  incr count
}
if {$count == 0} {
  error "no SRAM found"
}
