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

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"
