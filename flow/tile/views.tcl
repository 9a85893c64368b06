# tiu_tile views for the top: the abstract, or one corner's timing model

source flow/common/views.tcl
source flow/tile/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# Abstract
# The corridor blockage only keeps the tile's own router out. It is taken off in this session,
# so that the abstract leaves M6 open over the corridor for the top's clock spine.
if {[info exists ::env(VIEW_LEF)]} {
    read_db $::env(STAGE_IN)
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $corridor_layer} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $::env(VIEW_LEF)
} else {
    # Timing model
    # The view's constraints have no driving cells. write_timing_model would count the clock
    # port's driver into every arc, and the top would then read hold at the tile about 25 ps
    # too kindly.
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(STAGE_IN)
    set ::clock_tree_built 1
    read_constraints $::env(VIEW_SDC)
    source $::env(PLATFORM)/setRC.tcl
    if {[file exists $::env(VIEW_SPEF)]} {
        read_spef $::env(VIEW_SPEF)
    } else {
        estimate_parasitics -placement
    }
    report_clock_latency -digits 1
    write_timing_model -library_name tiu_tile_$::env(VIEW_CORNER) -cell_name $tile_top $::env(VIEW_LIB)
}
