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

# the base's final layout is the start. M8 and M9 carry only the supply grid and stay as they are; M1 to M7
# also hold the new cells' pin vias and wires. The except list is written by eco/frozen_except.py from the
# ECO's patch and its list of removed cells.
[frozen]
start = "$layout/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_post.clipped_s7*", "u_post.pcm_clipped*", "u_registers.clipped_samples*", "_117174_", "_164484_", "_164485_", "_164486_", "_164646_", "_164647_", "_164648_", "_164649_", "_164651_", "_164652_", "_164653_", "_164654_", "_164655_", "_164674_", "_164686_", "_164687_", "_164688_", "_164689_", "_164690_", "_164691_", "_164692_", "_164693_", "_164694_", "_164698_", "_164701_", "_164710_", "_164711_", "_164712_", "_164737_", "_164743_", "_164744_", "_164745_", "_164748_", "_164749_", "_164750_", "_164758_", "_164767_", "_164768_", "_164769_", "_164770_", "_164772_", "_164773_", "_164775_", "_164776_", "_164777_", "_164778_", "_164779_", "_164780_", "_164781_", "_164782_", "_164784_", "_164785_", "_164786_", "_164787_", "_164788_", "_164789_", "_164790_", "_164791_", "_164792_", "_164793_", "_164796_", "_164797_", "_164798_", "_164799_", "_164800_", "_164801_", "_164802_", "_164803_", "_164804_", "_164805_", "_164806_", "_164808_", "_164809_", "_164810_", "_164811_", "_164812_", "_164813_", "_164815_", "_164816_", "_164817_", "_164818_", "_164819_", "_164820_", "_164821_", "_164822_", "_164823_", "_164824_", "_164825_", "_164826_", "_164827_", "_164828_", "_164829_", "_164830_", "_164831_", "_164832_", "_164833_", "_164834_", "_164835_", "_164836_", "_164837_", "_164838_", "_164839_", "_164840_", "_164841_", "_164842_", "_164843_", "_164844_", "_164845_", "_164846_", "_164847_", "_164848_", "_164849_", "_164850_", "_164851_", "_164852_", "_164853_", "_164854_", "_164855_", "_164856_", "_164857_", "_164858_", "_164859_", "_164860_", "_164861_", "_164862_", "_164863_", "_164864_", "_164865_", "_164866_", "_164867_", "_164868_", "_164869_", "_164870_", "_164871_", "_164872_", "_164873_", "_164874_", "_164875_", "_169058_", "_169059_", "_173153_", "_173154_", "_173162_", "_173163_", "_173164_", "_173165_", "_173200_", "_173201_", "_173202_", "_173203_", "_173204_", "_173205_", "_173206_", "_173207_", "_173208_", "_173209_", "_173210_", "_173211_", "_173212_", "_173213_", "_173214_", "_173215_", "_173216_", "_173217_", "_173218_", "_173219_", "_173220_", "_173221_", "_173222_", "_173223_", "_173224_", "_173225_", "_173226_", "_173227_", "_173228_", "_173229_", "_173230_", "_173231_", "_173232_", "_173233_", "_179062_", "_179063_", "_179064_", "_179065_", "_179066_", "_179067_", "_179068_", "_179069_", "_179070_", "_179071_", "_179072_", "_179073_", "_179074_", "_179075_", "_179076_", "_179077_", "_179078_", "_179079_", "_179080_", "_179081_", "_179082_", "_179085_", "_179156_", "_179157_", "_179158_", "_179159_", "_179160_", "_179161_", "_179162_", "_182471_", "_182479_", "_182480_", "load_slew112864", "load_slew165413", "load_slew165414", "load_slew165425", "load_slew167035", "load_slew172108", "load_slew173886", "rebuffer100022", "rebuffer100023", "rebuffer126832", "rebuffer126833", "rebuffer130419", "rebuffer131310", "rebuffer131391", "rebuffer131392", "rebuffer146059", "rebuffer28191", "rebuffer40951", "rebuffer42264", "rebuffer42710", "rebuffer42711", "rebuffer88443", "rebuffer91199", "rebuffer91654", "rebuffer94343", "rebuffer94346", "rebuffer94347", "rebuffer95419", "remap147151", "unbuffer_inv_1741", "unbuffer_inv_2259", "unbuffer_inv_2265"]
reason = "the new registers join leaves of the clock tree, and the cells that the patch leaves without loads are removed"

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
