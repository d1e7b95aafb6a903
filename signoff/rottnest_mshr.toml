include = "signoff/rottnest_mshr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rottnest_mshr.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the reset inputs are held inactive by the tester while the chains shift"

# ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["node.req", "registers.ack", "core_reset.rst_q"]
reason = "request and acknowledge levels of the four-phase ring handshake, and the core reset level that the ring node reports"

[[crossing]]
scheme = "qualified"
from = ["node.req_write", "node.req_addr", "node.req_wdata", "registers.ack_rdata", "registers.ack_status"]
reason = "request and answer words are held stable from before their level rises until the other side has answered, and are sampled only after the synchronized level"

# shift path between the domains
[[crossing]]
scheme = "other"
from = ["node.*", "ring_reset.*"]
modes = ["shift"]
reason = "the ring flops head one scan chain and reach the core flops of that chain through a lockup latch"

# constant outputs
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
names = ["scan_out"]
reason = "scan_out is tied low until the chains are stitched in the layout"
