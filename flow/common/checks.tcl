# Checks that end a stage with an error

# Every endpoint and port has a constraint
proc check_constrained {} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops }
    if {[string trim $report] ne ""} {
        puts $report
        error "unconstrained endpoints or ports"
    }
}

# Every supply pin is on its net and, once cells sit in their rows, each net forms one grid
proc check_supply {nets {legal 1}} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    if {!$legal} return
    foreach net $nets {
        check_power_grid -net $net
    }
}

# Cells and macros sit legally in their rows and inside the die
proc check_legal {} {
    check_placement -verbose
}
