include = ["signoff/bta16_eco1.limits.toml", "signoff/bta16.power.toml", "signoff/bta.common.toml"]
design = "designs/bta16_eco1.json"

[vars]
layout = "build/flow/bta16_eco1"
start = "build/flow/bta16"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the released database that the change starts from
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "netlist and logic are not kept, since the functional change adds gates and registers and rewires the inputs of the loss counters' adders and of two output registers; clock_tree is not kept, since the new registers and leaf buffers join the tree; base_layers is not kept, since new cells, delay cells and wires are added"

# generated files that are committed; the change keeps the grid, so the feed points are the base level's
[[rebuilt]]
committed = "signoff/bta16.power.toml"
built = "$layout/power_sources.toml"

# the clear handshake of ECO 1
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.clear_request", "u_config_sync.clear_acknowledge"]
reason = "request and acknowledge levels of the clear handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.clear_select"]
to = ["u_config_sync.dropped", "u_config_sync.queue_full_cycles"]
reason = "the counter select is held from the accepted write until the handshake is at rest again, and the core applies it only in the cycle after its synchronized request rises"

# the change's own targets: cells added only, none of the start's moved or removed
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
