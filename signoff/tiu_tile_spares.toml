# Sign-off of release 1.2 of the tile: the routed 1.0 tile with spare cells
include = "signoff/tiu_tile.limits.toml"
design = "designs/tiu_tile.json"

[files]
synth = "build/tiu_tile/1_synth.v"
def = "build/tiu_tile_spares/6_final.def"
gds = "build/tiu_tile_spares/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/tiu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tiu_tile_shift.sdc"]

# Scan flip-flops and chains come after synthesis
[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in*", "scan_out*", "scan_en_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Port budgets of the hop between tiles, as derived in the tile's constraints

[[timing.port]]
name = ["reset_in", "ray_in*", "hit_in*", "vertex_in*", "edge_in*", "load_in*", "scan_in*", "return_in*", "scan_return_in*", "reset_out", "ray_out*", "hit_out*", "vertex_out*", "edge_out*", "load_out*", "scan_out*", "return_out*", "scan_return_out*"]
modes = ["func", "shift"]
input_ns = [0.04, 0.125]
output_ns = [0.0, 0.075]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# The running hit's own valid, slot, index and last-pass bits are not read: every tile takes
# them from its own copy of the ray, which travels down its pipeline to the merge.
[[allow]]
what = "unread_input"
names = ["hit_in[35]", "hit_in[34]", "hit_in[33]", "hit_in[32]", "hit_in[31]", "hit_in[30]", "hit_in[29]", "hit_in[28]"]
reason = "the tile takes valid, slot, index and last pass of the running hit from its own copy of the ray"

# The routed 1.0 tile is the start. Only the spare groups are added, each with its two tie cells
# and tie nets, so the spares are the only exception: their flip-flops are new cells that the
# clock tree check would otherwise count, though their clock pins are tied low.
[frozen]
start = "build/tiu_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*"]
reason = "spare cells of release 1.2, off the clock tree and the scan chains with every input tied low or high"

# Targets of the spare stage, as planned in build/tiu_tile_spares/1_place.plan before routing:
# 12 groups of 14 spares and 2 tie cells, no released cell moved, removed or resized, and the
# 24 new tie nets the only nets routed
[[goal]]
figure = "cells_added"
min = 192
max = 192

[[goal]]
figure = "cells_removed"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0

[[goal]]
figure = "cells_resized"
min = 0
max = 0

[[goal]]
figure = "nets_rerouted"
min = 24
max = 24

# The released nets routed again: the nets routed less the new tie nets
[[goal]]
figure = "released_nets_rerouted"
value = "nets_rerouted - 24"
min = 0
max = 0
