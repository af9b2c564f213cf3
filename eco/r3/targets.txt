# ----------------------------------------------------------------------
# targets.txt
# Set targets of revision 3's connections
# ----------------------------------------------------------------------
# net, instance and pin that a new connection joins, where the nearest
# wired pin is not the one to take. The OVERRUN register's clock and
# scan enable join the pins of irq_status[3], its chain neighbour on the
# same pclk leaf, under that pin's via stack.
clknet_leaf_1_pclk  u_apb_regs.irq_status\[3\]$_DFF_P_  CLK
net1625             u_apb_regs.irq_status\[3\]$_DFF_P_  SE
