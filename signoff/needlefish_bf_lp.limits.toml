# ----------------------------------------------------------------------
# needlefish_bf_lp.limits.toml
# Specification limits of the needlefish_bf slice, power-recovered layout
# of the 1.0625 GHz grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                     # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.35                 # static drop per rail in the block: 3% less the
                                   # chip grid's share at up to 130 mW (see below)

[routing]
top_layer = "M7"                   # M8 and M9 carry chip power

[power]
macro_mw = { fakeram7_256x32 = 2.0, fakeram7_128x64 = 1.5, fakeram7_256x256 = 6.0 }

# ----------------------------------------------------------------------
# Clocks, functional mode
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------
# Clocks, scan shift mode
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------
# Input stream from the router in the notch
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["in_valid", "in_last", "in_data*", "in_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------
# Image stream to the envelope stage
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["img_valid", "img_last", "img_data*", "img_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------
# APB and interrupt
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------
# Transmit bound over a 256-element aperture
# ----------------------------------------------------------------------

# 300,000 cycles at 4 lanes and 160,000 at 8
[[goal]]
figure = "transmit_bound_ratio"
value  = "bench_transmit_cycles / (20000 + 1120000 / bench_lanes)"
max    = 1.0

[[goal]]
figure = "bench_transmit_elements"
min    = 256

# ----------------------------------------------------------------------
# Outline, the same as the 1.0625 GHz grade's
# ----------------------------------------------------------------------

# box of 183.06 x 366.12 um with the north-east quarter notched
[[goal]]
figure = "die_area_um2"
max    = 67022

# ----------------------------------------------------------------------
# Power on the workload at TT
# ----------------------------------------------------------------------

# 24% below the 170.5 mW of the 1.0625 GHz grade's layout. The chip
# grid's share of the drop grows with the current: 0.76% on VSS at
# 164.1 mW, 0.60% at 130 mW, so the block's 2.35% holds the 3% in all.
[[goal]]
figure = "power_mw"
max    = 130
