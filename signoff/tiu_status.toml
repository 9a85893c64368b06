# Sign-off of release 1.3 of the top: the routed 1.2 top with the STATUS fix in its spare cells, and
# the 1.2 tile
include = "signoff/tiu.limits.toml"
design = "designs/tiu_status.json"
patience = 3

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/tiu_status/1_synth.v"
def = "build/tiu_status/6_final.def"
gds = "build/tiu_status/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/tiu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tiu_shift.sdc"]

# Memories, with our own models written from their Liberty pins

[[macro]]
name = "fakeram_256x128"
model = ["build/tiu_status/src/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/tiu_status/src/rtl/macros/fakeregfile_64x64.sv"]

# The hardened tile of release 1.2, with its spare cells, judged by its own level's run
[[macro]]
name = "tiu_tile"
lef = "build/tiu_tile_spares/tiu_tile.lef"
gds = "build/tiu_tile_spares/6_final.gds"
lib = { slow = "build/tiu_tile_spares/views/tiu_tile_SS.lib", typical = "build/tiu_tile_spares/views/tiu_tile_TT.lib", fast = "build/tiu_tile_spares/views/tiu_tile_FF.lib" }
report = "build/signoff/tiu_tile_spares/report.json"

# Budgets of the ports that the specification leaves open: half a cycle of their clock in
# functional mode, and half the shift period in scan shift

[[timing.port]]
name = ["core_rst_n", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["cfg_rst_n", "scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Register access: every response is OKAY and protection is ignored. A write changes only the
# byte lanes whose strobe is set, and every writable bit (CONTROL.enable and the two ERROR bits)
# sits in lane 0, so only the lane 0 strobe and data bits 1:0 are read.

[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["csr_awprot", "csr_arprot", "csr_wstrb[1]", "csr_wstrb[2]", "csr_wstrb[3]", "csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "protection is ignored, lanes 1 to 3 hold no writable bit, and no register holds write data above bit 1"

# Scan flip-flops and chains come after synthesis
[[inserted]]
hold = { scan_en = 0, "g_tile*.u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement; a tile's scan inputs then come from the last top flop of its chain, and the tile reads them only in scan shift"

# The routed 1.2 top is the start. The fix takes spare cells that are already placed and changes
# metal and vias alone, so the base layers are kept as well and nothing is excepted.
[frozen]
start = "build/tiu_spares/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# Targets of the fix, as planned in build/tiu_status/1_rewire.nets before routing: no cell added,
# removed, moved or resized, and only the nets that the fix rewires routed again
[[goal]]
figure = "cells_added"
min = 0
max = 0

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
min = 19
max = 19
