Functional ECO of release 1.1
=============================

Release 1.1 honours the byte-lane write strobes of the register slave (the specification,
section Release 1.1 ECO). The ECO ran on the routed 1.0 top of the release layout, built from
``rtl/`` as released, with ``eco/csr_strobes.patch`` and ``eco/tb_strobes.patch`` applied to a
copy (``make eco-sources``).

Plan
----

The patched copy was synthesized with the 1.0 top's settings and compared with the 1.0 netlist
register by register (``make eco-plan``)::

    netlist_diff: 4489 registers in the release, 4489 in the change
    netlist_diff: new registers: none
    netlist_diff: changed register pins: 1
      u_csr.write_address[0]$_DFF_P_/D
    netlist_diff: 2973 pins of another structure, 2972 of them agree in 4096 random cycles, 2972 proved equal
    netlist_diff: cone cells to copy: 2
         1 INVx1_ASAP7_75t_R
         1 OR2x2_ASAP7_75t_R
    netlist_diff: inputs read for the first time, each with a port buffer: csr_wstrb[0]
    netlist_diff: release cells left without a load: 0
    netlist_diff: nets to route again: 3 new, 2 with a new load, 1 that lose a load and keep others, 0 clock leaves
    netlist_diff: planned cells_added 3, cells_removed 0, cells_moved 0, nets_rerouted 5

Synthesis restructured the logic in front of 2,973 register pins. All but the changed pin were
proved equal to the 1.0 cones by ABC's combinational check, so only one cone is patched. The
planned figures were written into ``signoff/tiu_eco.toml`` as the goals before the layout stages
ran.

Layout
------

==========================  ======  ==================================================================
Figure                      Plan    ECO layout
==========================  ======  ==================================================================
cells added                 3       3: OR2x2 and INVx1 of the new cone, BUFx2 port buffer of ``csr_wstrb[0]``
cells removed               0       0
cells moved                 0       0, the 31,087 cells of the 1.0 layout in place
cells resized               0       0
nets routed again           5       5 (``csr_wstrb[0]``, the buffer's output, the two cone nets and the
                                    register's data net), no router marker
==========================  ======  ==================================================================

The new logic reads ``csr_awaddr[0]`` after its three 1.0 hold buffers, which stay. Sixteen
fillers around the new cells were replaced by nine. The repair step, timed with the sign-off
parasitics of the 1.0 layout and placement estimates for the new nets, found nothing to repair.
Building again from synthesis gave the same netlist, plan, DEF and final netlist.

Timing
------

Worst slack in ps, before from the sign-off extraction of the routed 1.0 top and after from the
sign-off run of the ECO top (the same runs as the release record):

============  =====================  =====================
Mode, corner  Setup, before → after  Hold, before → after
============  =====================  =====================
func SS       +33.25 → +33.25        +33.70 → +33.70
func FF       +190.68 → +190.68      +3.86 → +3.86
shift SS      +1,535.95 → +1,535.95  +33.70 → +33.70
shift FF      +1,742.69 → +1,742.69  +3.86 → +3.86
============  =====================  =====================

At the changed register pin in functional mode the setup slack is +568.7 ps at SS and +690.4 ps
at FF, and the hold slack +45.9 ps at SS and +10.5 ps at FF, on the path from ``csr_wstrb[0]``.

Testbench and mutants on the patched design
-------------------------------------------

The function checks of ``signoff/tiu_eco.toml`` (lock, design, testbench, coverage, mutants)
passed on the patched copy: 12 of 12 testbench runs, a batch interval of 225 cycles, line
coverage 99.85% and branch coverage 99.86%, and 30 of 30 and 18 of 20 mutants caught. The draw
puts no mutant on the changed lines, and the survivors are 94 and 97, as on 1.0
(``runs/mutants.rst``). Six hand-made faults on the strobe line were then run through the
testbench. Five were caught at once. The sixth, which loses address bit 0 of a write, passed
every run, so the registers test now writes harmful data to the odd addresses beside CONTROL and
ERROR (03dee49), which catches it on both releases.

What was not checked
--------------------

- The gate-level runs of the new tests were part of the whole sign-off runs of the ECO top, but
  the hand-made faults of the strobe line ran on the RTL only.

- The ECO stage adds a new register, where a patch has one, as a plain flip-flop off the scan
  chains. This patch adds none, so the scan chains are those of 1.0, but a later patch with a new
  register would need its scan cell and chain written into the stage.
- The goals are copied by hand from the plan's figure lines. A smaller plan would leave them
  loose without a warning, while a larger one fails the goals check.
- ``make eco-sources`` rebuilds the patched copy when any patch changes, so a sign-off run of
  the ECO must not overlap with a CI run in the same build folder.
