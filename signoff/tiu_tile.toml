# Sign-off of the hardened intersection tile
include = "signoff/tiu_tile.limits.toml"
design = "designs/tiu_tile.json"

[files]
synth = "build/tiu_tile/1_synth.v"
def = "build/tiu_tile/6_final.def"
gds = "build/tiu_tile/6_final.gds"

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
