# Clock insertion delay and skew over the tiles and the top, flat, one corner

source scripts/flat_design.tcl

set corner [string tolower $::env(FLAT_CORNER)]
set judged [expr {$::env(CLOCK_JUDGED) eq "1"}]
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set report [open $::env(FLAT_REPORT) w]
set failures 0

proc say {text} {
    puts $text
    puts $::report $text
}

if {!$propagated} {
    say "FAIL the clocks are not propagated, so there is no insertion delay to measure"
    close $report
    exit 1
}

# Late arrival of the rising edge at every register and memory clock pin, by group
foreach clock {core_clk cfg_clk} {
    set groups {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set name [get_full_name $pin]
        set owner [owner $name]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fake* $cell]} {
            set group memories
        } elseif {$owner eq "top"} {
            set group top
        } else {
            set group "tile$owner"
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e6} {
            say "FAIL $clock reaches $name with no arrival"
            incr failures
            continue
        }
        dict lappend groups $group [list $arrival $name]
    }
    if {![dict size $groups]} {
        say "FAIL $clock reaches no register"
        incr failures
        continue
    }

    set all {}
    foreach group [lsort -dictionary [dict keys $groups]] {
        set entries [lsort -real -index 0 [dict get $groups $group]]
        set low [lindex $entries 0]
        set high [lindex $entries end]
        set sum 0.0
        foreach entry $entries { set sum [expr {$sum + [lindex $entry 0]}] }
        say [format "%-8s %-9s %6d sinks  min %7.1f  mean %7.1f  max %7.1f ps  (%s)" $clock $group \
            [llength $entries] [lindex $low 0] [expr {$sum / [llength $entries]}] [lindex $high 0] [lindex $high 1]]
        lappend all $low $high
    }
    set all [lsort -real -index 0 $all]
    set insertion [lindex $all end 0]
    set skew [expr {$insertion - [lindex $all 0 0]}]
    say [format "FIGURE clock_%s_insertion_%s_ps %.1f" $clock $corner $insertion]
    say [format "FIGURE clock_%s_skew_%s_ps %.1f" $clock $corner $skew]
    say [format "%s: latest sink %s, earliest sink %s" $clock [lindex $all end 1] [lindex $all 0 1]]
    if {$judged} {
        if {$insertion > $insertion_limit} {
            say [format "FAIL %s insertion delay %.1f ps is over %s ps" $clock $insertion $insertion_limit]
            incr failures
        }
        if {$skew > $skew_limit} {
            say [format "FAIL %s skew %.1f ps is over %s ps" $clock $skew $skew_limit]
            incr failures
        }
    }
}

close $report
if {$failures} {
    puts "clocks: $failures failures at $corner"
    exit 1
}
puts "clocks: within the limits at $corner"
