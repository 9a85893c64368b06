# Top floorplan: outline, tile row, keep-outs, SRAMs, pins and power grid

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl

load_views
foreach lef [concat $::env(MACRO_LEFS) $::env(TILE_LEF)] {
    read_lef $lef
}
load_macro_views
read_verilog $::env(STAGE_IN)
link_design tiu
read_constraints $::env(TOP_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# Tiles, west to east
set tiles [lsort -command {apply {{a b} {
    regexp {g_tile\D*(\d+)} [$a getName] -> first
    regexp {g_tile\D*(\d+)} [$b getName] -> second
    expr {$first - $second}
}}} [find_instances "g_tile*u_tile"]]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [to_microns [$tile_master getWidth]]
set tile_height [to_microns [$tile_master getHeight]]
puts "floorplan: [llength $tiles] tiles of [$tile_master getName], $tile_width x $tile_height um"

# Top cell area and macro keep-outs
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]]} {
        set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    }
}
set banks [find_instances "u_record_bank*u_macro"]
set regfiles [concat [find_instances "u_vertex_buf*u_macro"] [find_instances "u_hit_sram*u_macro"] \
    [find_instances "u_ray_sram*u_macro"]]
set bank_master [[lindex $banks 0] getMaster]
set regfile_master [[lindex $regfiles 0] getMaster]
set bank_width [to_microns [$bank_master getWidth]]
set regfile_width [to_microns [$regfile_master getWidth]]
set keepout_area 0.0
foreach inst [concat $banks $regfiles] {
    set master [$inst getMaster]
    set keepout_area [expr {$keepout_area + ([to_microns [$master getWidth]] + 2 * $macro_halo) \
        * ([to_microns [$master getHeight]] + 2 * $macro_halo)}]
}

# Top region width
# The area rule takes the cells at the starting utilization, the macros with their halos
# and the row cut west of tile 0; the fit rule takes the bank row and the regfile row.
set die_height $tile_height
set width_by_area [expr {($cell_area / $top_utilization + $keepout_area) / $die_height + $macro_halo}]
set bank_row [expr {$bank_west_margin + 4 * $bank_width + 2 * $bank_pin_channel + 2 * $macro_halo \
    + $regfile_east_margin}]
set regfile_row [expr {[llength $regfiles] * ($regfile_width + $regfile_pin_channel) + $regfile_east_margin}]
set top_width [snap_up [tcl::mathfunc::max $width_by_area $bank_row $regfile_row] $placement_grid]
puts [format "floorplan: top cells %.1f um2, macro keep-outs %.1f um2" $cell_area $keepout_area]
puts [format "floorplan: top region width %.3f um (area %.2f, bank row %.2f, regfile row %.2f)" \
    $top_width $width_by_area $bank_row $regfile_row]

# Die
# The channel west of the middle tile is wider and holds the middle clock buffers, which feed
# the tile row's clock strap both ways (see the clock stage). It stays within the channel limit.
set tile_pitch [snap_up [expr {$tile_width + $channel_width}] $placement_grid]
set channel [expr {$tile_pitch - $tile_width}]
set middle_tile [expr {[llength $tiles] / 2}]
set middle_pitch [expr {floor(($tile_width + $middle_channel_width) / $placement_grid + 1e-9) * $placement_grid}]
set row_end [expr {$top_width + ([llength $tiles] - 2) * $tile_pitch + $middle_pitch + $tile_width}]
set die_width [snap_up [expr {$row_end + $east_strip_width}] $placement_grid]
puts [format "floorplan: die %.3f x %.3f um, tile pitch %.3f um, channel %.3f um, middle channel %.3f um, east strip %.3f um" \
    $die_width $die_height $tile_pitch $channel [expr {$middle_pitch - $tile_width}] [expr {$die_width - $row_end}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site_name
source $::env(PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Tile row
# Every tile is in R0 at the same height, so each east pin meets its west twin on the same
# track of the same layer.
set x $top_width
foreach tile $tiles {
    if {[tile_index $tile] == $middle_tile} {
        set x [expr {$x - $tile_pitch + $middle_pitch}]
    }
    place_macro -macro_name [$tile getName] -location [list $x 0] -orientation R0 -exact
    $tile setPlacementStatus FIRM
    set x [expr {$x + $tile_pitch}]
}

# Links between tiles
# A hop between tiles is one register to the next with only the tiles' port buffers between,
# so no repair may buffer a net that joins tile pins alone.
set links 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]]} continue
    set only_tiles 1
    foreach iterm $iterms {
        if {[[$iterm getInst] getMaster] ne $tile_master} {
            set only_tiles 0
            break
        }
    }
    if {$only_tiles} {
        $net setDoNotTouch 1
        incr links
    }
}
puts "floorplan: $links nets between tile pins kept from repair"

# Facing pins
set pairs 0
set worst_offset 0.0
foreach net [$block getNets] {
    set ends [lmap iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] ne $tile_master} continue
        set iterm
    }]
    if {[llength $ends] != 2 || [[lindex $ends 0] getInst] eq [[lindex $ends 1] getInst]} continue
    lassign [lmap iterm $ends { $iterm getBBox }] first second
    set offset [to_microns [expr {abs(([$first yMin] + [$first yMax]) - ([$second yMin] + [$second yMax])) / 2}]]
    set worst_offset [expr {max($worst_offset, $offset)}]
    incr pairs
}
puts [format "floorplan: %d facing pin pairs between tiles, worst offset %.3f um" $pairs $worst_offset]

# Channels
# The channels carry straight wires only, and the middle one its clock buffers, placed by hand.
for {set k 1} {$k < [llength $tiles]} {incr k} {
    set west_end [[[lindex $tiles [expr {$k - 1}]] getBBox] xMax]
    set east_end [[[lindex $tiles $k] getBBox] xMin]
    odb::dbBlockage_create $block $west_end 0 $east_end [microns $die_height]
}

# Tile edges
# The tile's abstract leaves its edge margin open on the lower layers and a pocket round each
# pin, but the tile's own vias into its pins are not in it. Top wires on M2, M3 and M5 inside
# a tile's edge margin put their vias next to those (V5 cuts 24 nm apart at tile 0's west
# pins), so the top keeps out of the margin on these layers and reaches the M4 and M6 pins
# on their own layer from outside.
foreach tile $tiles {
    set box [$tile getBBox]
    foreach layer_name $tile_edge_layers {
        foreach {low high} [list [$box xMin] [expr {[$box xMin] + [microns $tile_edge_keepout]}] \
            [expr {[$box xMax] - [microns $tile_edge_keepout]}] [$box xMax]] {
            odb::dbObstruction_create $block [layer $layer_name] $low [$box yMin] $high [$box yMax]
        }
    }
}

# Clock corridor
# The spines will run on M6 along the tiles' north edge, so top wiring keeps off that band.
set corridor_bottom [expr {$die_height - $corridor_height}]
set clock_pin [$tile_master findMTerm core_clk]
if {$clock_pin ne "NULL"} {
    set pin_box [$clock_pin getBBox]
    if {[to_microns [$pin_box yMin]] < $corridor_bottom - 0.001} {
        puts "floorplan: warning: the tile clock pin lies below the corridor"
    }
}
set obstruction [odb::dbObstruction_create $block [layer M6] \
    [microns $top_width] [microns $corridor_bottom] [microns $die_width] [microns $die_height]]

source flow/top/macros.tcl
source flow/top/pins.tcl
source flow/top/pdn.tcl

check_supply {VDD VSS}
report_design_area

write_stage $::env(STAGE_OUT)
