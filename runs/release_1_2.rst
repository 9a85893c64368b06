Release 1.2 runs
================

Release 1.2 adds spare cells to the routed 1.0 tile (level ``tiu_tile_spares``) and to the routed
1.1 ECO top (level ``tiu_spares``, with the 1.2 tile in every slot). The plan is in the
specification's section Release 1.2 spare cells, its review in the design review's rows 29 to
35, and the spare stage's faults and fixes in ``tiu_spares/spares.rst``.

The first sign-off runs below judged the layouts of the working build, which a clean clone builds
to the same final DEFs (``tiu_spares/spares.rst``). Each ran with the installed sign-off command
1.6d and ``--record``, which wrote the levels' rows of ``signoff.csv``. The release run is the
clean run of ``make signoff`` from a clone of 8f9c137, under Clean run below.

Order of the levels
-------------------

A top's run reads its tiles' sign-off report from a copy that it takes at its start. The first
run of the 1.2 top started at 15:15, 20 minutes after the tile's, and failed ``power``, ``ir``
and ``levels`` only, each with::

    error run: macro.report: there is no file build/signoff/tiu_tile_spares/report.json

Its other 27 checks passed. The top was run again once the tile's run had passed, as ``make
signoff`` orders them.

Verdicts
--------

====================================  ==========================================================
Run                                   Verdict
====================================  ==========================================================
tile, started 14:55                   SIGNOFF PASS tiu_tile_spares: 28 passed; not applicable:
                                      macros, antenna, rebuilt, levels, faults, record
                                      (4,665 s, ``-j 4``)
top, started 15:15                    SIGNOFF FAIL tiu_spares: 27 passed; failed: power, ir,
                                      levels (5,777 s, ``-j 4``), as above
top, started 16:57                    SIGNOFF PASS tiu_spares: 30 passed; not applicable:
                                      antenna, rebuilt, faults, record (3,476 s, ``-j 6``)
====================================  ==========================================================

Figures
-------

=========================================  ===================  ===================
Figure                                     ``tiu_tile_spares``  ``tiu_spares``
=========================================  ===================  ===================
setup slack, SS                            +29.18 ps            +33.34 ps
hold slack, FF                             +9.46 ps             +4.01 ps
cells added, removed, moved, resized       192, 0, 0, 0         454, 0, 0, 0
nets routed, of them released              24, 0                76, 0
spare groups                               12                   27
spares, tie cells                          168, 24              378, 76
spare area, share of the cell area         26.77 um2, 0.81%     61.19 um2, 1.66%
largest distance to a spare of each kind   23.1 um              32.7 um
power                                      17.354 mW            278.44 mW
static IR drop, worst rail                 0.42%                1.03%
cell area                                  3,299.4 um2          3,687.8 um2
wire length                                112,376 um           255,130 um
=========================================  ===================  ===================

The spare figures come from ``make check-spares CHECK_LEVEL=tiu_spares`` on the same layouts.
Against 1.0, the tile's setup and hold slacks move by -0.002 and -0.004 ps and its power by
+0.002 mW, and against 1.1 the top's by +0.09 ps (setup) and +0.14 ps (hold), from the ECO top's
+33.25 and +3.86 ps, and its power by +0.02 mW.

Own checks
----------

On the 1.2 layouts with the parasitics and netlists of the passing runs, ``make own-checks
check-spares-fails CHECK_LEVEL=tiu_spares`` passed every step: flat timing in both modes at SS
and FF, clocks at SS and FF, the floorplan targets of tile, top and block (the middle channel
holding the spare group that serves its clock buffers), the scan chains and shift of tile and
top with the spare flip-flops on no chain (24 in the tile, 294 in the top with its tiles),
four-state, error clears, and the spare check on both levels, which failed as it must on its four damaged tiles. The first try of the
error clear check ran the 1.0 testbench on the 1.1 RTL and failed (``no clear met an error
event on ERROR[1]``), since 1.1 writes only with the lane 0 strobe; the check now takes the 1.1
testbench for the 1.2 top, as for the ECO top, and passed. ``make views`` wrote and checked 15
views (6 of the tile, 9 of the top), the MANIFEST giving SIGNOFF PASS for the top's parasitics,
and ``make views-check-fails`` saw both damaged constraint views fail. The 1.2 top's clock means
are 0.1 ps later than the ECO top's at SS (356.1 and 336.1 ps) and at FF for ``core_clk``
(239.4 ps), and its views name other reference registers (integration notes, Views).

