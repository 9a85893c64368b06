# Top clocks: root buffers and spines over the tile row, the top's own trees, repair at both corners

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source $::env(PNR_HOOKS)

load_corner_views
set tile_view [load_macro_corner_views]
read_db $::env(STAGE_IN)
read_constraints $::env(TOP_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use $scan_flop_sizes
set block [ord::get_db_block]
set db [ord::get_db]

set tiles [find_instances "g_tile*u_tile"]
set top_width [to_microns [[[lindex $tiles 0] getBBox] xMin]]
set row_end [to_microns [[[lindex $tiles end] getBBox] xMax]]
set die_width [to_microns [[$block getDieArea] xMax]]
set die_height [to_microns [[$block getDieArea] yMax]]
set corridor_bottom [expr {$die_height - $corridor_height}]

# A cell put in by hand, on the row and site under the given point
# The cell moves one site east where that brings the pin's M1 bar onto an M3 track, so that
# the drawn way into the pin keeps to the tracks.
proc place_on_row {inst x y pin} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[microns $y] < [$box yMin] || [microns $y] >= [$box yMax]} continue
        if {[microns $x] < [$box xMin] || [microns $x] >= [$box xMax]} continue
        set site [[$row getSite] getWidth]
        set column [expr {([microns $x] - [$box xMin]) / $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
        set bar [pin_bar_x [$inst findITerm $pin]]
        if {($bar - [microns $::stub_m3_offset]) % [microns $::stub_m3_pitch] != 0} {
            $inst setLocation [expr {[$box xMin] + ($column + 1) * $site}] [$box yMin]
        }
        $inst setPlacementStatus FIRM
        return
    }
    error "no row under ($x, $y) for [$inst getName]"
}

# Centre of the tallest M1 shape of a pin
proc pin_bar_x {iterm} {
    set tallest 0
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set height [expr {[$box yMax] - [$box yMin]}]
            if {$height > $tallest} {
                set tallest $height
                set center [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    return [expr {[[[$iterm getInst] getBBox] xMin] + $center}]
}

# Nearest track of a layer at least a given distance away, all in database units
proc track_near {value offset pitch {least 0}} {
    set track [expr {round(double($value - $offset) / $pitch) * $pitch + $offset}]
    if {abs($track - $value) < $least} {
        set track [expr {$track + ($track >= $value ? $pitch : -$pitch)}]
    }
    return $track
}

# Nearest M5 track from a point on one side, clear of the supply straps on M5 and of the risers
# already drawn over the given height, all in database units
set risers {}
proc riser_track {x side y_low y_high} {
    set pitch [microns $::stub_m5_pitch]
    set clearance [microns $::stub_m5_clearance]
    set m5 [layer M5]
    set start [track_near $x [microns $::stub_m5_offset] $pitch]
    for {set step 0} {$step < 100} {incr step} {
        set candidate [expr {$start + $side * $step * $pitch}]
        set clear 1
        foreach net_name {VDD VSS} {
            foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box getTechLayer] ne $m5} continue
                    if {[$box yMax] < $y_low || [$box yMin] > $y_high} continue
                    if {$candidate > [$box xMin] - $clearance && $candidate < [$box xMax] + $clearance} {
                        set clear 0
                    }
                }
            }
        }
        foreach riser $::risers {
            if {abs($candidate - $riser) < 2 * $pitch} {
                set clear 0
            }
        }
        if {$clear} {
            lappend ::risers $candidate
            return $candidate
        }
    }
    error "no free M5 track near [to_microns $x] um"
}

