# ----------------------------------------------------------------------
# needlefish_bf.toml
# Sign-off configuration of the needlefish_bf slice
# ----------------------------------------------------------------------

include = "signoff/needlefish_bf.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/needlefish_bf.synth.v"
def   = "build/flow/needlefish_bf.final.def"
gds   = "build/flow/needlefish_bf.final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/needlefish_bf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/needlefish_bf.shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

# ----------------------------------------------------------------------
# Scan and crossings
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets at the ports, synchronized in their own domain"

# ----------------------------------------------------------------------
# Ports beyond the locked budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["in_valid", "in_last", "in_data*", "in_ready"]
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["img_valid", "img_last", "img_data*", "img_ready"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["clk", "pclk", "rst_n", "presetn"]
driver    = "BUFx2_ASAP7_75t_R"
