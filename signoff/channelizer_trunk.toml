include = "signoff/channelizer.limits.toml"
name = "channelizer-trunk"
design = "build/channelizer/eco/source/design.json"
patience = 3

[files]
synth = "build/channelizer/eco/synth/channelizer.v"
def = "build/channelizer/trunk/channelizer.def"
gds = "build/channelizer/trunk/channelizer.gds"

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

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes NONSEQ and SEQ transfers alike, so only htrans[1] tells a transfer from IDLE or BUSY"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after the first global placement"

# the idle ratio takes a second power run with -D window=idle
[vars]
window = "load"

[power]
mode = "func"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request", "u_register_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first", "u_core_reset.second", "u_input_reset.first", "u_input_reset.second", "u_output_reset.first", "u_output_reset.second"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the core, input-port and output-port reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second", "u_register_bridge.fabric_reset_sample"]
reason = "the synchronized core reset tells the fabric side whether the core answers, and the sampled hresetn clears the bridge's core half, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.held_write", "u_register_bridge.held_address", "u_register_bridge.held_data"]
reason = "the held command is loaded before the request rises and stays until the acknowledge falls, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.answer_data", "u_register_bridge.answer_error"]
reason = "the answer is loaded before the acknowledge rises and stays while it is high, and the fabric side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "outside scan, core_rst_n reaches core registers only through the reset synchronizers' test-mode bypass, which test_mode = 0 holds off; synthesis writes that multiplexer as a hazard-free gate whose consensus term keeps a structural path from core_rst_n"

[[rebuilt]]
committed = "views/trunk/*.lef"
built = "build/channelizer/trunk/views/*.lef"

[[rebuilt]]
committed = "views/trunk/*.lib"
built = "build/channelizer/trunk/views/*.lib"

# the fix of R7-1 and the clock trunk step on the spare base; only metal and vias
# may change. Where the trunk step routes no net, its layout is the fix's, which
# sign-off does not compare with itself, so the table starts from the spare base.
[frozen]
start = "build/channelizer/spares/channelizer.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
