# ----------------------------------------------------------------------
# edit.tcl
# Revision 2 cones, registers and scan on the frozen database
# ----------------------------------------------------------------------

source flow/settings.tcl
set clock_tree_built 1
set previous_stage   17_final
source flow/open.tcl

set eco_dir  $::env(ECO_DIR)
set base_dir $build_dir
source eco/r2/settings.tcl

remove_fillers

# ----------------------------------------------------------------------
# Edit procedures of the generated cone script
# ----------------------------------------------------------------------

set touched {}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  return $master
}

proc attach {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

proc r2_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists" }
  odb::dbNet_create $::block $name
}

proc r2_cell {name master pins} {
  set inst [odb::dbInst_create $::block [find_master $master] $name]
  foreach {pin net} $pins { attach $inst $pin $net }
  lappend ::r2_new_cells $name
}

proc r2_register {name master d_net qn_net} {
  set inst [odb::dbInst_create $::block [find_master $master] $name]
  attach $inst D  $d_net
  attach $inst QN $qn_net
  lappend ::r2_new_registers $name
}

proc r2_redrive {name d_net} {
  set iterm [[find_inst $name] findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  attach [find_inst $name] D $d_net
}

proc r2_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    touch $net
    $iterm disconnect
  }
  lappend ::r2_removed $name
  odb::dbInst_destroy $inst
}

set r2_removed {}
source $eco_dir/cones.tcl

# ----------------------------------------------------------------------
# Clock, scan enable and chain position of the new registers
# ----------------------------------------------------------------------

# Each new register takes the clock leaf net and scan enable of a
# register of its own clock beside which it is placed, and follows it in
# that register's chain.
# The chain leaves a flop's QN directly or through buffers and inverter
# pairs that timing repair put in, which may also drive other loads, so
# every such branch is searched.
proc chain_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set branches {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      }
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

proc scan_successor {inst} {
  set next [chain_next [[$inst findITerm QN] getNet]]
  if {$next eq ""} { error "no scan successor of [$inst getName]" }
  return $next
}

proc join_chain {anchor_name registers} {
  set anchor [find_inst $anchor_name]
  set successor [scan_successor $anchor]
  set chain_net [$successor getNet]
  touch $chain_net
  $successor disconnect
  foreach name $registers {
    set inst [find_inst $name]
    foreach pin {CLK SE} { attach $inst $pin [[[$anchor findITerm $pin] getNet] getName] }
    attach $inst SI [$chain_net getName]
    set chain_net [[$inst findITerm QN] getNet]
  }
  $successor connect $chain_net
  touch $chain_net
  puts "chain: [llength $registers] registers after $anchor_name"
}

set pclk_registers [lsearch -all -inline -not $r2_new_registers {u_apb_regs.transmit_toggle*}]
set clk_registers  [lsearch -all -inline $r2_new_registers {u_apb_regs.transmit_toggle*}]
join_chain $pclk_anchor $pclk_registers
join_chain $clk_anchor  $clk_registers

# ----------------------------------------------------------------------
# Nets left without pins
# ----------------------------------------------------------------------

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    lappend r2_removed_nets $name
    odb::dbNet_destroy $net
  }
}

global_connect

# ----------------------------------------------------------------------
# Chains as stitched now
# ----------------------------------------------------------------------

# Each chain is walked from its scan_in port through SI pins, and the
# clock of each chain is the frozen block's.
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

set base_chains [open $base_dir/scan_chains.txt]
set chain_file  [open $eco_dir/scan_chains.txt w]
while {[gets $base_chains line] >= 0} {
  if {[string trim $line] eq ""} continue
  set index [lindex $line 0]
  set clock [lindex $line 1]
  set flops [walk_chain $index]
  puts $chain_file [format "%2d %-6s %4d %s %s" $index $clock [llength $flops] [lindex $flops 0] [lindex $flops end]]
}
close $base_chains
close $chain_file

set report [open $eco_dir/edit.txt w]
puts $report "cells_new      [llength $r2_new_cells]"
puts $report "registers_new  [llength $r2_new_registers]"
puts $report "cells_removed  [llength $r2_removed]"
foreach name $r2_removed { puts $report "removed $name" }
puts $report "nets_touched   [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $report "touched $name" }
close $report

set file [open $eco_dir/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $eco_dir/new_cells.txt w]
puts $file [join [concat $r2_new_cells $r2_new_registers] \n]
close $file

write_db  $eco_dir/1_edit.odb
write_def $eco_dir/1_edit.def
