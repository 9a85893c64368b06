# SRAM placement in the top region, then rows and taps

set top_width [to_microns [tcl::mathfunc::min {*}[lmap tile [find_instances "g_tile*u_tile"] {
    [$tile getBBox] xMin
}]]]

# Record banks along the south edge
# Each bank's two macros form a mirrored pair, the west one in MY, so that both pin edges
# face the channel between them.
set banks [find_instances "u_record_bank*u_macro"]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [to_microns [$bank_master getWidth]]
set bank_height [to_microns [$bank_master getHeight]]
set bank_y [snap_up $macro_halo $track_grid_y]
set x $bank_west_margin
foreach {west east} $banks {
    set west_x [snap_up $x $placement_grid]
    set east_x [snap_up [expr {$west_x + $bank_width + $bank_pin_channel}] $placement_grid]
    place_macro -macro_name [$west getName] -location [list $west_x $bank_y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list $east_x $bank_y] -orientation R0 -exact
    puts [format "macros: %s MY at (%.3f, %.3f), %s R0 at (%.3f, %.3f)" \
        [$west getName] $west_x $bank_y [$east getName] $east_x $bank_y]
    set x [expr {$east_x + $bank_width + 2 * $macro_halo}]
}

# Register files above the banks, towards tile 0
# Their pins are on the west edge, and each gets a pin channel on that side.
set regfiles [concat [find_instances "u_vertex_buf*u_macro"] [find_instances "u_hit_sram*u_macro"] \
    [find_instances "u_ray_sram*u_macro"]]
set regfile_width [to_microns [[[lindex $regfiles 0] getMaster] getWidth]]
set regfile_y [snap_up [expr {$bank_y + $bank_height + 2 * $macro_halo}] $track_grid_y]
set regfile_pitch [snap_up [expr {$regfile_width + $regfile_pin_channel}] $placement_grid]
set x [expr {$top_width - $regfile_east_margin - ([llength $regfiles] - 1) * $regfile_pitch - $regfile_width}]
set x [expr {floor($x / $placement_grid) * $placement_grid}]
foreach regfile $regfiles {
    place_macro -macro_name [$regfile getName] -location [list $x $regfile_y] -orientation R0 -exact
    puts [format "macros: %s R0 at (%.3f, %.3f)" [$regfile getName] $x $regfile_y]
    set x [expr {$x + $regfile_pitch}]
}
foreach inst [concat $banks $regfiles] {
    $inst setPlacementStatus FIRM
}

# Rows and taps
# The halo cuts the rows around every macro, the tiles included, so no row is left in the
# channels between tiles.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Middle channel
# The rows that the halo leaves in it take only the middle clock buffers, so its blockage now
# covers those rows between their end caps.
set cap_width [[[ord::get_db] findMaster $tap_master] getWidth]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set channel_rows [lmap row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMin] || [$row_box xMax] > [$box xMax]} continue
        set row_box
    }]
    if {![llength $channel_rows]} continue
    set rows_west [expr {[tcl::mathfunc::min {*}[lmap row_box $channel_rows { $row_box xMin }]] + $cap_width}]
    set rows_east [expr {[tcl::mathfunc::max {*}[lmap row_box $channel_rows { $row_box xMax }]] - $cap_width}]
    set die_top [[$block getDieArea] yMax]
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block $rows_west 0 $rows_east $die_top
    puts [format "macros: middle channel rows blocked from %.3f to %.3f um" [to_microns $rows_west] [to_microns $rows_east]]
}

# East strip
# It stays free for the clock root buffers until the clock stage. The blockage leaves out the
# end caps at both ends of its rows.
set row_end [[[lindex [find_instances "g_tile*u_tile"] end] getBBox] xMax]
set strip_rows [lmap row [$block getRows] {
    if {[[$row getBBox] xMin] < $row_end} continue
    $row getBBox
}]
set strip_west [expr {[tcl::mathfunc::min {*}[lmap box $strip_rows { $box xMin }]] + $cap_width}]
set strip_east [expr {[tcl::mathfunc::max {*}[lmap box $strip_rows { $box xMax }]] - $cap_width}]
set blockage [odb::dbBlockage_create $block $strip_west 0 $strip_east [[$block getDieArea] yMax]]
puts [format "macros: east strip blocked from %.3f to %.3f um" [to_microns $strip_west] [to_microns $strip_east]]

report_top_utilization
