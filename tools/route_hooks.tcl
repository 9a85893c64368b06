# Routing steps that the layout tool does with commands of its own

# Router markers left on a routed design are mended, and the count that remains is returned
proc mend_route_markers {} {
    return [finish_route]
}
