# ----------------------------------------------------------------------
# edit.tcl
# Revision 3 netlist edit onto revision 2's spare cells
# ----------------------------------------------------------------------

source flow/settings.tcl
set clock_tree_built 1
set previous_stage   17_final
source flow/open.tcl

set eco_dir $::env(ECO_DIR)
source eco/r3/settings.tcl

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# Every pin is moved by name; no cell is made, removed or resized, and
# the fill stays. Each moved pin is written out with its old net, so
# that the wiring over it can be taken off.
set masters_before [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] }]
set moves {}
foreach {inst_name pins} $connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    set net [$block findNet $net_name]
    set kind [expr {$net eq "NULL" ? "new" : "existing"}]
    if {$net eq "NULL"} {
      if {![string match r3_* $net_name]} { error "net $net_name does not exist" }
      set net [odb::dbNet_create $block $net_name]
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    lappend moves [list $inst_name $pin $old_name $net_name $kind]
  }
}
set masters_after [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] }]
if {$masters_before ne $masters_after} { error "the edit changed the cells" }

# ----------------------------------------------------------------------
# Chain
# ----------------------------------------------------------------------

# The spare's scan input takes the anchor's output, and the anchor's
# former successor the spare's output. Every chain is then walked from
# its scan_in port.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} { lappend loads $iterm }
  }
  return $loads
}
set anchor_out [[[$block findInst $chain_anchor] findITerm QN] getNet]
set spare_out  [[[$block findInst $chain_spare] findITerm QN] getNet]
set loads {}
foreach iterm [scan_loads $anchor_out] { lappend loads [[$iterm getInst] getName] }
if {$loads ne [list $chain_spare]} { error "the anchor's chain output reaches $loads" }

# The chain leaves a flop's QN directly or through buffers and
# inverters, the nearest SI pin or scan_out port first.
proc chain_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set branches {}
    foreach net $nets {
      set si [scan_loads $net]
      if {[llength $si] > 1} { error "the chain forks at net [$net getName]" }
      if {[llength $si]} { return [lindex $si 0] }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return $bterm }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
          lappend branches [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $branches
  }
  return ""
}

proc walk_chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  for {set step 0} {$step < 4000} {incr step} {
    set next [chain_next $net]
    if {$next eq ""} { error "chain $index ends at net [$net getName]" }
    if {[string match *dbBTerm $next]} {
      if {[$next getName] ne "scan_out\[$index\]"} { error "chain $index ends at [$next getName]" }
      return $flops
    }
    set inst [$next getInst]
    lappend flops [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  error "chain $index does not end"
}

set base_chains [open $::env(BASE_CHAINS)]
set chain_file  [open $eco_dir/scan_chains.txt w]
while {[gets $base_chains line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign $line index clock
  set flops [walk_chain $index]
  puts $chain_file [format "%2d %-6s %4d %s %s" $index $clock [llength $flops] [lindex $flops 0] [lindex $flops end]]
  puts "chain $index $clock [llength $flops]"
}
close $base_chains
close $chain_file

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

# Moved pins and the shapes of every pin of the nets that the edit
# touched, for the wiring steps.
set file [open $eco_dir/moves.txt w]
foreach move $moves { puts $file [join $move \t] }
close $file

set touched [lsort -unique [concat {*}[lmap move $moves { lrange $move 2 3 }]]]
set touched [lsearch -all -inline -not $touched -]
set file [open $eco_dir/pins.txt w]
foreach name $touched {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        puts $file [join [list $name [$inst getName] [[$iterm getMTerm] getName] [$layer getName] \
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $file [join [list $name PIN [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      }
    }
  }
}
close $file
puts "edit: [llength $moves] pins moved, [llength $touched] nets touched"

write_db  $eco_dir/1_edit.odb
write_def $eco_dir/1_edit.def
