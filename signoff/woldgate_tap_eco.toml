# Woldgate-TAP sign-off of the metal-only change on the base layers

include = ["signoff/woldgate_tap.limits.toml", "signoff/woldgate_tap.common.toml"]
name = "woldgate_tap-eco"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/woldgate_tap_merged.v"
def = "build/eco/flow/final/woldgate_tap.def"
gds = "build/eco/flow/final/woldgate_tap.gds"

# Power on the workload run of the copy's bench, whose runs name the copy's
# cases
[power]
workload = "test=workload,cases=cases"

# The start is a copy of the base's final DEF, kept where the change writes
# nothing, because the timer can't read the flow's own database.
[frozen]
start = "build/eco/base/woldgate_tap.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change keeps every cell, its place and orientation, the fill, the pins and the clock tree of the base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
