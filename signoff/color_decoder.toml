include = ["signoff/color_decoder.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# the flow's build folder, and the stage whose DEF is judged (make passes its own)
[vars]
build = "build/color_decoder"
layout = "final"

[files]
synth = "$build/synth/color_decoder.v"
def = "$build/$layout/color_decoder.def"
gds = "$build/final/color_decoder.gds"

[[mode]]
name = "func"
sdc = ["constraints/color_decoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/color_decoder_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the layout joins the test enable of the clock gates that synthesis inferred to scan_en or test_mode; in functional use both are 0"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# scan ports in functional use, timed like the adjacent neighbours
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# scan shift at 100 MHz, a tester budget of 3 ns on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# inputs that the register map and the descriptor format leave unused
[[allow]]
what = "unread_input"
names = [
    "apb_addr[0]", "apb_addr[1]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]",
    "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]",
    "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]",
    "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]",
    "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]",
    "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]",
    "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]",
    "desc_data[30]", "desc_data[31]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]",
    "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]",
    "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]",
]
reason = "APB byte-address bits 1:0, write-data bits above CONTROL and STATUS, and the descriptor's reserved fields are ignored by the specification"

# resets, released through their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.port_reset_n", "u_core_reset.stages"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released by its two-flop synchronizer and the port copies"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.port_reset_n", "u_apb_reset.stages"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released by its two-flop synchronizer and the port copy"

# handshake and status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.refresh_pending", "u_apb.request", "u_core.acknowledge", "u_core.configured", "u_core.in_reset"]
reason = "request, acknowledge, refresh and configured levels and the core's reset state each cross in a two-flop bit synchronizer, whose output is used only from the second edge after its own domain's reset"

# data held stable under the handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb.command_data", "u_apb.command_register", "u_apb.command_write"]
reason = "the command is held while the request is up and is used only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_core.read_value"]
reason = "the read value is written only when the core acts on a request, and after a core reset the core acts on no request until it has sampled the request low, so the value is held from the acknowledge until the pclk side has taken it and dropped the request"
