# Functional ECO settings, by stage, on top of the 1.0 top's own

# Patch
# New cells and nets carry a property, so that later stages can tell them from the 1.0 layout.
set eco_cell_property eco_cell
set eco_net_property eco_reroute

# The cell that buffer_ports gave the 1.0 top's inputs
set eco_port_buffer BUFx2_ASAP7_75t_R

# Repair
# The margins of the top's timing ECO, since both are timed on the sign-off parasitics.
set eco_setup_margin 2
set eco_hold_margin 3