# Drawn way from a buffer's pin to the given straps
# The M5 riser starts on the highest strap and takes a via onto each lower one on its way down.
proc draw_stub {encoder iterm riser centers} {
    set tech [[ord::get_db] getTech]
    set x [pin_bar_x $iterm]
    set y [expr {[[[$iterm getInst] getBBox] yMin] + [microns $::stub_row_track]}]
    set m4 [track_near $y [microns $::stub_m4_offset] [microns $::stub_m4_pitch] 6]
    set heights [lsort -integer -decreasing [lmap center $centers { microns $center }]]
    $encoder newPath [layer M6] ROUTED
    $encoder addPoint $riser [lindex $heights 0]
    $encoder addTechVia [$tech findVia VIA56]
    set junctions {}
    foreach height [lrange $heights 1 end] {
        lappend junctions [$encoder addPoint $riser $height]
    }
    $encoder addPoint $riser $m4
    $encoder addTechVia [$tech findVia VIA45]
    $encoder addPoint $x $m4
    $encoder addTechVia [$tech findVia VIA34]
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia VIA23]
    $encoder addRect {*}$::stub_patch
    $encoder addTechVia [$tech findVia VIA12]
    foreach junction $junctions {
        $encoder newPath $junction ROUTED
        $encoder addTechVia [$tech findVia VIA56]
    }
}

# East strip
# Its blockage kept the rows free for the root buffers until now.
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] xMin] >= [microns $row_end]} {
        odb::dbBlockage_destroy $blockage
    }
}

# Roots, middle buffers and branches
# Each clock port feeds a root buffer in the east strip, whose trunk feeds a middle buffer in
# the middle channel. The middle buffers stand in the corridor band, above the channel's wires. The core_clk middle buffer drives the tiles' clock pins, and a branch
# buffer west of tile 0 drives the top's own sinks of each clock. The SRAM clock pins are taken
# off until the register tree stands.
set tile_master [[lindex $tiles 0] getMaster]
set middle_tile [expr {[llength $tiles] / 2}]
set middle_west [to_microns [[[lindex $tiles [expr {$middle_tile - 1}]] getBBox] xMax]]
set middle_east [to_microns [[[lindex $tiles $middle_tile] getBBox] xMin]]
set root_x [expr {($row_end + $die_width) / 2}]
set middle_x [expr {($middle_west + $middle_east) / 2}]
set branch_x [expr {$top_width - $branch_inset}]
set buffer_y [expr {$corridor_bottom - 0.5}]
set middle_y [expr {$corridor_bottom + 0.135}]
set sram_pins {}
set sinks {}
foreach clock {core_clk cfg_clk} {
    set port_net [[$block findBTerm $clock] getNet]
    set loads [$port_net getITerms]
    foreach kind {spine row top} {
        set clock_net($kind) [odb::dbNet_create $block ${clock}_$kind]
        $clock_net($kind) setSigType CLOCK
    }

    set root [odb::dbInst_create $block [$db findMaster $spine_root_buffer] ${clock}_root]
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $clock_net(spine)
    place_on_row $root $root_x $buffer_y Y

    set middle [odb::dbInst_create $block [$db findMaster $spine_middle_buffer] ${clock}_middle]
    [$middle findITerm A] connect $clock_net(spine)
    [$middle findITerm Y] connect $clock_net(row)
    place_on_row $middle $middle_x $middle_y Y

    set branch [odb::dbInst_create $block [$db findMaster $branch_buffer] ${clock}_branch]
    [$branch findITerm A] connect $clock_net(row)
    [$branch findITerm Y] connect $clock_net(top)
    place_on_row $branch $branch_x $buffer_y A

    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        $iterm disconnect
        if {$master eq $tile_master} {
            $iterm connect $clock_net(row)
        } elseif {[$master isBlock]} {
            lappend sram_pins $iterm
        } else {
            $iterm connect $clock_net(top)
            dict lappend sinks $clock $inst
        }
    }
    set_dont_touch [list ${clock}_root ${clock}_middle ${clock}_branch]
    set buffer_y [expr {$buffer_y - 1.0}]
    set middle_x [expr {$middle_x - 0.5}]
    set middle_y [expr {$middle_y + 0.27}]
}
global_connect

