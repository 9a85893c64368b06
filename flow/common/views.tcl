# Libraries, netlists and constraints shared by the stages of both levels

# LEF and slow-corner Liberty named by the Makefile
proc load_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

# Reads an SDC and stops at any warning it gives, such as a name that matches nothing. Behind a
# clock tree the SDC's clock arrival query is the session's first timing update, which also
# prints the libraries' link notes (STA-1122); those say nothing of the SDC and are passed by.
proc read_constraints {sdc} {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    set messages [regsub -all -line {^\[WARNING STA-1122\].*$} $messages {}]
    if {[regexp -nocase {warning|error} $messages]} {
        error "$sdc: the constraints gave warnings, which count as errors here"
    }
}

proc layer {name} {
    return [[[ord::get_db] getTech] findLayer $name]
}

proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Area in um2 of the instances that are not taps or fill
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    }
    return $area
}

proc write_stage {base} {
    write_db $base.odb
    write_def $base.def
}

# LEF and both corners' Liberty, for the stages that repair setup and hold together
proc load_corner_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}
