# the 16-beam level at 160 MHz: the settings of bta16, then only what differs from them
source $::env(FLOW_DIR)/bta16/setup.tcl

# the level's constraints
set sdc constraints/bta16_160_func.sdc
set modes {func constraints/bta16_160_func.sdc shift constraints/bta16_160_shift.sdc}

# Global placement density. At 6.25 ns the repair adds buffers that bta16 does not need, in the same outline, and at
# 0.55 the final global route kept 1 track over the held-back capacity at the flow's seed, and 0, 1 and 8 at seeds 2,
# 3 and 4, on spots scattered over the die. Spread at 0.52, it ends with none at all four seeds.
set place_density 0.52