# Middle channel
# Its blockage gives way to the middle buffers and keeps every other cell out of its rows.
set middles [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap clock {core_clk cfg_clk} { $block findInst ${clock}_middle }]]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] <= [microns $middle_west] || [$box xMin] >= [microns $middle_east]} continue
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    set top [$box yMax]
    odb::dbBlockage_destroy $blockage
    foreach inst $middles {
        set cell [$inst getBBox]
        if {[$cell yMin] > $y} {
            odb::dbBlockage_create $block $x0 $y $x1 [$cell yMin]
        }
        if {[$cell xMin] > $x0} {
            odb::dbBlockage_create $block $x0 [$cell yMin] [$cell xMin] [$cell yMax]
        }
        if {[$cell xMax] < $x1} {
            odb::dbBlockage_create $block [$cell xMax] [$cell yMin] $x1 [$cell yMax]
        }
        set y [$cell yMax]
    }
    odb::dbBlockage_create $block $x0 $y $x1 $top
}

# Spine wires
# The corridor's routing blockage gives way to the straps, and stays on the rest of the band
# with some clearance on each side of them.
create_ndr -name clock_spine -width [list $spine_layer $spine_width]
set spine_layer_db [layer $spine_layer]
set rule [[$block findNonDefaultRule clock_spine] getLayerRule $spine_layer_db]
set tap_via [[$db getTech] findVia $spine_tap_via]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $spine_layer_db && [$box yMax] >= [microns $die_height]} {
        odb::dbObstruction_destroy $obstruction
    }
}
set band_bottom $corridor_bottom
foreach center [lsort -real [lmap net_name [dict keys $spine_nets] { strap_center $net_name }]] {
    set low [expr {$center - $spine_width / 2 - $spine_clearance}]
    if {$low > $band_bottom + 0.001} {
        odb::dbObstruction_create $block $spine_layer_db [microns $top_width] [microns $band_bottom] \
            [microns $die_width] [microns $low]
    }
    set band_bottom [expr {$center + $spine_width / 2 + $spine_clearance}]
}
odb::dbObstruction_create $block $spine_layer_db [microns $top_width] [microns $band_bottom] \
    [microns $die_width] [microns $die_height]

# Each strap runs from its westmost to its eastmost point and takes a via at every tile tap.
# Root risers stand east of the root, branch risers west of the tile row, and a middle buffer's
# risers outside its pins.
set strap_top [microns $die_height]
dict for {net_name spec} $spine_nets {
    set net [$block findNet $net_name]
    set center [strap_center $net_name]
    set stubs {}
    set taps {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq $tile_master} {
            set pin_box [$iterm getBBox]
            lappend taps [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            continue
        }
        set name [$inst getName]
        set clock [lindex [split $name _] 0]_clk
        set low [[$inst getBBox] yMin]
        if {[string match *_root $name]} {
            set riser [riser_track [expr {[pin_bar_x $iterm] + [microns [dict get $root_riser $clock]]}] 1 $low $strap_top]
        } elseif {[string match *_branch $name]} {
            set riser [riser_track [microns [expr {$top_width - [dict get $branch_riser $clock]}]] -1 $low $strap_top]
        } elseif {[$iterm isOutputSignal]} {
            set riser [riser_track [expr {[pin_bar_x $iterm] + [microns $middle_riser]}] 1 $low $strap_top]
        } else {
            set riser [riser_track [expr {[pin_bar_x $iterm] - [microns $middle_riser]}] -1 $low $strap_top]
        }
        odb::dbIntProperty_create $net "riser $name" $riser
        lappend stubs [list $iterm $riser]
    }
    set points [lsort -integer [concat $taps [lmap stub $stubs { lindex $stub 1 }]]]

    assign_ndr -ndr clock_spine -net $net_name
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $spine_layer_db ROUTED $rule
    set junctions {}
    foreach x $points {
        set junction [$encoder addPoint $x [microns $center]]
        if {$x in $taps} {
            lappend junctions $junction
        }
    }
    foreach junction $junctions {
        $encoder newPath $junction ROUTED $rule
        $encoder addTechVia $tap_via
    }
    foreach stub $stubs {
        draw_stub $encoder {*}$stub [list $center]
    }
    $encoder end
    set_dont_touch [list $net_name]
    puts [format "spine %s: M6 strap %.3f um wide at y %.3f from %.3f to %.3f um, %d tile taps, driver %s" \
        $net_name $spine_width $center [to_microns [lindex $points 0]] [to_microns [lindex $points end]] \
        [llength $taps] [dict get $spec driver]]
}

