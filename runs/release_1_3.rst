Release 1.3 runs
================

Release 1.3 mends STATUS.busy and STATUS bit 3 (level ``tiu_status``): the fix takes seven spare
cells of the routed 1.2 top and changes metal and vias only, and the tile is that of 1.2. The
change is in the specification's section Release 1.3 STATUS fix, its review in the design
review's rows 36 to 38. All runs below used the installed sign-off command 1.6d.

The faults
----------

On the 1.1 RTL, which 1.2 shares, the new testbench tests fail as the faults predict
(``make check-status-tests-fails``)::

    ERROR at cycle 712: record of 3 words: STATUS reads 00000000 at 4 edges after the first beat
    ERROR at cycle 170: slots case (hit_ready 1, 42 rays sent): STATUS reads 0000000d, bits 3, 1 and 0 expected 1

``status_busy_edges`` reads STATUS once per run at every offset from a record's first beat to 11
edges past its last, for records of 3, 8 and 15 words (62 runs from idle), and busy read 0 at
offsets 4, 9 and 16, two edges after each last beat. ``status_slot_edges`` read 0xd and 0x9 with
one slot loading and ``ray_ready`` high. On the patched RTL both pass, and so does every other
test group. The function checks of ``tiu_status`` (``--only lock,design,bench,coverage,mutants``,
``-j 6``, 1,626 s) passed: testbench 16 of 16 runs, line coverage 99.85%, branch coverage 99.86%,
mutants 30 of 30 and 18 of 20, the survivors 94 and 97 as in 1.1 (``mutants.rst``).

The fix stage
-------------

The first layout took for each gate the free spare nearest to the cells that it joins, and
routed all 19 changed nets on M2 to M7. A partial sign-off run (frozen, equiv, slack,
electrical) passed, but the review found two faults that the project's spare check confirms: the
four tie nets that lose spare inputs had M5 wire, above the tie layers, and taking both NAND2s of
group 21 and the AO21, AO22 and OA21 of group 17 left released cells beyond 35 um of a free spare
of those kinds::

    FAIL tie net spare_g017_high has wire on M5, above the tie nets' layers
    FAIL spare reach: 50.058 um from u_csr.csr_rdata[30] to kind ao21, more than 35 um

The stage now takes the nearest spare whose loss still leaves every released cell within 35 um of
a free spare of its kind, and routes the tie nets in a pass of their own on M2 to M4 before the
other 15 nets. The busy OR moved from g017 to g018's OA21 and the second NAND2 from g021 to g017.

==========================================  ============  ============  ============
Figure                                      1.2 top       1.3 first     1.3 final
==========================================  ============  ============  ============
setup slack, SS                             +33.34 ps     +30.96 ps     +30.98 ps
hold slack, FF                              +4.01 ps      +3.99 ps      +3.90 ps
spares taken                                0             7             7
largest distance to a free spare, a kind    32.7 um       50.1 um       34.9 um
tie nets with wire above M4                 0             4             0
nets routed                                 76            19            19
router markers after routing                0             0             0
==========================================  ============  ============  ============

The setup figures of 1.3 come from the partial runs and the whole run below. The worst setup
path now starts at ``u_record_fill.record_accepted``, whose QN net gained the fix's inverter, and
ends at the CLUSTERS counter's top bit: 2.4 ps less than 1.2's worst path. The stage takes 26 s
at eight threads from the rewiring to the merged GDS.

Verdicts
--------

The whole runs judged the working build (fix stage of 0f0795b, final DEF of the top
``sha256`` in ``tiu_status/signoff_excerpt.txt``):

====================================  ==========================================================
Run                                   Verdict
====================================  ==========================================================
tile, started 01:51 UTC               SIGNOFF PASS tiu_tile_spares: 29 passed; not applicable:
                                      macros, antenna, rebuilt, levels, faults (4,863 s,
                                      ``-j 4``), the 1.2 tile's level run on this build
