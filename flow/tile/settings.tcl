# tiu_tile layout settings, by stage

# Floorplan
# The tile height is that of the row, 544 rows of 0.27 um, which also falls on the M4 and M6
# track pitches (0.048 and 0.064 um). With ten tiles in the row it keeps the die within 3.5 times
# as wide as tall. The width follows from the synthesized cell area at the starting utilization
# and is rounded up to 0.432 um, a whole number of sites and M5 tracks.
set tile_top tiu_tile
set tile_height 146.88
set tile_utilization 0.58
set tile_width_step 0.432
set tile_site asap7sc7p5t
set tile_margin_bottom 0.54
set tile_margin_side 1.08
set tile_tap_cell TAPCELL_ASAP7_75t_R
set tile_tap_distance 25

# North clock corridor
# The top runs the core_clk spine over every tile in this band on M6. The core stops below it,
# so it holds no cells, rails or straps, and an M6 blockage keeps the router out.
set corridor_height 4.32
set corridor_layer M6

# Routing
set signal_layers M2-M6
set top_routing_layer M6

# Pins
# A forward bundle enters on the west edge and leaves on the east edge on the same track; the
# return bundles run the other way. Pairs alternate between the two layers, bottom to top in
# this bundle order, and the scan bundles are spread over the height, one chain per band.
set pin_layers {M4 M6}
set pin_bundle_order {reset load vertex edge ray hit return scan_en}
set pin_spread_bundles {scan scan_return}
set pin_return_bundles {return scan_return}
set pin_strap_clearance 0.1
set clock_port core_clk
set clock_pin_layer M5

# Power grid
set pdn_rail_width 0.018
set pdn_rail_pitch 0.54
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513

# Scan
# Plain flops become scan flops of the same drive. The two scan-return registers of every chain
# are shift registers already and stay plain.
set scan_chains 8
set scan_flop_pattern {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$}
set scan_flop_replacement {SDFH\1}
set scan_plain_pattern {*scan_return*}
set scan_enable_port scan_en_in
set scan_in_port scan_in
set scan_out_port scan_out

# Placement
set place_density 0.68
set place_seed 1
set place_port_buffer BUFx2_ASAP7_75t_R

# Clock tree
# The top drives the tile's clock pin from its spine, so the tree starts at the pin with a strong
# root. Clock wires are estimated on M5, whose resistance is about a third of the platform's mean
# clock wire value, and the skew bound keeps the tree from trading skew for slack, because every
# copy of the tile must show the top the same insertion delay.
set cts_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 12
set cts_max_skew 25

# Repair after the tree
# Flat timing of the row sees hold 4 to 6 ps worse than the tile alone, hence the hold margin.
set repair_setup_margin 5
set repair_hold_margin 10

# Routing
# Clock nets keep to M4 and above, where the tree's wires were estimated. The capacity cuts
# follow the congestion map of the first global route (see the tile's run records).
set clock_layers M4-M6
set route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25}

# Finish
# Only plain fillers go in after detailed routing; decap cells draw M1 that can clash with the
# router's pin access wires. Each threshold flavour needs its own, to continue its implant.
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Views
set view_corners {SS TT FF}
