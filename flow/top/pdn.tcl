# Top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails with M5 and M6 straps serve the top region, the middle channel and the east strip. The M7 straps run over
# the whole die and pick up the tiles' M6 straps, and M8 and M9 bring the supply from the
# block pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $upper_width -pitch $upper_pitch -offset $upper_offset \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $upper_width -pitch $upper_pitch -offset $upper_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the V6 and V8 cut spacing, so those cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The halo spans half a channel on each side, so the top's M5 and M6 straps stay out of the
# channels, which carry only straight signal wires. The middle channel keeps a narrow halo, so
# that both nets' M7 straps cross its straps and rails, which supply the middle clock buffers.
set tiles [find_instances "g_tile*u_tile"]
set tile_box [[lindex $tiles 0] getBBox]
set next_box [[lindex $tiles 1] getBBox]
set tile_grid_halo [expr {min($macro_halo, [to_microns [expr {[$next_box xMin] - [$tile_box xMax]}]] / 2)}]
set middle_tile [expr {[llength $tiles] / 2}]
set other_indices [lmap tile $tiles {
    set index [tile_index $tile]
    if {$index == $middle_tile - 1 || $index == $middle_tile} continue
    set index
}]
# The grid matches instance names as regular expressions, on the escaped names and with
# backslashes taken out of the pattern, so the brackets are matched by any character.
proc tile_pattern {indices} {
    return "^g_tile..([join $indices |])...u_tile$"
}
define_pdn_grid -macro -name tiles -instances [tile_pattern $other_indices] -voltage_domains CORE \
    -halo $tile_grid_halo
define_pdn_grid -macro -name tile_west_of_middle -instances [tile_pattern [expr {$middle_tile - 1}]] \
    -voltage_domains CORE -halo [list $tile_grid_halo $tile_grid_halo $middle_grid_halo $tile_grid_halo]
define_pdn_grid -macro -name tile_east_of_middle -instances [tile_pattern $middle_tile] \
    -voltage_domains CORE -halo [list $middle_grid_halo $tile_grid_halo $tile_grid_halo $tile_grid_halo]
foreach grid {tiles tile_west_of_middle tile_east_of_middle} {
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}

# SRAMs
# Their supply pins are M4 bars across the macro, which M5 straps cross. The grid halo is one
# row short of the row cut, so the last rail before a macro keeps its vias up to M5.
define_pdn_grid -macro -name srams -cells {fakeram_256x128 fakeregfile_64x64} -voltage_domains CORE \
    -halo [expr {$macro_halo - $row_height}]
add_pdn_stripe -grid srams -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $m5_offset
add_pdn_stripe -grid srams -layer M6 -width $m6_width -pitch $sram_m6_pitch -offset $m6_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen
