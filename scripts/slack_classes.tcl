# ----------------------------------------------------------------------
# slack_classes.tcl
# Failing setup endpoints of clk, grouped into classes, with what binds
# the worst path of each
# ----------------------------------------------------------------------
# Either a sign-off run's session (CLASS_RUN, CLASS_MODE, CLASS_CORNER),
# or a layout stage with estimated parasitics at the slow corner
# (CLASS_STAGE, and CLASS_ESTIMATE placement, global_route or extracted,
# the last from the final SPEF). The table
# goes to CLASS_OUT; CLASS_LIMIT_PS sets the slack below which an
# endpoint is counted (0 unless given).
#
# A class is an endpoint register's name with its bit, its lane, bank or
# macro index and its cell suffix taken out. For the worst path of each
# class the table gives its logic cells, their delay and the wires'
# delay, the largest fanout on the path, the Vt of its cells and the
# Manhattan length of its hops.

set limit_ps [expr {[info exists ::env(CLASS_LIMIT_PS)] ? $::env(CLASS_LIMIT_PS) : 0.0}]
set out_file $::env(CLASS_OUT)

if {[info exists ::env(CLASS_RUN)]} {
  source flow/settings.tcl
  set_thread_count 4
  set run_dir $::env(CLASS_RUN)
  set mode    $::env(CLASS_MODE)
  set corner  $::env(CLASS_CORNER)
  source scripts/signoff_session.tcl
  set source_line "sign-off run $run_dir, mode $mode, corner $corner"
} else {
  set previous_stage $::env(CLASS_STAGE)
  if {$::env(CLASS_ESTIMATE) ne "placement"} { set clock_tree_built 1 }
  source flow/open.tcl
  set_routing_layers -signal $min_layer-$max_layer
  switch $::env(CLASS_ESTIMATE) {
    placement    { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    extracted    { read_spef $final_name.spef }
    default      { error "CLASS_ESTIMATE is placement, global_route or extracted" }
  }
  read_sdc $sdc_file
  set_cmd_units -time ns -capacitance fF -resistance kohm
  set source_line "layout stage $previous_stage, $::env(CLASS_ESTIMATE) parasitics, slow corner"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ps {seconds} { expr {$seconds * 1e12} }

proc class_of {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {/[A-Za-z_]+$} $name {} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  regsub -all {(\[\*\])+$} $name {} name
  return $name
}

proc location {pin} {
  if {[$pin is_top_level_port]} {
    lassign [[$::block findBTerm [get_full_name $pin]] getFirstPinLocation] placed x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  lassign [sta::pin_location $pin] x y
  return [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
}

# What the path is made of: logic cells, their delay, wire delay, the
# largest fanout, the cells of each Vt and the Manhattan hops in um.
proc anatomy {path_end} {
  set points [get_property $path_end points]
  set cells 0
  set cell_ps 0.0
  set wire_ps 0.0
  set fanout 0
  set hops 0.0
  set vt [dict create R 0 L 0 SL 0]
  set previous ""
  set driver ""
  set first 1
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {!$first} {
      set step [expr {($arrival - $previous) * 1000.0}]
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        incr cells
        set cell_ps [expr {$cell_ps + $step}]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} { dict incr vt $flavor }
      } else {
        set wire_ps [expr {$wire_ps + $step}]
        if {$driver ne ""} {
          lassign [location $driver] x0 y0
          lassign [location $pin] x1 y1
          set hops [expr {$hops + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
      }
    }
    if {[$pin is_driver] || [$pin is_top_level_port]} {
      set driver $pin
      set net [$pin net]
      if {$net ne "NULL" && ![$pin is_top_level_port]} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if {$loads > $fanout} { set fanout $loads }
      }
    }
    set previous $arrival
    set first 0
  }
  return [list $cells $cell_ps $wire_ps $fanout [dict get $vt R] [dict get $vt L] [dict get $vt SL] $hops]
}

# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [sta::time_sta_ui [expr {$limit_ps * 1e-12}]] -sort_by_slack]

set classes {}
foreach end $ends {
  set slack [ps [$end slack]]
  set name [class_of [get_full_name [$end pin]]]
  if {![dict exists $classes $name]} {
    dict set classes $name [list 0 $slack $end]
  }
  lassign [dict get $classes $name] count worst worst_end
  incr count
  if {$slack < $worst} { set worst $slack; set worst_end $end }
  dict set classes $name [list $count $worst $worst_end]
}

set out [open $out_file.tmp w]
puts $out "# generated by scripts/slack_classes.tcl from $source_line"
puts $out "# setup endpoints under [format %.1f $limit_ps] ps: [llength $ends]"
puts $out [join {class endpoints worst_ps start cells cell_ps wire_ps max_fanout rvt lvt slvt hops_um} \t]
set rows {}
dict for {name value} $classes {
  lassign $value count worst end
  lappend rows [list $name $count $worst $end]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row name count worst end
  set start [class_of [get_full_name [get_property $end startpoint]]]
  lassign [anatomy $end] cells cell_ps wire_ps fanout rvt lvt slvt hops
  puts $out [format "%s\t%d\t%.1f\t%s\t%d\t%.1f\t%.1f\t%d\t%d\t%d\t%d\t%.1f" \
    $name $count $worst $start $cells $cell_ps $wire_ps $fanout $rvt $lvt $slvt $hops]
}
close $out
file rename -force $out_file.tmp $out_file
puts "slack classes: [dict size $classes] classes, [llength $ends] endpoints, wrote $out_file"
