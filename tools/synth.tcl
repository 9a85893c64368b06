# Synthesis of one level, set by the Makefile through the environment

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_OUT)
set base [file rootname $netlist]

set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers as written
# Every register of the RTL keeps its own flop and its polarity, so that the sign-off RTL check
# and the equivalence check can pair registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
link_design

# Instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $base.stages

report_results
report_results > $base.results
report_cell_usage > $base.stat
write_netlist $netlist
