# tiu_tile timing ECO on the routed database: incremental repair, then a reroute of what changed

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
source flow/tile/reports.tcl

load_corner_views
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Master, place and nets of every instance, to find what the repair touches
proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [lsort $nets]]
    }
    return $states
}

# Extracted wires of the routed database
remove_fillers
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
report_corners "before the ECO"
set before [instance_states]

# Repair
# scan_en is left free so that shift hold is repaired along with the functional paths.
unset_case_analysis [get_ports $scan_enable_port]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
set_case_analysis 0 [get_ports $scan_enable_port]

# Nets of new, resized, moved or removed cells lose their wires and are routed again
set after [instance_states]
set touched {}
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        lappend touched {*}[lindex $state 3]
        if {[dict exists $before $name]} {
            lappend touched {*}[lindex [dict get $before $name] 3]
        }
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        lappend touched {*}[lindex $state 3]
    }
}
set block [ord::get_db_block]
set rewired 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rewired
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, $rewired nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
check_legal
check_supply {VDD VSS}
write_stage $::env(STAGE_OUT)

# Reports on extracted wires, after the database is written
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
report_corners "after the ECO"
