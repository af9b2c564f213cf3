# ----------------------------------------------------------------------
# settings.tcl
# Settings of the revision 3 metal-only ECO
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# Pin and net of each spare that revision 3 uses, and of the three
# registers whose inputs it moves, as the spare-to-function map states
# them. Nets named r3_* are new; the rest are revision 2's, read from its
# netlist: r2__013292_ and r2__013289_ are the complements of
# toggles_seen[2] and toggles_last[2], _013520_ of clk_in_reset,
# r2__016288_ is irq_status[3]_n | status_clear[3], r2__016280_ the
# IRQ_STATUS write, r2__016030_ prst, r2__016190_ the complement of the
# IRQ_STATUS read, net3310 and r2__016186_ the prdata load, r2__016214_
# the ID read, and _016167_ and r2__016213_ revision 2's next states of
# prdata[4] and prdata[8]. pwdata[4] reaches the OVERRUN register through
# a delay cell, since its path from the port is short for hold at FF.
set connections {
  spare_x1y0_sdff_0  {D r3_overrun_next CLK clknet_leaf_1_pclk SE net1625 SI r2__000072_ QN r3_overrun_n}
  spare_x1y0_xor2_0  {A r2__013292_ B r2__013289_ Y r3_toggle_changed}
  spare_x1y0_nand2_0 {A r3_toggle_changed B _013520_ Y r3_event_n}
  spare_x1y0_nor2_0  {A r3_event_n B r2__016288_ Y r3_overrun_set}
  spare_x1y0_delay_0 {A pwdata[4] Y r3_pwdata4_delayed}
  spare_x1y0_nand2_1 {A r2__016280_ B r3_pwdata4_delayed Y r3_overrun_clear_n}
  spare_x1y0_inv_0   {A r3_overrun_n Y r3_overrun}
  spare_x1y0_aoi21_0 {A1 r3_overrun A2 r3_overrun_clear_n B r3_overrun_set Y r3_overrun_hold_n}
  spare_x1y0_nor2_1  {A r2__016030_ B r3_overrun_hold_n Y r3_overrun_next}
  {u_apb_regs.irq_enable[3]$_DFFE_PP_} {SI r3_overrun_n}
  spare_x2y0_nor2_0  {A r2__016190_ B r3_overrun_n Y r3_status_overrun}
  spare_x2y0_aoi21_0 {A1 net3310 A2 r3_status_overrun B _016167_ Y r3_prdata4_next_n}
  spare_x2y0_inv_0   {A r3_prdata4_next_n Y r3_prdata4_next}
  {u_apb_regs.prdata[4]$_DFFE_PP_} {D r3_prdata4_next}
  spare_x2y0_nand2_0 {A r2__016186_ B r2__016214_ Y r3_id_load_n}
  spare_x2y0_inv_1   {A r2__016213_ Y r3_prdata8_next_r2_n}
  spare_x2y0_nand2_1 {A r3_id_load_n B r3_prdata8_next_r2_n Y r3_prdata8_next}
  {u_apb_regs.prdata[8]$_DFFE_PP_} {D r3_prdata8_next}
}

# The OVERRUN register follows irq_status[3] in the pclk chain.
set chain_anchor {u_apb_regs.irq_status[3]$_DFF_P_}
set chain_spare  spare_x1y0_sdff_0

# ----------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------

# New connections keep to the planned layers, M1 to M5 with V1 to V4.
set eco_min_layer M2
set eco_max_layer M5
