# Flat timing of the paths between tiles and between the top and the row, one corner and mode

source scripts/flat_design.tcl

set mode $::env(FLAT_MODE)
set corner [string tolower $::env(FLAT_CORNER)]
set checks $::env(FLAT_CHECKS)
set failures 0
set report [open $::env(FLAT_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
}

# Worst path to every endpoint through the given pins, as {class slack startpoint endpoint}.
# The class comes from the owners of the two ends.
proc paths_through {pins side} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -through $pins -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set from [owner $start]
        set to [owner $end]
        if {$from eq "top" && $to eq "top"} {
            set class top
        } elseif {$from eq "top"} {
            set class "top_to_tile$to"
        } elseif {$to eq "top"} {
            set class "tile${from}_to_top"
        } elseif {$from == $to} {
            set class "uturn_tile$from"
        } else {
            set class "tile${from}_to_tile$to"
        }
        lappend found [list $class [get_property $path_end slack] $start $end]
    }
    return $found
}

# Judged groups
# West to east, out-edge of tile k to in-edge of tile k+1, and the top into tile 0. The scan
# chains are timed in the shift mode, every other bundle in the functional mode.
if {$mode eq "shift"} {
    set forward {scan}
    set backward {scan_return}
} else {
    set forward {reset ray hit vertex edge load}
    set backward {return scan_return}
}
set last [expr {$tile_count - 1}]
set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
set check_names {max setup min hold}

foreach side $checks {
    set slacks {}
    foreach bundle [concat $forward $backward] {
        set direction [expr {$bundle in $backward ? "backward" : "forward"}]
        set pins {}
        foreach tile $tiles {
            lappend pins {*}[get_pins "$tile/${bundle}_out*"]
        }
        if {$direction eq "forward"} {
            lappend pins {*}[get_pins "[lindex $tiles 0]/${bundle}_in*"]
        }
        set paths [paths_through $pins $side]
        set groups {}
        foreach path $paths {
            lassign $path class slack start end
            if {$class eq "top"} continue
            if {![dict exists $groups $class] || $slack < [lindex [dict get $groups $class] 0]} {
                dict set groups $class [list $slack $start $end]
            }
        }

        # Every hop of the bundle must be timed, and so must its ends at the top and the east U-turn.
        # The west U-turn of the running hit passes two registers of the top.
        set expected {}
        for {set k 0} {$k < $last} {incr k} {
            set next [expr {$k + 1}]
            lappend expected [expr {$direction eq "forward" ? "tile${k}_to_tile$next" : "tile${next}_to_tile$k"}]
        }
        switch $bundle {
            hit -
            scan { lappend expected top_to_tile0 "uturn_tile$last" }
            return -
            scan_return { lappend expected tile0_to_top }
            default { lappend expected top_to_tile0 }
        }
        foreach class $expected {
            if {![dict exists $groups $class]} {
                say [format "FAIL %-6s %-12s %-18s no timed path" $side $bundle $class]
                incr failures
            }
        }
        foreach class [lsort -dictionary [dict keys $groups]] {
            lassign [dict get $groups $class] slack start end
            set verdict [expr {$slack < 0 ? "FAIL" : "ok  "}]
            if {$slack < 0} { incr failures }
            say [format "%s %-6s %-12s %-18s %8.1f ps  %s -> %s" $verdict $side $bundle $class $slack $start $end]
            if {[string match uturn* $class]} {
                set group uturn
            } elseif {[string match top_to* $class]} {
                set group top_to_row
            } elseif {[string match *_to_top $class]} {
                set group row_to_top
            } else {
                set group [expr {$direction eq "forward" ? "hop" : "return"}]
            }
            dict lappend slacks $group $slack
        }
    }

    dict for {group values} $slacks {
        say [format "FIGURE flat_%s%s_%s_%s_ps %.1f" $prefix $group [dict get $check_names $side] $corner \
            [tcl::mathfunc::min {*}$values]]
    }
}

# Worst path inside each tile, reported only
foreach side $checks {
    set worst {}
    foreach tile $tiles {
        set cells [get_cells "$tile/*"]
        set path_end [lindex [find_timing_paths -path_delay $side -from $cells -to $cells -group_path_count 1] 0]
        if {$path_end eq ""} continue
        set slack [get_property $path_end slack]
        lappend worst $slack
        say [format "note   %-6s inside       %-18s %8.1f ps  %s -> %s" $side [owner "$tile/"] $slack \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    if {[llength $worst]} {
        say [format "FIGURE flat_%sinside_%s_%s_ps %.1f" $prefix [dict get $check_names $side] $corner \
            [tcl::mathfunc::min {*}$worst]]
    }
}

close $report
if {$failures} {
    puts "flat timing: $failures groups fail in $mode at $corner"
    exit 1
}
puts "flat timing: every hop and feedthrough meets $checks in $mode at $corner"
