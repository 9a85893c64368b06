# Top level layout settings, by stage

# Macro views
# The tile is read as a black box with its abstract until its placed timing view exists.
proc load_macro_views {} {
    foreach lib [concat $::env(MACRO_LIBS) $::env(TILE_LIB)] {
        if {[file exists $lib]} {
            read_liberty $lib
        } else {
            puts "views: $lib is not there yet, so its block has no timing arcs"
        }
    }
}

# Instances whose full name matches a glob pattern, by name
proc find_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Cell area over the row area west of tile 0, taps left out
proc report_top_utilization {} {
    set block [ord::get_db_block]
    set top_width [to_microns [tcl::mathfunc::min {*}[lmap tile [find_instances "g_tile*u_tile"] {
        [$tile getBBox] xMin
    }]]]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[to_microns [$box xMax]] <= $top_width} {
            set row_area [expr {$row_area + [to_microns [$box dx]] * [to_microns [$box dy]]}]
        }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} continue
        if {[to_microns [$box xMax]] > $top_width} continue
        set cell_area [expr {$cell_area + [to_microns [$box dx]] * [to_microns [$box dy]]}]
    }
    puts [format "top region: rows %.1f um2, cells %.1f um2, utilization %.1f%%" \
        $row_area $cell_area [expr {100 * $cell_area / $row_area}]]
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# Floorplan
# Tile origins sit on a 0.432 um grid, the least common multiple of the site width (0.054)
# and the M1, M3 and M5 pitches, so every tile sees the same rows and vertical tracks.
set site_name asap7sc7p5t
set row_height 0.270
set placement_grid 0.432
set top_utilization 0.52
set channel_width 4.0
set east_strip_width 10.0
set corridor_height 4.32
set signal_layers M2-M7

# Macros
# The banks face each other in pairs across a pin channel that takes their hold buffers.
set macro_halo 2.16
set bank_west_margin 5.0
set bank_pin_channel 10.0
set regfile_pin_channel 6.0
set regfile_east_margin 8.0
set track_grid_y 0.048
set tap_master TAPCELL_ASAP7_75t_R

# Pins
set pin_layers_horizontal M4
set pin_layers_vertical {M5 M7}
set clock_pin_layer M4

# Power grid
# M5 and M6 follow the stock ASAP7 straps; M7 at 0.544 um and M8 and M9 at 1.6 um are the
# widths that have passed the deck above M6. The M7 pitch is short enough that both nets
# cross every 64x64 macro, whose own grid ends at its outline.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set m5_offset 0.3
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 1.0
set m7_width 0.544
set m7_pitch 5.4
set m7_offset 2.0
set upper_width 1.6
set upper_pitch 21.6
set upper_offset 5.0

# Placement
set place_density 0.62
set place_seed 1
