# Woldgate-TAP sign-off configuration

include = ["signoff/woldgate_tap.limits.toml", "signoff/woldgate_tap.common.toml"]
design = "design.json"
patience = 3

# The flow's folder under build; a copy of a run can be judged with -D flow=NAME
[vars]
flow = "flow"

[files]
synth = "build/$flow/synth/woldgate_tap.v"
def = "build/$flow/final/woldgate_tap.def"
gds = "build/$flow/final/woldgate_tap.gds"

# Power on the workload run of the bench
[power]
workload = "test=workload"
