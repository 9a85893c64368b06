# Options of the layout tool's own, which the layout scripts add to OpenROAD's commands by step

proc tool_options {step} {
    switch $step {
        clock_tree {
            return [list -max_skew $::cts_max_skew]
        }
        default {
            return {}
        }
    }
}
