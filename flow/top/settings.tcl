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

# Both corners' views of the SRAMs and the tile, for the stages that repair setup and hold
# together. The tile's views come from its own clock tree; before they exist the placed tile's
# ideal-clock view stands in at both corners.
proc load_macro_corner_views {} {
    foreach corner {slow fast} {
        foreach lib $::env(MACRO_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
    set slow_view $::env(TILE_VIEW_SLOW)
    set fast_view $::env(TILE_VIEW_FAST)
    if {![file exists $slow_view] || ![file exists $fast_view]} {
        puts "views: the tile's corner views are not there yet, so its placed estimate stands in"
        set slow_view $::env(TILE_LIB)
        set fast_view $::env(TILE_LIB)
    }
    read_liberty -corner slow $slow_view
    read_liberty -corner fast $fast_view
    return $slow_view
}

# Mean insertion delay of the tile's tree in a view, from its clock tree path arcs
proc tile_insertion_delay {view} {
    set file [open $view]
    set text [read $file]
    close $file
    set values {}
    set start 0
    while {[set start [string first "_clock_tree_path;" $text $start]] >= 0} {
        set open [expr {[string first "values(\"" $text $start] + 8}]
        set numbers [split [string range $text $open [expr {[string first "\"" $text $open] - 1}]] ,]
        lappend values [lindex $numbers [expr {[llength $numbers] / 2}]]
        incr start
    }
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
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
set middle_channel_width 8.0
set middle_grid_halo 0.54
set east_strip_width 9.0
set corridor_height 4.32
set signal_layers M2-M7
set tile_edge_keepout 1.08
set tile_edge_layers {M2 M3 M5}

# Macros
# The banks face each other in pairs across a pin channel that takes their hold buffers. At the
# tile row's height the bank row, not the area rule, would set the top region's width with wider
# channels, and the region would start under 52%.
set macro_halo 2.16
set bank_west_margin 5.0
set bank_pin_channel 8.0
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
# The M6 straps pair up at the tile's own heights, so that the tile pins on M6, which keep clear
# of the tile's straps, also keep clear of the top's straps in the middle channel.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 1.053
set m7_width 0.544
set m7_pitch 5.4
set m7_offset 2.0
set upper_width 1.6
set upper_offset 5.0

# M8 and M9 carry only the supply, so their pitch follows the drop at the register files. At
# 21.6 um the current of each one came down through a single M8 strap and dropped 2.4% of VDD,
# and at 10.8 um it dropped 1.05% on the same layout.
set upper_pitch 10.8

# The SRAMs draw their current through the M4 bars of their supply pins, and each bar reaches
# the grid only where an M5 strap crosses it, so the straps over them are twice as dense as the
# core's and wider, and their M6 straps twice as dense. Denser M6 or wider M5 there congested
# the routes past the record banks.
set sram_m5_width 0.216
set sram_m5_pitch 1.08
set sram_m6_pitch 2.7

# Scan
# Plain flops become scan flops of the same drive. Chains 0 to 7 lead the tile row's chains and
# chain 8 holds the cfg_clk flops. Lanes of about 5 um keep each hop short.
set scan_chains 8
set cfg_chain 8
set scan_flop_pattern {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$}
set scan_flop_replacement {SDFH\1}
set scan_plain_pattern {}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_lane_height 5.0

# Synthesis keeps to the plain flops, so the scan flops come back into use for the repairs
# after the swap.
set scan_flop_sizes {SDFHx*_ASAP7_75t_R SDFHx*_ASAP7_75t_L}

# Placement
set place_density 0.62
set place_seed 1

# Clock spines
# Root buffers in the east strip drive a trunk each west along the corridor to a middle buffer
# in the middle channel. The core_clk middle buffer drives the row strap, which runs both ways
# from the middle of the row, taps every tile in order and ends at the branch buffer west of
# tile 0. The cfg_clk middle buffer drives a strap west to its branch buffer. So no tap is
# farther than half the row from a buffer, and neighbouring tiles differ only by the wire
# between them. M6 takes only the widths of its width table, so every strap is 0.544 um wide,
# its widest entry. The sign-off extraction prices M6 at its minimum width whatever the drawn
# width, and it keeps one path of any ring of wire, so every net is one strap without a ring.
# Each net is given as its strap's depth below the die edge (its centre goes to the nearest M6
# track), its driver and its loads, where "tiles" stands for every tile's clock pin.
set spine_layer M6
set spine_width 0.544
set spine_clearance 0.1
set spine_nets {
    core_clk_spine {depth 0.752 driver core_clk_root loads {core_clk_middle}}
    cfg_clk_spine {depth 1.584 driver cfg_clk_root loads {cfg_clk_middle}}
    core_clk_row {depth 2.416 driver core_clk_middle loads {tiles core_clk_branch}}
    cfg_clk_row {depth 3.248 driver cfg_clk_middle loads {cfg_clk_branch}}
}
set spine_track_offset 0.016
set spine_track_pitch 0.064
set spine_tap_via VIA56
set spine_root_buffer BUFx16f_ASAP7_75t_L
set spine_middle_buffer BUFx16f_ASAP7_75t_L

# Drawn ways from the buffer pins to the straps
# The router keeps only wire that lies between pins, so a strap without tile taps would be
# taken up whole and routed again at minimum width. Each buffer pin on a spine therefore gets a
# drawn stack from its M1 pin to M4, an M4 jog and an M5 riser to its strap. Risers keep clear
# of the supply straps on M5 and of each other. Root risers stand east of the root pin, middle
# risers west of the input pin and east of the output pin, and branch risers west of the tile
# row but east of the end of the top region's M6 supply straps.
set stub_row_track 0.153
set stub_m3_offset 0.009
set stub_m3_pitch 0.036
set stub_m4_offset 0.012
set stub_m4_pitch 0.048
set stub_m5_offset 0.012
set stub_m5_pitch 0.048
set stub_m5_clearance 0.1
set stub_patch {-14 -9 23 9}
set root_riser {core_clk 0.6 cfg_clk 0.25}
set middle_riser 0.3
set branch_riser {core_clk 0.9 cfg_clk 1.3}

# Placement estimates do not follow the drawn spines, so each estimate is followed by a
# distributed RC model of them. Its resistance is the platform's M6 value scaled to the straps'
# width, and its capacitance the M6 value per length.
set spine_resistance [expr {1.18619e-2 * 0.032 / 0.544}]
set spine_capacitance 1.76146e-1
set stub_resistance 1.93005e-2
set stub_capacitance 1.71593e-1
set branch_buffer BUFx12f_ASAP7_75t_L
set branch_inset 4.0

# Centre of a spine net's strap, on the nearest M6 track
proc strap_center {net_name} {
    set die_height [to_microns [[[ord::get_db_block] getDieArea] yMax]]
    set depth [dict get $::spine_nets $net_name depth]
    expr {round(($die_height - $depth - $::spine_track_offset) / $::spine_track_pitch) \
        * $::spine_track_pitch + $::spine_track_offset}
}

# Index of a tile instance in the row
proc tile_index {inst} {
    regexp {g_tile\D*(\d+)} [$inst getName] -> index
    return $index
}

# Spine parasitics
# Each strap is a chain of RC sections from its driver's riser through its taps in order, west
# and east. A buffer pin reaches its strap by a stub of M5, whose riser position is kept on the
# net as a property by the clock stage.
proc spef_name {name} {
    return [string map {[ \\[ ] \\] / \\/} [string map {\\ {}} $name]]
}
proc write_spine_parasitics {file_name} {
    set block [ord::get_db_block]
    set file [open $file_name w]
    puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"[$block getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
    dict for {net_name spec} $::spine_nets {
        set net [$block findNet $net_name]
        set center [microns [strap_center $net_name]]
        set points {}
        set conn {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [$iterm getBBox]
            set pin "[spef_name [$inst getName]]:[[$iterm getMTerm] getName]"
            lappend conn "*I $pin [expr {[$iterm isOutputSignal] ? "O" : "I"}]"
            set property [odb::dbIntProperty_find $net "riser [$inst getName]"]
            if {$property ne "NULL"} {
                set x [$property getValue]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set stub [to_microns [expr {abs($center - $y) + abs($x - ([$box xMin] + [$box xMax]) / 2)}]]
            } else {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set stub 0
            }
            if {[$iterm isOutputSignal]} {
                set driver [list $x $pin $stub]
            } else {
                lappend points [list $x $pin $stub]
            }
        }

        # Driver node and its stub to the strap
        set caps {}
        set resistors {}
        lassign $driver driver_x driver_pin driver_stub
        set node 1
        set driver_node "${net_name}:$node"
        lappend resistors [list $driver_node $driver_pin [expr {max(0.001, $driver_stub * $::stub_resistance)}]]
        lappend caps [list $driver_node [expr {$driver_stub * $::stub_capacitance}]]

        # Chains west and east of the driver
        set west [lsort -integer -decreasing -index 0 [lmap point $points {
            if {[lindex $point 0] > $driver_x} continue
            set point
        }]]
        set east [lsort -integer -increasing -index 0 [lmap point $points {
            if {[lindex $point 0] <= $driver_x} continue
            set point
        }]]
        foreach chain [list $west $east] {
            set previous $driver_node
            set previous_x $driver_x
            foreach point $chain {
                lassign $point x pin stub
                set here "${net_name}:[incr node]"
                set length [to_microns [expr {abs($previous_x - $x)}]]
                lappend resistors [list $previous $here [expr {max(0.001, $length * $::spine_resistance)}]]
                lappend caps [list $previous [expr {$length * $::spine_capacitance / 2}]]
                lappend caps [list $here [expr {$length * $::spine_capacitance / 2}]]
                lappend resistors [list $here $pin [expr {max(0.001, $stub * $::stub_resistance)}]]
                lappend caps [list $here [expr {$stub * $::stub_capacitance}]]
                set previous $here
                set previous_x $x
            }
        }

        set total [tcl::mathop::+ 0 {*}[lmap cap $caps { lindex $cap 1 }]]
        puts $file "*D_NET [spef_name $net_name] [format %.4f $total]\n*CONN"
        puts $file [join $conn \n]
        puts $file "*CAP"
        set index 0
        foreach cap $caps {
            puts $file "[incr index] [lindex $cap 0] [format %.5f [lindex $cap 1]]"
        }
        puts $file "*RES"
        set index 0
        foreach resistor $resistors {
            puts $file "[incr index] [lindex $resistor 0] [lindex $resistor 1] [format %.6f [lindex $resistor 2]]"
        }
        puts $file "*END\n"
    }
    close $file
}

proc estimate_with_spines {{source placement}} {
    estimate_parasitics -$source
    write_spine_parasitics $::env(STAGE_OUT).spines.spef
    read_spef $::env(STAGE_OUT).spines.spef
}

# Top trees
# The top's trees start at the west end of the spines and are built on M5 estimates, like the
# tile's. A chain of trunk buffers then brings the top's mean insertion delay up to the tiles'.
set cts_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 12
set cts_max_skew 25
set trunk_buffer BUFx4_ASAP7_75t_L
set trunk_limit 16
set trunk_step 15
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# Tree levels between an SRAM's leaf buffer and the leaf nearest to it. At the clock stage of
# the first ten-tile layout, 0 took 2,313 hold buffers (801 endpoints), 1 took 1,893 (514) and
# 2 took 1,761 (501), with the SRAMs about 30 and 55 ps ahead of the registers.
set sram_clock_levels 1

# Repair after the tree
set repair_setup_margin 5
set repair_hold_margin 10

# Routing
# The top's tree keeps to M4 and above, where it was estimated, and every layer keeps a quarter
# of its tracks back, as on the platform.
set clock_layers M4-M7
set route_adjustments {M2-M7 0.25}
set route_iterations 64

# Finish
# Only plain fillers go in after detailed routing, because decap cells draw M1 that can clash
# with the router's ways into pins. Each threshold flavour needs its own, for its implant layer.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
