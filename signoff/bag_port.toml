include = "signoff/bag_port.limits.toml"
design = "designs/bag_port.json"

[files]
synth = "build/bag_port/synth.v"
def = "build/bag_port/final.def"
gds = "build/bag_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bag_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bag_port.shift.sdc"]

# Port budgets: the top's budgets plus the top's port buffer and wire (95 ps) and the partition's clock
# offset from the top's mean arrival (30 ps), and 20 ps more for the top on ingress inputs. Derived in the
# specification, section Port budgets.
[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [-0.010, 0.570]
output_ns = [-0.010, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "eg_*"
modes = ["func"]
output_ns = [-0.010, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [-0.010, 0.2824]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan: the top's 30% plus up to 500 um of wire along the spine (290 ps) and the clock offset (30 ps);
# the ring chain's 3 ns against clk_ring is looser still
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.010, 0.2824]
output_ns = [-0.010, 0.2824]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ig_*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "eg_*"
modes = ["shift"]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "slot_*"
modes = ["shift"]
input_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# register access from the ring: four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "request and acknowledge of the four-phase register handshake, each through bag_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "held by the ring side from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_read_data"]
reason = "held by the core side from before the acknowledge rises until the request falls"

# the core domain's local reset, seen by the ring side through bag_sync
[[crossing]]
scheme = "reset"
from = ["core_reset"]
reason = "the ring side learns of a core reset through a synchronizer and answers with status 1"

# port_id is tied at the top and never changes.
[[crossing]]
scheme = "static"
from = ["port_id"]
reason = "tied to the port number at the top"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"

# activity for power: the workload run's loaded window at the shortest legal slot
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
