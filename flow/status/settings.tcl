# Release 1.3 settings: the STATUS fix in spare cells of the 1.2 top

# New nets and the property that marks every net that the fix routes again
set fix_prefix status_fix_
set fix_net_property status_reroute

# Gates of the fix
# One gate a line, in the order in which they are built: its name, the kind of spare that it takes,
# the spare's pins and what each of them joins, and the pins that move onto its output. An input
# joins either the net on a pin of the released layout (INSTANCE/PIN) or the output of an earlier
# gate (its name). A pin that moves onto the output leaves its net, which may still feed the gate.
# Spare inputs not named here stay on their tie cell, so the OA21 with B high is an OR and the
# AO21 and AO22 with B low are ANDs.
#
# The flip-flops keep the true value on D and give only QN. STATUS.busy takes the record port's
# last-beat register as well: busy or record_accepted. STATUS bit 3 takes both slots busy only
# with load_index at 0, from the QN of its five bits.
set fix_gates {
    accepted  inv   {A  {u_record_fill.record_accepted$_SDFF_PP0_/QN}}
                    {}
    busy      oa21  {A1 {u_csr.status[0]$_DFF_P_/D} A2 accepted}
                    {u_csr.status[0]$_DFF_P_/D}
    loading01 nand2 {A {u_ray_buffer.load_index[0]$_SDFF_PP0_/QN} B {u_ray_buffer.load_index[1]$_SDFF_PP0_/QN}}
                    {}
    loading23 nand2 {A {u_ray_buffer.load_index[2]$_SDFF_PP0_/QN} B {u_ray_buffer.load_index[3]$_SDFF_PP0_/QN}}
                    {}
    empty03   nor2  {A loading01 B loading23}
                    {}
    empty     ao21  {A1 empty03 A2 {u_ray_buffer.load_index[4]$_SDFF_PP0_/QN}}
                    {}
    full      ao22  {A1 {u_csr.status[2]$_DFF_P_/D} A2 empty}
                    {u_csr.status[2]$_DFF_P_/D}
}
