include = "signoff/ncd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/synth.v"
def = "build/flow/results/asap7/ncd/base/6_final.def"
gds = "build/flow/results/asap7/ncd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ncd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncd.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "pcm_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

[power]
mode = "func"
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]", "scan_in[60]", "scan_in[61]", "scan_in[62]", "scan_in[63]"]
reason = "the packet's top byte is ignored by the frame format; the stitch fills 60 of the 64 chain ports"
