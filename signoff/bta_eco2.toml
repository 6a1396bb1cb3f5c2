include = ["signoff/bta_eco2.limits.toml", "signoff/bta.power.toml", "signoff/bta.common.toml"]
design = "designs/bta_eco2.json"

[vars]
layout = "build/flow/bta_eco2"
start = "build/flow/bta"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the released layout that the change starts from; only wires and vias on Metal1 to Metal4 may differ
[frozen]
start = "$start/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "netlist and logic are not kept, since the change wires a spare flop, a spare multiplexer and a tie net of one spare cluster in front of the slot strobe register's data input"

# generated files that are committed; the change keeps the grid, so the feed points are the base level's
[[rebuilt]]
committed = "signoff/bta.power.toml"
built = "$layout/power_sources.toml"

# the change's own targets: spare cells and wires only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
