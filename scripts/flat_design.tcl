# The top linked with every tile as its own netlist, with each level's parasitics, for one
# corner (FLAT_CORNER) and one mode (FLAT_SDC)

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
with_output_to_variable messages { link_design -hier tiu }
puts -nonewline $messages

# Only physical cells (taps, fill) may stay without a timing model
foreach {line name} [regexp -all -inline {STA-0198\] [^\n]*?: (\S+) is neither} $messages] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        error "$name has no timing model, so the flat design is incomplete"
    }
}

# Tiles by their place in the row
set tiles {}
foreach cell [get_cells g_tile*] {
    if {[get_property $cell ref_name] ne "tiu_tile"} continue
    if {![regexp {^g_tile\[(\d+)\]} [get_full_name $cell] -> index]} continue
    lappend tiles [list $index [get_full_name $cell]]
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
set tile_count [llength $tiles]
if {$tile_count == 0} {
    error "no tile instance is linked as a netlist"
}
puts "flat: $tile_count tiles linked as netlists, corner $::env(FLAT_CORNER), constraints $::env(FLAT_SDC)"

# Parasitics: the top's own nets, then each tile's nets under its instance. A placed database
# has no extracted parasitics, so its wires count as ideal and the report says so.
if {$::env(FLAT_TOP_SPEF) ne "" && $::env(FLAT_TILE_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach tile $tiles {
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
    puts "flat: parasitics $::env(FLAT_TOP_SPEF) and, for each tile, $::env(FLAT_TILE_SPEF)"

    # A net that neither file covers would be timed as an ideal wire
    with_output_to_variable annotation { report_parasitic_annotation }
    puts -nonewline $annotation
    set missing 0
    foreach {line count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated} $annotation] {
        incr missing $count
    }
    if {$missing > 0.01 * [llength [get_nets -hierarchical *]]} {
        error "$missing drivers have no parasitics"
    }
} elseif {$::env(FLAT_TOP_SPEF) ne "" || $::env(FLAT_TILE_SPEF) ne ""} {
    error "parasitics are needed for both levels or for neither"
} else {
    puts "flat: no parasitics, wires ideal"
}

# Extra parasitics, such as one long wire, over those above
if {[info exists ::env(FLAT_EXTRA_SPEF)] && $::env(FLAT_EXTRA_SPEF) ne ""} {
    read_spef $::env(FLAT_EXTRA_SPEF)
    puts "flat: extra parasitics $::env(FLAT_EXTRA_SPEF)"
}

# The constraints measure port budgets against the tree once it is built
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(FLAT_SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# Owner of a pin or port: the tile's index, or "top"
proc owner {name} {
    if {[regexp {^g_tile\[(\d+)\]\.u_tile/} $name -> index]} {
        return $index
    }
    return top
}
