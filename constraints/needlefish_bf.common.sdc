# ----------------------------------------------------------------------
# needlefish_bf.common.sdc
# Clocks, ports and crossings shared by both modes
# ----------------------------------------------------------------------
# Units are ps and fF. The mode file sets clk_period, func_period,
# scan_enable and scan_budget before it sources this file. func_period
# is the functional clk period of the speed grade, which bounds the
# crossings and resets in both modes.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000       [get_ports pclk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# scan_en selects the mode, 0 in operation and 1 while the chains shift.
set_case_analysis $scan_enable [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM Liberty is typical-only, so its macros get twice the margin.
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set clk_edge  [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# input stream, from the router in the notch
set stream_in  [get_ports {in_valid in_last in_data[*]}]
set stream_out [get_ports in_ready]
set_input_delay  {*}$clk_edge -max 330 $stream_in
set_input_delay  {*}$clk_edge -min 0   $stream_in
set_output_delay {*}$clk_edge -max 330 $stream_out
set_output_delay {*}$clk_edge -min 0   $stream_out

# image stream
set image_in  [get_ports img_ready]
set image_out [get_ports {img_valid img_last img_data[*]}]
set_input_delay  {*}$clk_edge -max 470 $image_in
set_input_delay  {*}$clk_edge -min 0   $image_in
set_output_delay {*}$clk_edge -max 470 $image_out
set_output_delay {*}$clk_edge -min 0   $image_out

# APB and interrupt
set apb_in  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr irq}]
set_input_delay  {*}$pclk_edge -max 4500 $apb_in
set_input_delay  {*}$pclk_edge -min 0    $apb_in
set_output_delay {*}$pclk_edge -max 4500 $apb_out
set_output_delay {*}$pclk_edge -min 0    $apb_out

# scan, chains 0 to 14 on clk and chain 15 on pclk
set scan_clk_in   [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_pclk_in  [get_ports scan_in[15]]
set scan_pclk_out [get_ports scan_out[15]]
set_input_delay  {*}$clk_edge  -max $scan_budget $scan_clk_in
set_input_delay  {*}$clk_edge  -min 0            $scan_clk_in
set_output_delay {*}$clk_edge  -max $scan_budget $scan_clk_out
set_output_delay {*}$clk_edge  -min 0            $scan_clk_out
set_input_delay  {*}$pclk_edge -max $scan_budget $scan_pclk_in
set_input_delay  {*}$pclk_edge -min 0            $scan_pclk_in
set_output_delay {*}$pclk_edge -max $scan_budget $scan_pclk_out
set_output_delay {*}$pclk_edge -min 0            $scan_pclk_out

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# rst_n and presetn are asynchronous and enter through two-flop
# synchronizers. Each gets a clock only so that its first stage counts
# as constrained. The bound below replaces that budget.
set_input_delay 0 {*}$clk_edge  [get_ports rst_n]
set_input_delay 0 {*}$pclk_edge [get_ports presetn]

# Bound the reset wires to one functional clk period in both modes, where
# only the settling time of the synchronizer counts.
set crossing_bound $func_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]

# No hold check on an asynchronous edge.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a synchronized request,
# acknowledge, toggle or level, or data held stable while one of them is
# high. Each direction is bounded to one functional clk period, so that
# held data settles before the synchronizer output that qualifies it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The handshake keeps held data stable across the capturing edge, so no
# hold check applies between the clocks.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
