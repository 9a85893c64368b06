# Top pins: clocks at the northeast corner, every other port on the west edge

set die [$block getDieArea]
set die_width [to_microns [$die xMax]]
set die_height [to_microns [$die yMax]]

# Clocks
# Both clocks come in on the east edge just below the clock corridor, beside the root buffers
# of the east strip.
set y [expr {$die_height - $corridor_height - 1.0}]
foreach clock {core_clk cfg_clk} {
    place_pin -pin_name $clock -layer $clock_pin_layer -location [list $die_width $y] \
        -force_to_die_boundary
    set y [expr {$y - 1.0}]
}

# West edge
# Fill pins take the south half, next to the record banks; ray, hit, register access, scan
# and resets take the north half.
set half [expr {$die_height / 2}]
set fill_pins [lmap port [get_ports fill_*] { get_full_name $port }]
set north_pins [lmap port [get_ports {ray_* hit_* csr_* scan_* *_rst_n}] { get_full_name $port }]
set_io_pin_constraint -pin_names $fill_pins -region left:0-$half
set_io_pin_constraint -pin_names $north_pins -region left:$half-$die_height
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1.0

# Pin sides
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    dict incr sides [expr {[$box xMin] == 0 ? "west" : [$box xMax] == [$die xMax] ? "east" : "other"}]
}
puts "pins: [dict get $sides west] on the west edge, [dict get $sides east] on the east edge"
