# Woldgate-TAP sign-off configuration

include = "signoff/woldgate_tap.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/woldgate_tap.v"
def = "build/flow/final/woldgate_tap.def"
gds = "build/flow/final/woldgate_tap.gds"

[[mode]]
name = "func"
sdc = ["constraints/woldgate_tap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/woldgate_tap_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"

[power]
workload = "test=workload"