Released layouts
----------------

``runs/released.sha256`` holds the checksums of 17 files of the 1.0 and 1.1 builds: the three
synthesized netlists, the final DEFs, GDS and netlists of the tile, the 1.0 top and the ECO top,
the tile's abstract and Liberty views, and the ECO plan. A GDS is summed with the dates in its
headers set to zero, since the stream writer puts the time of writing there. ``make
check-released`` compares a build with them, and ``make check-released-fails`` sees it fail on a
copy of the tile netlist with one character changed. A clean clone of 02683fc, the commit of the
release run of 1.0.1 and 1.1, rebuilt to all 17 sums (``make tile-gds tile-views top-gds
top-finish eco-gds`` in 4 min 59 s, then the check), and so did a clean clone of e4018ff and
the working build. ``make signoff-released`` keeps the sign-off of 1.0 and 1.1 as it was
released.

Clean run
---------

``make signoff`` in a fresh clone of 8f9c137 with an empty build folder, started 01:34 UTC on
2026-12-22, ended with exit code 0 after 10,977 s (3 h 3 min). Other runs shared the machine
(load average 6 to 10 on 15 cores), so the times are not idle figures:

=======================================================  ========  ==========================
Step                                                     Ended     Result
=======================================================  ========  ==========================
every layout of the chain, 1.0 to 1.2                    01:39     final DEFs tile 18637e80,
                                                                   top a05ce46f, as before
``make check-released`` and ``check-released-fails``     01:40     17 of 17 files as
                                                                   released; fails as it must
tile, ``-j 4``                                           02:57     SIGNOFF PASS
                                                                   tiu_tile_spares: 29 passed
top, ``-j 4``                                            04:32     SIGNOFF PASS tiu_spares:
                                                                   31 passed
own checks and their failure cases, ``tiu_spares``       04:33     every step PASS, the four
                                                                   spare cases fail as they
                                                                   must
``make views`` and ``views-check-fails``                 04:37     15 views, both damaged
                                                                   views fail as they must
=======================================================  ========  ==========================

Both levels' figures equal those of the recorded runs, so the record check passed at both
(setup +29.18 and +33.34 ps, hold +9.46 and +4.01 ps, power 17.354 and 278.44 mW). The 1.2 files
of this build are now in ``released.sha256`` with those of 1.0 and 1.1 (27 files), and the
working build matches all 27.

Listed and open
---------------

- The spare flip-flops have no reset and join no scan chain, so a fix that uses one must wire
  both, and no check measures a spare flip-flop's distance to a clock leaf. The mix has no clock
  gate, and every spare is a regular-threshold cell (design review row 35).
- A fix whose driving cell in the design is an x1 cell reaches only 21 um within the detour
  budget, against the 35 um of the rule (specification, Distance).
- The dont-touch marks of the spares are in the layout databases only. A DEF or netlist carries
  none, and the integration notes ask an integrator's flow to set them by name.
- The spare check tests pin access with a geometric rule of its own stage, not with the router,
  and the spare stage's spread and the tie cells' fanout are reported, not judged.
- The 1.2 tile's timing views differ from 1.0's by up to 1.94 ps (245 of 124,232 SS values by
  more than 1% or 0.5 ps), so the top is judged on the 1.2 views.
- What sign-off leaves out is as for 1.1: the rtl checks rest partly on random cycles (262 of
  18,578 compare points of the top, 847 of 10,546 of the tile), equivalence compares functional
  mode only, DRC draws 156 of the top's 780 windows and 36 of the tile's 60, and the SRAM views
  are typical only.
