include = "signoff/bag_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bag_top/synth.v"
def = "build/bag_top/final.def"
gds = "build/bag_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bag_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bag_top.shift.sdc"]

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
