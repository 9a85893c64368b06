# A constraint view read as an integrator reads it: the hand-off netlist in OpenSTA, no helper

proc helper_commands {} {
    set found [info commands ::at_mean_arrival]
    lappend found {*}[info commands ::mean_clock_arrival]
    if {[namespace exists ::clock_arrival]} {
        lappend found ::clock_arrival
    }
    return $found
}

set status [open $::env(SDC_SESSION) w]
puts $status "helper before [helper_commands]"

# Netlist and one corner's views
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_MODULE)

# The view
# Every warning of the read is kept, such as a name that matches nothing. The error of a line
# that can't run is caught inside, because with_output_to_variable drops it and read_sdc then
# stops without a word.
set ::read_error ""
with_output_to_variable messages {
    if {[catch {read_sdc $::env(SDC_VIEW)} ::read_error]} {
        puts "Error: $::read_error"
    }
}
puts -nonewline $messages
foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} {
        puts $status "message $line"
    }
}
puts $status "helper after [helper_commands]"
write_sdc -no_timestamp -digits 6 $::env(SDC_FOUND)
puts $status "read $::env(SDC_VIEW)"
close $status
