# ----------------------------------------------------------------------
# needlefish_bf8.settings.tcl
# Layout settings of the eight-lane derivative
# ----------------------------------------------------------------------

set build_dir       [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/bf8/flow"}]
set netlist         [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/bf8/synth/needlefish_bf.synth.v"}]
set sdc_file        [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/needlefish_bf8.func.sdc"}]
set view_dir        [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/bf8/views"}]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set box_width       204.12       ;# fixed at the first synthesis; 52% over the L of that netlist
set utilization_max 0.56         ;# the fixed outline's ceiling

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The north arm is 17.5 um wider than the image block with a 14 um
# channel. The two image units' read-modify-write and the drain fill the
# channel, which overflowed at 14 um, so the channel takes the width.
set image_channel   28.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The edges that global route left over their adjusted capacity, in the
# image channel and west of the sample array, lay among clusters of the
# seven- and eight-input cells (4,190 OA332x1 and 1,769 more of their
# kind), so those cells get a site of room on each side.
set pin_dense_masters {OA332x1_* AO332x1_* OA331x1_* AO331x1_*}
set pin_dense_padding 1

# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------

# Eight buffer levels of 30 ps and the 307 um trunk from the notch
# corner to the far corners (45.5 ps at the four-lane tree's 40 ps for
# 270 um) at SS, with a quarter more as margin, and 0.57 of that at FF.
set clock_period      941.0
set insertion_budget  {slow 357.0 fast 204.0}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Each SRAM's clock pin has a buffer beside it, fed through a buffer at
# the tree net chosen for it, the lowest of sram_feed_levels above its
# nearest leaf at which the pin is clocked this much (ps at SS) before
# the earliest register that feeds the macro's inputs. At the first pass
# the upper image macros' buffers stood 92 to 96 um from their pins and
# clocked them 60 ps after their feeding registers at FF, and the far
# sample column 25 to 40 ps after; every ps of that was hold delay on
# each of the macro's inputs.
set sram_clock_lead   30.0
set sram_feed_levels  5
set sram_feed_buffer  BUFx12f_ASAP7_75t_L

# The clock report holds each SRAM clock pin to no later than its
# earliest feeder and to no more than this before the registers' mean
# at SS and FF. The write side had at least 367 ps of setup room at the
# macro inputs at the first pass, so 100 ps of lead leaves over 260.
set sram_early_bound  100.0

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The image macros' early clock moves their read data into the
# read-modify-write registers sooner, and the hold buffers there sit on
# the image adder's setup paths into the same registers. With the
# default margin of 0, hold repair after global route took that class
# from +32.6 to +22.2 ps at SS.
set hold_repair_options {-setup_margin 25}

# Hold at FF reads +10.3 ps at global route and comes out of detailed
# routing under the 10 ps margin, which the ECO stage would mend only
# below 0. The layout tool's timer read FF hold 0.7 ps over sign-off at
# the first pass, so the routed design is repaired to 11 ps.
set eco_hold_margin 11
