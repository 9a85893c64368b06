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

# Drawn way from an end buffer's pin to the given straps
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

# Roots, spines and branches
# Each clock port feeds a root buffer in the east strip, which drives the spine. The core_clk
# spine carries the tiles' clock pins, and a branch buffer at the west end of each spine drives
# the top's own sinks. The SRAM clock pins are taken off until the register tree stands.
set tile_master [[lindex $tiles 0] getMaster]
set root_x [expr {($row_end + $die_width) / 2}]
set root_y [expr {$corridor_bottom - 0.5}]
set branch_x [expr {$top_width - $branch_inset}]
set branch_y $root_y
set sram_pins {}
set sinks {}
foreach clock {core_clk cfg_clk} {
    set port_net [[$block findBTerm $clock] getNet]
    set loads [$port_net getITerms]

    set root [odb::dbInst_create $block [$db findMaster $spine_root_buffer] ${clock}_root]
    set spine [odb::dbNet_create $block ${clock}_spine]
    $spine setSigType CLOCK
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $spine
    place_on_row $root $root_x $root_y Y

    set branch [odb::dbInst_create $block [$db findMaster $branch_buffer] ${clock}_branch]
    set top_net [odb::dbNet_create $block ${clock}_top]
    $top_net setSigType CLOCK
    [$branch findITerm A] connect $spine
    [$branch findITerm Y] connect $top_net
    place_on_row $branch $branch_x $branch_y A

    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        $iterm disconnect
        if {$master eq $tile_master} {
            $iterm connect $spine
        } elseif {[$master isBlock]} {
            lappend sram_pins $iterm
        } else {
            $iterm connect $top_net
            dict lappend sinks $clock $inst
        }
    }
    set_dont_touch [list ${clock}_root ${clock}_branch]
    set root_y [expr {$root_y - 1.0}]
    set branch_y [expr {$branch_y - 1.0}]
}
global_connect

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
set centers [lmap strap [concat [clock_straps core_clk] [clock_straps cfg_clk]] { lindex $strap 0 }]
foreach center [lsort -real $centers] {
    set low [expr {$center - $spine_width / 2 - $spine_clearance}]
    if {$low > $band_bottom + 0.001} {
        odb::dbObstruction_create $block $spine_layer_db [microns $top_width] [microns $band_bottom] \
            [microns $die_width] [microns $low]
    }
    set band_bottom [expr {$center + $spine_width / 2 + $spine_clearance}]
}
odb::dbObstruction_create $block $spine_layer_db [microns $top_width] [microns $band_bottom] \
    [microns $die_width] [microns $die_height]

foreach clock {core_clk cfg_clk} {
    set spine [$block findNet ${clock}_spine]
    set straps [clock_straps $clock]
    set root_pin [[$block findInst ${clock}_root] findITerm Y]
    set branch_pin [[$block findInst ${clock}_branch] findITerm A]
    set m5_offset [microns $stub_m5_offset]
    set m5_pitch [microns $stub_m5_pitch]
    set east [track_near [expr {[pin_bar_x $root_pin] + [microns [dict get $root_riser $clock]]}] \
        $m5_offset $m5_pitch]
    set west [track_near [microns [expr {$top_width - [dict get $branch_riser $clock]}]] $m5_offset $m5_pitch]
    assign_ndr -ndr clock_spine -net ${clock}_spine
    set wire [odb::dbWire_create $spine]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire

    # Straps, east to west, each ending at its last tap or at the branch riser
    set junctions {}
    set branch_centers {}
    foreach strap $straps {
        lassign $strap center taps reaches_branch
        $encoder newPath $spine_layer_db ROUTED $rule
        $encoder addPoint $east [microns $center]
        foreach tile [lreverse $tiles] {
            if {[tile_index $tile] ni $taps} continue
            set pin_box [[$tile findITerm $clock] getBBox]
            lappend junctions [$encoder addPoint [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [microns $center]]
        }
        if {$reaches_branch} {
            $encoder addPoint $west [microns $center]
            lappend branch_centers $center
        }
        puts [format "spine %s: M6 strap %.3f um wide at y %.3f, taps on tiles {%s}%s" $clock $spine_width \
            $center [join $taps " "] [expr {$reaches_branch ? ", to the branch buffer" : ""}]]
    }
    foreach junction $junctions {
        $encoder newPath $junction ROUTED $rule
        $encoder addTechVia $tap_via
    }

    # Ways into the root and branch pins
    draw_stub $encoder $root_pin $east [lmap strap $straps { lindex $strap 0 }]
    draw_stub $encoder $branch_pin $west $branch_centers
    $encoder end
    set_dont_touch [list ${clock}_spine]
}

# Top trees
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -clk_nets {core_clk_top cfg_clk_top} -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}[tool_options clock_tree]

# SRAM clocks
# Each SRAM gets a strong leaf buffer of its own on the parent net of the leaf nearest to its
# clock pins, so that it is clocked with the registers around it. Its clock pins load about as
# much as a whole leaf of registers. The buffer and its net take different names, because a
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
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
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
# branch buffer and the tree's root. The tiles' delay counts from tile 0's clock pin, next to the west
# end of the spine, and the top's from the branch input, so the spine itself drops out.
set tile_delay [tile_insertion_delay $tile_view]
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
set tile_pin [get_pins "[[lindex $tiles 0] getName]/core_clk"]
set trunks {}
foreach clock {core_clk cfg_clk} {
    set branch [$block findInst ${clock}_branch]
    set pins [lmap inst [dict get $sinks $clock] { get_pins "[$inst getName]/CLK" }]
    set branch_in [get_pins ${clock}_branch/A]
    for {set count 0} {$count < $trunk_limit} {incr count} {
        set start [get_property $branch_in arrival_max_rise]
        set tile_arrival [expr {[get_property $tile_pin arrival_max_rise] - $start + $tile_delay}]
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
