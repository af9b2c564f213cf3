# ----------------------------------------------------------------------
# settings.tcl
# Settings of the revision 2 ECO by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Chains and clocks of the new registers
# ----------------------------------------------------------------------

# The pclk registers follow IRQ_STATUS bit 2 in the pclk chain, and the
# transmit toggle follows the frame toggle, each on its anchor's leaf.
set pclk_anchor {u_apb_regs.irq_status\[2\]$_DFF_P_}
set clk_anchor  {u_apb_regs.frame_toggle$_DFFE_PP_}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set base_spef    build/flow/needlefish_bf.final.spef
set spare_script eco/r2/spares.tcl
