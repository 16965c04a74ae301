include = "signoff/channelizer.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/channelizer/synth/channelizer.v"
def = "build/channelizer/final/channelizer.def"
gds = "build/channelizer/final/channelizer.gds"

[[mode]]
name = "func"
sdc = ["constraints/channelizer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channelizer_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after the first global placement"

[power]
mode = "func"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
