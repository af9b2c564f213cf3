# ----------------------------------------------------------------------
# port_slacks.tcl
# Worst slack of each port group at one corner
# ----------------------------------------------------------------------

set root      $::env(PORT_ROOT)
set style     $::env(PORT_STYLE)
set corner    $::env(PORT_CORNER)
set sdc       $::env(PORT_SDC)
set spef      $::env(PORT_SPEF)
set table     $::env(PORT_TABLE)
source $root/flow/settings.tcl
set_thread_count 4

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Where a folder of adjusted copies is given (sign-off keeps its own, with
# the clock gate's arcs freed in shift mode), a copy stands in for the
# library of the same path.
set view   [dict get {SS slow TT typical FF fast} $corner]
set copies [expr {[info exists ::env(PORT_LIBERTY)] ? $::env(PORT_LIBERTY) : ""}]
foreach file [liberty_files $view] {
  if {$copies ne "" && [file exists $copies$file]} {
    set file $copies$file
  }
  puts "liberty $file"
  read_liberty $file
}

# The sign-off style reads the sign-off's own layout and sources the
# constraints from the project's root with the clock tree counted as
# built. The stand-alone style reads the netlist and only the SDC given,
# from the folder it is started in.
if {$style eq "signoff"} {
  read_db $::env(PORT_DB)
} else {
  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $::env(PORT_NETLIST)
  link_design $design
}
read_spef $spef

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The timer's messages are caught while the constraints are read, and an
# error still ends the session.
set here [pwd]
sta::redirect_string_begin
if {$style eq "signoff"} {
  set clock_tree_built 1
  cd $root
  set failed [catch { source $sdc } message]
} else {
  set failed [catch { read_sdc $sdc } message]
}
set sdc_log [sta::redirect_string_end]
cd $here
puts $sdc_log
if {$failed} { error $message }
if {![llength [all_clocks]]} { error "$sdc creates no clock" }

if {$style eq "signoff"} {
  foreach clock [all_clocks] { set_propagated_clock $clock }
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef
}
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_log \n] {(?i)warning|error}]

# ----------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------

set groups {
  stream {in_valid in_last in_data[*] in_ready}
  image  {img_ready img_valid img_last img_data[*]}
  apb    {paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr}
  irq    {irq}
  scan   {scan_en scan_in[*] scan_out[*]}
  reset  {rst_n presetn}
}

# Worst slack in ps of the paths found, or none.
proc worst {args} {
  set slacks {}
  foreach path [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
    lappend slacks [expr {[$path slack] * 1e12}]
  }
  if {![llength $slacks]} { return none }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

set rows {}
foreach line $sdc_warnings { lappend rows [list sdc_warning $line] }
lappend rows [list sdc_warnings [llength $sdc_warnings]]
foreach {side check} {max setup min hold} {
  lappend rows [list worst $check [worst -path_delay $side]]
  dict for {group names} $groups {
    set inputs  [get_ports -quiet $names -filter "direction == input"]
    set outputs [get_ports -quiet $names -filter "direction == output"]
    set found {}
    if {[llength $inputs]}  { lappend found [worst -path_delay $side -from $inputs] }
    if {[llength $outputs]} { lappend found [worst -path_delay $side -to $outputs] }
    set found [lsearch -all -inline -not $found none]
    lappend rows [list group $group $check [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : "none"}]]
  }
  foreach port [get_ports -quiet * -filter "direction == output"] {
    lappend rows [list port [get_full_name $port] $check [worst -path_delay $side -to $port]]
  }
}

set channel [open $table w]
foreach row $rows { puts $channel [join $row \t] }
close $channel
puts "port slacks: [llength $sdc_warnings] warnings while the constraints were read"
