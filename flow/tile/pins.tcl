# tiu_tile pins: each bundle bit enters and leaves on one track, and the clock enters at the corridor

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [to_microns [$die xMax]]

# Pairs by name: <bundle>_in and <bundle>_out with the same bit
set pairs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq $clock_port} continue
    if {![regexp {^(.+)_(in|out)(\[[0-9]+\])?$} $name -> bundle direction bit]} {
        error "port $name belongs to no bundle"
    }
    dict set pairs $bundle $bit $direction $name
}

proc bit_order {bits} {
    return [lsort -integer [lmap bit $bits { expr {$bit eq "" ? 0 : [string range $bit 1 end-1]} }]]
}

proc pair_list {pairs bundle} {
    set list {}
    foreach number [bit_order [dict keys [dict get $pairs $bundle]]] {
        set bit [expr {[dict exists $pairs $bundle ""] ? "" : "\[$number\]"}]
        set ends [dict get $pairs $bundle $bit]
        if {[dict size $ends] != 2} {
            error "bundle $bundle bit $bit has no twin"
        }
        lappend list [list $bundle [dict get $ends in] [dict get $ends out]]
    }
    return $list
}

set ordered {}
foreach bundle $pin_bundle_order {
    lappend ordered {*}[pair_list $pairs $bundle]
}
set spread {}
foreach bundle $pin_spread_bundles {
    lappend spread {*}[pair_list $pairs $bundle]
}
foreach bundle [dict keys $pairs] {
    if {$bundle ni $pin_bundle_order && $bundle ni $pin_spread_bundles} {
        error "bundle $bundle has no place in the pin order"
    }
}

# The spread pairs go in at equal steps among the others
set total [expr {[llength $ordered] + [llength $spread]}]
set slots {}
set next 0
foreach pair $ordered {
    while {$next < [llength $spread] && [llength $slots] >= round(($next + 0.5) * $total / [llength $spread] - 0.5)} {
        lappend slots [lindex $spread $next]
        incr next
    }
    lappend slots $pair
}
lappend slots {*}[lrange $spread $next end]

# Tracks free for pins: on the layer's grid, inside the core height, off the M6 straps
set strap_bands {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni $pin_layers} continue
            lappend strap_bands [list [[$box getTechLayer] getName] \
                [expr {[to_microns [$box yMin]] - $pin_strap_clearance}] \
                [expr {[to_microns [$box yMax]] + $pin_strap_clearance}]]
        }
    }
}
set low [expr {$tile_margin_bottom + 0.5}]
set high [expr {$tile_height - $corridor_height - 0.5}]
set free {}
foreach layer_name $pin_layers {
    set tracks {}
    foreach y [[$block findTrackGrid [layer $layer_name]] getGridY] {
        set y [to_microns $y]
        if {$y < $low || $y > $high} continue
        set blocked 0
        foreach band $strap_bands {
            lassign $band band_layer bottom top
            if {$band_layer eq $layer_name && $y >= $bottom && $y <= $top} { set blocked 1 }
        }
        if {!$blocked} { lappend tracks $y }
    }
    dict set free $layer_name $tracks
}

# Nearest free track to each slot's height, layers taken in turn
set step [expr {($high - $low) / [llength $slots]}]
set index 0
foreach pair $slots {
    lassign $pair bundle in_port out_port
    set layer_name [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set target [expr {$low + ($index + 0.5) * $step}]
    set tracks [dict get $free $layer_name]
    set best -1
    set best_distance 1e9
    for {set i 0} {$i < [llength $tracks]} {incr i} {
        set distance [expr {abs([lindex $tracks $i] - $target)}]
        if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "no free $layer_name track left for $in_port"
    }
    set y [lindex $tracks $best]
    dict set free $layer_name [lreplace $tracks $best $best]

    if {$bundle in $pin_return_bundles} {
        set in_x $die_width
        set out_x 0
    } else {
        set in_x 0
        set out_x $die_width
    }
    place_pin -pin_name $in_port -layer $layer_name -location [list $in_x $y] -force_to_die_boundary
    place_pin -pin_name $out_port -layer $layer_name -location [list $out_x $y] -force_to_die_boundary
    incr index
}
puts "pins: $index pairs on [join $pin_layers { and }]"

# Clock pin across the corridor, on the M5 track nearest the middle
set clock_tracks [[$block findTrackGrid [layer $clock_pin_layer]] getGridX]
set middle [microns [expr {$die_width / 2}]]
set clock_x [lindex $clock_tracks 0]
foreach x $clock_tracks {
    if {abs($x - $middle) < abs($clock_x - $middle)} { set clock_x $x }
}
place_pin -pin_name $clock_port -layer $clock_pin_layer \
    -location [list [to_microns $clock_x] [expr {$tile_height - $corridor_height / 2}]] \
    -pin_size [list [to_microns [[layer $clock_pin_layer] getWidth]] $corridor_height]
