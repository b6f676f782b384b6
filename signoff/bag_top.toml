include = ["signoff/bag_top.limits.toml", "signoff/bag_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/bag_top/synth.v"
def = "build/bag_top/final.def"
gds = "build/bag_top/final.gds"

# activity for power: the workload run's loaded window at the shortest legal slot
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/bag_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bag_top.shift.sdc"]

# asynchronous reset pins, each through its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1"]
reason = "asynchronous core reset pin, sampled by bag_reset_sync in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.stage1"]
reason = "asynchronous ring reset pin, sampled by bag_reset_sync in clk_ring"

# register access to the top from the ring station: four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.request", "u_ring_master.ack"]
reason = "request and acknowledge of the four-phase register handshake, each through bag_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.frame"]
reason = "the request's address, data and write bit are held in the frame register from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.core_reply_data", "u_ring_master.core_reject"]
reason = "held by the core side from before the acknowledge rises until the request falls"

# the core domain's local reset, seen by the ring station through bag_sync
[[crossing]]
scheme = "reset"
from = ["core_reset"]
reason = "the ring station learns of a core reset through a synchronizer and answers with status 1"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "bag_port"
lef = "build/bag_port/bag_port.lef"
gds = "build/bag_port/final.gds"
lib = { slow = "build/bag_port/bag_port_ss.lib", typical = "build/bag_port/bag_port_tt.lib", fast = "build/bag_port/bag_port_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"
