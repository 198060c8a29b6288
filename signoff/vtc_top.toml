# Vanadinite-TC top: always-on shared logic around four hardened slices
include = ["signoff/vtc_top.limits.toml", "signoff/vtc_top.power.toml"]
design = "designs/vtc_top.json"
# four slices and their SRAMs under one top: every tool gets three times its time-out
patience = 3

# the slice's views (CI's early run takes those of the global-placed slice)
[vars]
slice_views = "build/vtc_slice/abstract"

[files]
synth = "build/vtc_top/synth.v"
odb = "build/vtc_top/final.odb"
gds = "build/vtc_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["sdc/vtc_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/vtc_top_scan_shift.sdc"]

[[mode]]
name = "slices_off"
sdc = ["sdc/vtc_top_slices_off.sdc"]

# port budgets left open by the requirements
[[timing.port]]
name = ["req_ready", "tx_pwr_req"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["tex_ready"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 0.2]

# scan shift keeps the functional budgets of the outside links
[[timing.port]]
name = ["req_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["tex_*"]
modes = ["scan_shift"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["l2_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["h*"]
modes = ["scan_shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# AHB-Lite inputs that no register reads
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]",
         "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]",
         "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]",
         "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
         "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), and the widest writable register field is the 9-bit requester number, so hwdata[31:9] are never stored"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["tx_pwr_ack"]
reason = "the regulator acknowledge is asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_control*bus_request"]
reason = "register access request level, from hclk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control*bus_ack", "u_control*alive_count"]
reason = "register access acknowledge and the core-alive flag (top bit of its counter), from clk into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_control*bus_address", "u_control*bus_write", "u_control*bus_wdata", "u_control*bus_rdata"]
reason = "handshake payload held stable while its request or acknowledge is high"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis, and the RTL ties the top chains' scan_out low"

# hardened slice, from the slice's own flow
[[macro]]
name = "vtc_slice"
lef = "$slice_views/vtc_slice.lef"
gds = "build/vtc_slice/final.gds"
lib = { slow = "$slice_views/vtc_slice_slow.lib", typical = "$slice_views/vtc_slice_typical.lib", fast = "$slice_views/vtc_slice_fast.lib" }

# SRAMs (typical views only)
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# coverage
[[coverage.exclude]]
module = "vtc_power_ctrl"
text = ["default: begin"]
reason = "the state register holds 12 named states in 4 bits, and reset and every transition lead to a named state, so the default arm of the sequence case is never taken"
