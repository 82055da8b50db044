include = "signoff/color_decoder.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/color_decoder/synth/color_decoder.v"
def = "build/color_decoder/final/color_decoder.def"
gds = "build/color_decoder/final/color_decoder.gds"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional use scan_en is 0"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
