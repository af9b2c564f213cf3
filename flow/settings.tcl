# ----------------------------------------------------------------------
# settings.tcl
# Layout settings of needlefish_bf by stage
# ----------------------------------------------------------------------

set design        needlefish_bf
set product       [expr {[info exists ::env(FLOW_PRODUCT)] ? $::env(FLOW_PRODUCT) : "needlefish_bf"}]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set thread_count  8

# Build folders, constraints and outline of the product, beside this
# file, since the hand-off sessions source it from other folders
source [file join [file dirname [info script]] $product.settings.tcl]

# ----------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------

set lib_dir       $platform_dir/lib/NLDM
set vt_flavors    {R L SL}
set macro_masters {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64}
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

set corner_process {slow SS typical TT fast FF}
set family_dates   {SEQ 220123 AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

# The SRAM Liberty is typical only, so every corner reads the same file.
proc liberty_files {corner} {
  set process [dict get $::corner_process $corner]
  set files {}
  foreach flavor {RVT LVT SLVT} {
    dict for {family date} $::family_dates {
      set suffix [expr {$family eq "SEQ" ? "lib" : "lib.gz"}]
      lappend files $::lib_dir/asap7sc7p5t_${family}_${flavor}_${process}_nldm_$date.$suffix
    }
  }
  foreach macro $::macro_masters {
    lappend files $::lib_dir/$macro.lib
  }
  return $files
}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The box is twice as high as it is wide, and its north-east quarter is
# the notch.
set utilization     0.52
set box_step      0.54           ;# two rows, ten sites
set core_margin   1.08
set site_name     asap7sc7p5t
set notch_layers  {M1 M2 M3 M4 M5 M6 M7}
set notch_inset   0.1
set pin_keepout   1.08

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_layer_vertical_edge   {M4 M6}
set pin_layer_horizontal_edge {M5 M7}
set stream_pin_layer          M5
set image_pin_layer           M6
set corner_pin_layer          M4
set south_pin_layer           M5
set corner_pin_pitch          0.96

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set macro_halo    2.0
set channel       14.0           ;# pin channel between facing columns
set image_gap     6.0            ;# between the two image rows
set bank_gap      2.0            ;# between rows of sample and grid banks
set grid_top_gap  40.0           ;# from the notch's horizontal edge down to the grid block
set min_row_gap   14.0           ;# narrower gaps are blocked

# ----------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------

set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25
set rail_width    0.018
set rail_pitch    0.54
set m5_width      0.12
set m5_pitch      2.7            ;# rails reach a strap within 2.7 um, also where a halo cuts them
set m5_offset     0.300
set m6_width      0.288
set m6_pitch      5.4
set m6_offset     1.044          ;# pairs 2.7 um off the feed rows
set m7_width      0.544
set m7_pitch      5.4
set m7_offset     2.0
set m7_cut_pitch  {0.078 0.078}

# The chip feeds the M7 straps on rows at y = 21.6 um and every 43.2 um
# (scripts/power_sources.py). A wide M6 pair straddles each row, so a
# feed point's current spreads at once into the other M7 straps. The
# offset puts the VDD strap's lower edge 0.592 um below the row.
set feed_width    0.544
set feed_pitch    43.2
set feed_offset   19.688

# M5 straps over the SRAMs, which replace the core's there. The grid
# banks stand midway between two feed rows and get twice as many.
set sram_width    0.216
set sram_pitch    2.7
set sram_offset   1.0
set dense_sram    fakeram7_128x64
set dense_pitch   1.35

# ----------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------

set place_density 0.65
set place_seed    1
set scan_chains   15             ;# clk chains, with one more for pclk
set scan_balance  0.05
set scan_band     10.8           ;# height of a band in the serpentine order
set min_layer     M2
set max_layer     M7
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set clock_layer       M5
set cts_root_buffer   BUFx16f_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew      20             ;# ps, the tree's own and the routing reserve
set cts_max_slew      45             ;# ps at SS, for 60 ps at TT on every clock pin
set sram_clock_pin    clk
set sram_clock_buffer BUFx8_ASAP7_75t_L

# ----------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------

set repair_corners    {slow fast}   ;# setup at slow, hold at both
set setup_margin      25             ;# ps, for the 10 to 25 ps that routing and extraction move setup after global route
set slew_margin       15             ;# percent of each slew limit
set hold_margin       10             ;# ps, for 4 to 6 ps worse hold once the block sits in the top

# A product may keep hold repair from spending setup slack below a
# margin of its own (repair_timing -setup_margin with -hold).
if {![info exists hold_repair_options]} { set hold_repair_options {} }

# Hold left under this margin (ps) on the routed design is repaired by
# the ECO stage; the default mends misses only.
if {![info exists eco_hold_margin]} { set eco_hold_margin 0 }

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set clock_layers      M5-M7
set route_adjustment  {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# ----------------------------------------------------------------------
# Antennas and detailed route
# ----------------------------------------------------------------------

set antenna_margin    10             ;# percent under the allowed ratios
set route_seed        1

# ----------------------------------------------------------------------
# Fill and final outputs
# ----------------------------------------------------------------------

set fill_masters      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set final_name        $build_dir/$design.final