top, started 03:13 UTC, ``--record``  SIGNOFF PASS tiu_status: 30 passed; not applicable:
                                      antenna, rebuilt, faults, record (3,951 s, ``-j 6``)
====================================  ==========================================================

==========================================  ===================  ===================
Figure                                      ``tiu_spares`` 1.2   ``tiu_status`` 1.3
==========================================  ===================  ===================
setup slack, SS                             +33.34 ps            +30.98 ps
hold slack, FF                              +4.01 ps             +3.90 ps
cells added, removed, moved, resized        454, 0, 0, 0         0, 0, 0, 0
nets routed                                 76                   19
power                                       278.44 mW            278.44 mW
static IR drop, worst rail                  1.03%                1.03%
cell area                                   3,687.8 um2          3,687.8 um2
wire length                                 255,126 um           255,416 um
==========================================  ===================  ===================

The frozen check kept ports, pins, pin order, outline, clock tree, placement and base layers
against the 1.2 top, and the goals held exactly (0 cells added, removed, moved or resized, 19 nets
routed). Equivalence proved the final netlist equal to the patched RTL's synthesis, and the rtl
check rests 261 of 18,578 compare points on random cycles, as for 1.2.

Own checks and views
--------------------

``make -k own-checks check-spares-fails CHECK_LEVEL=tiu_status`` on the parasitics and netlists
of the passing runs passed every step: flat timing in both modes (thinnest hold +9.5 ps inside a
tile and +14.3 ps on the scan hop at FF), clocks (insertion 398.2 ps, skew 59.5 ps at SS; the
SRAM pins 358.9 ps and the ``cfg_clk`` registers 358.8 ps against the top's ``core_clk``
registers' 384.7 ps), the floorplan targets (top hold buffers 4.10% of the cell area with the
spares), scan chains and shift, four-state, error clears, and the spare check (7 spares taken,
free-spare reach 34.9 um) with its five failure cases.

Clean run
---------

``make signoff`` in a fresh clone of 2d7bee0 with an empty build folder, started 04:19 UTC on
2026-12-22, ended with exit code 0 after 6,338 s (1 h 46 min), with its sign-off runs at eight
jobs. The release run of 1.2 shared the machine until 04:37:

=======================================================  ========  ==========================
Step                                                     Ended     Result
=======================================================  ========  ==========================
every layout of the chain, 1.0 to 1.3                    04:23     final DEF of the 1.3 top
                                                                   6221d2db, as in the
                                                                   working build
``make check-released`` and ``check-released-fails``     04:24     17 of 17 files as
                                                                   released; fails as it must
tile, ``-j 8``                                           05:06     SIGNOFF PASS
                                                                   tiu_tile_spares: 29 passed
top, ``-j 8``                                            06:01     SIGNOFF PASS tiu_status:
                                                                   31 passed
own checks and their failure cases, ``tiu_status``       06:02     every step PASS, the five
                                                                   spare cases fail as they
                                                                   must
``make views`` and ``views-check-fails``                 06:05     15 views, both damaged
                                                                   views fail as they must
=======================================================  ========  ==========================

The top's figures equal the recorded run's (setup +30.98 ps, hold +3.90 ps, power 278.44 mW,
19 nets routed), so its record check passed. The four 1.3 files of this build (the top's
synthesized netlist, DEF, GDS and netlist) are now in ``released.sha256`` with those of 1.0 to
1.2 (31 files), and the working build matches all 31.

Listed and open
---------------

- The fix adds a spare input and a leg of 23 to 24 um to each ``load_index`` QN net, whose drivers
  are x1 flip-flops, past the 21 um that the specification's Distance section gives x1 drivers
  within the detour budget. The paths through those nets pass with room, so the leg was kept.
- A STATUS read accepted in the first three edges of a core reset may still show busy from before
  the reset (design review row 38); the interface's reset table now states the reads that
  include the reset.
- What sign-off leaves out is as for 1.2: the rtl checks rest partly on random cycles,
  equivalence compares functional mode only, DRC draws 156 of the top's 780 windows, there is no
  antenna check, and the SRAM views are typical only.
