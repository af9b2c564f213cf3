# ----------------------------------------------------------------------
# needlefish_bf.common.toml
# Sign-off settings shared by every layout of the slice
# ----------------------------------------------------------------------
# Macros, scan, crossings, port budgets beyond the locked ones and the
# structure rules hold for the four-lane block and the eight-lane
# derivative alike. What belongs to one layout (its build folders,
# committed views and planted faults) stands in its own include.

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request", "u_apb_regs.ack", "u_apb_regs.frame_toggle", "u_apb_regs.error_toggle", "u_reset.root"]
reason = "handshake request and acknowledge, event toggles and the clk-in-reset level, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.held_write", "u_apb_regs.held_index", "u_apb_regs.held_data"]
reason = "held by the pclk side while its request is high, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.return_data"]
reason = "loaded before the acknowledge rises and held until the request falls, taken on the synchronized acknowledge"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "penable", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-aligned, no register of any layout takes write data above bit 4, and a transfer is taken in its setup phase"
