include = ["signoff/ncd.limits.toml", "signoff/ncd.power.toml"]
design = "eco/design.json"
patience = 3

[vars]
layout = "build/flow/results/asap7/ncd/eco1"
synth = "build/eco/synth"

[files]
synth = "$synth/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# functional ECO 1 (release 1.4): the base's routed database with the patched RTL's changed registers and
# their fan-in cones; goals of this job only
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 2500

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
names = ["s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "the packet's top byte is ignored by the frame format"

[[crossing]]
scheme = "synchroniser"
from = ["u_pcm_fifo.flush_request", "u_pcm_fifo.read_ack", "u_pcm_fifo.read_closed", "u_pcm_fifo.rgray", "u_pcm_fifo.u_descriptor.wgray", "u_pcm_fifo.wgray", "u_ring_node.flush_request", "u_ring_node.link_ack", "u_ring_node.link_closed", "u_ring_node.u_request_fifo.wgray", "u_ring_node.u_response_fifo.rgray", "u_ring_node.u_response_fifo.wgray"]
reason = "Gray-coded FIFO pointers and the flush and link handshake flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.core_in_reset"]
modes = ["func"]
reason = "the core side's reset state clears the ring side of the link through a reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_request_fifo.mem", "u_ring_node.u_response_fifo.mem", "u_pcm_fifo.u_descriptor.mem"]
reason = "FIFO words, read only behind the synchronized write pointer of their FIFO"

# scan ports in functional mode: the chains carry nothing there, so the constraints give them 10 ps outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.01]
