include = "signoff/rottnest_mshr.limits.toml"
# six hours a tool: the constraint audit's functional session took 4 h 00 min and 5 h 05 min
# on the two layouts of signoff-12
patience = 6
design = "design.json"

# a trial layout is judged with -D layout=build/FOLDER
[vars]
layout = "build/layout"

[files]
synth = "build/synth/rottnest_mshr.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan, so the RTL leaves scan_in unread and scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken through the reset synchronizer of its own domain"

# ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["node.req", "registers.ack", "core_reset.rst_q"]
reason = "request and acknowledge levels of the four-phase ring handshake, and the core reset level that the ring node reports"

[[crossing]]
scheme = "qualified"
from = ["node.req_write", "node.req_addr", "node.req_wdata", "registers.ack_rdata", "registers.ack_status"]
reason = "request and answer words are held stable from before their level rises until the other side has answered, and are sampled only after the synchronized level; after a core reset the answer word is loaded again only 19 core cycles after the acknowledge fell, when the ring node's synchronizer can no longer show it"

# constant AXI outputs
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot"]
reason = "every read is an INCR burst of two 256-bit beats with normal, non-secure, modifiable and bufferable attributes"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot"]
reason = "every writeback is an INCR burst of two 256-bit beats with normal, non-secure, modifiable and bufferable attributes"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every burst starts at a 64-byte line address"

[[allow]]
what = "constant_output"
names = ["axi_arqos[2]", "axi_arqos[3]", "axi_awqos[2]", "axi_awqos[3]"]
reason = "QoS carries 3 minus a two-bit level, so its upper two bits are always zero"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_ring"]
reason = "the lockup latch between the ring flops and the core flops of scan chain 0"
