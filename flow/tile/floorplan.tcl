# tiu_tile floorplan: outline, rows, taps, power grid and pins

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl

load_views
read_verilog $::env(STAGE_IN)
link_design $tile_top
read_constraints $::env(TILE_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Outline
# The core takes the synthesized cell area at the starting utilization over the rows below the
# corridor, so the width is that area over the core height plus both side margins.
set core_top [expr {$tile_height - $corridor_height}]
set core_height [expr {$core_top - $tile_margin_bottom}]
set area [cell_area]
set width [expr {$area / $tile_utilization / $core_height + 2 * $tile_margin_side}]
set width [expr {ceil($width / $tile_width_step - 1e-6) * $tile_width_step}]
puts [format "outline: %.3f x %.3f um for %.1f um2 of cells" $width $tile_height $area]

initialize_floorplan -site $tile_site \
    -die_area [list 0 0 $width $tile_height] \
    -core_area [list $tile_margin_side $tile_margin_bottom [expr {$width - $tile_margin_side}] $core_top]
source $::env(PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

tapcell -distance $tile_tap_distance -tapcell_master $tile_tap_cell -endcap_master $tile_tap_cell

# Corridor blockage over the full width
set block [ord::get_db_block]
odb::dbObstruction_create $block [layer $corridor_layer] \
    0 [microns $core_top] [microns $width] [microns $tile_height]

source flow/tile/pdn.tcl
source flow/tile/pins.tcl

check_supply {VDD VSS}
report_design_area

write_stage $::env(STAGE_OUT)
write_abstract_lef $::env(TILE_LEF)