# Top trees
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -clk_nets {core_clk_top cfg_clk_top} -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}[tool_options clock_tree]

# SRAM clocks
# Each SRAM gets a strong leaf buffer of its own, fed one tree level above the leaf nearest to
# its clock pins, so that it is clocked a little ahead of the registers around it. Its inputs
# need 50 ps of hold, which an SRAM clocked with its registers takes in hold buffers, and its
# outputs gain setup. Its clock pins load about as much as a whole leaf of registers. The buffer and its net take different names, because a
# netlist cannot give a cell and a wire the same name.
set leaves {}
foreach inst [dict get $sinks core_clk] {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaves [$net getName] [$iterm getInst]
        }
    }
}
set sram_groups {}
foreach iterm $sram_pins {
    dict lappend sram_groups [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $sram_groups {
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e18
    dict for {leaf driver} $leaves {
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $driver
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    set feed [[$nearest findITerm A] getNet]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set driver [lindex [lmap iterm [$feed getITerms] {
            if {![$iterm isOutputSignal]} continue
            $iterm getInst
        }] 0]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set feed [[$driver findITerm A] getNet]
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    lassign [$nearest getLocation] leaf_x leaf_y
    $buffer setOrient [$nearest getOrient]
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
}
global_connect
estimate_with_spines

# Trunk delay
# The top's registers are brought to the tiles' insertion delay by trunk buffers between the
# branch buffer and the tree's root. The tiles' delay counts as the mean arrival at their clock
# pins plus the view's tree, and the top's as the mean arrival at its registers, both from the
# branch input.
set tile_delay [tile_insertion_delay $tile_view]
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
set tile_pins [lmap tile $tiles { get_pins "[$tile getName]/core_clk" }]
set trunks {}
foreach clock {core_clk cfg_clk} {
    set branch [$block findInst ${clock}_branch]
    set pins [lmap inst [dict get $sinks $clock] { get_pins "[$inst getName]/CLK" }]
    set branch_in [get_pins ${clock}_branch/A]
    for {set count 0} {$count < $trunk_limit} {incr count} {
        set start [get_property $branch_in arrival_max_rise]
        set tile_arrival [expr {[mean_arrival $tile_pins] - $start + $tile_delay}]
        set top_arrival [expr {[mean_arrival $pins] - $start}]
        if {$top_arrival >= $tile_arrival - $trunk_step / 2} break
        lassign [$branch getLocation] x y
        set load [lindex [lmap iterm [[[$branch findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }] 0]
        set trunk [insert_buffer -buffer_cell $trunk_buffer -load_pins $load \
            -location [list [to_microns $x] [to_microns $y]] -buffer_name ${clock}_trunk -net_name ${clock}_trunk]
        lappend trunks $trunk
        estimate_with_spines
    }
    puts [format "%s: %d trunk buffers, top registers %.1f ps and tiles %.1f ps behind the branch input" \
        $clock $count $top_arrival $tile_arrival]
}
if {[llength $trunks]} {
    set_dont_touch $trunks
}
detailed_placement
check_legal

# Port budgets now count from the mean arrival of the propagated clock
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
estimate_with_spines
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1

# Repair
# scan_en is left free here, so that the links between scan flops get their hold buffers in
# the same pass as the functional paths. The constraints hold it again afterwards.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_legal
set_case_analysis 0 [get_ports $scan_enable_port]

check_supply {VDD VSS}
check_constrained

# Reports
estimate_with_spines
report_design_area
report_top_utilization
foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_skew -include_internal_latency -scenes $corner -digits 1
}
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(STAGE_OUT).setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(STAGE_OUT).hold.rpt

write_stage $::env(STAGE_OUT)
