Release 1.0
===========

Release 1.0 is commit 6971d44: the ten-tile design with the RTL of b009682.
It was built and judged from a clean clone with an empty build folder (a new folder under
``/var/cache`` linked as ``build``), with the installed sign-off command 1.6d, eight threads, and
the continuous integration run in a second clone on the same machine at the same time::

    git clone <repository> release && cd release && ln -s /var/cache/rel10-build build
    make signoff
    signoff run signoff/tiu_tile.toml --release --out build/signoff/release_tiu_tile
    signoff run signoff/tiu.toml --release --out build/signoff/release_tiu

The tile's release run started when the tile's ``make signoff`` run had ended, beside the top's,
and the top's release run started when the top's ``make signoff`` run had ended, beside the
project's own checks and the views.

Verdicts
--------

``make signoff`` ended with status 0 after 4,248 s:

====================================  ==========================================================
Step                                  Verdict
====================================  ==========================================================
tile, ``signoff run``                 SIGNOFF PASS tiu_tile: 28 passed; not applicable: frozen,
                                      macros, antenna, rebuilt, levels, faults
top, ``signoff run``                  SIGNOFF PASS tiu: 30 passed; not applicable: frozen,
                                      antenna, rebuilt, faults
own checks                            flat timing (func and shift, SS and FF), clocks (SS, FF),
                                      targets (tile, top, block), scan chains and shift of both
                                      levels, four-state: every step PASS
views                                 13 views built and checked, manifest written
tile, ``signoff run --release``       SIGNOFF PASS tiu_tile: 28 passed; not applicable: frozen,
                                      macros, antenna, rebuilt, levels, faults
top, ``signoff run --release``        SIGNOFF PASS tiu: 30 passed; not applicable: frozen,
                                      antenna, rebuilt, faults
====================================  ==========================================================

``signoff/pending`` is empty. The record check compared 16 figures at each level with
``runs/signoff.csv`` and found each within 2%. The continuous integration run (``.ci/run`` on a
clean clone of the same commit) passed 5 of 5 steps.

Figures
-------

The top gave the same figures as its whole run of the same layout before the release (de09e16).
The tile's rows of ``runs/signoff.csv`` were not of this layout. They still held the eight-tile
tile's figures (die area 5,255.33 um2, 19,398 synthesized cells, setup +33.1 ps, hold +9.9 ps,
wire length 111,950 um), and the record check passed only because each lies within 2% of the
ten-tile figures below. Release 1.0.1 records the tile from a whole run of the release layout with
``--record`` (``runs/release_1_1.rst``).

==========================================  ======================  ======================
Figure                                      tile                    top
==========================================  ======================  ======================
setup slack, SS                             +29.2 ps                +33.3 ps
hold slack, FF                              +9.5 ps                 +3.9 ps
synthesized cells                           19,361                  19,265 (own)
cell area                                   3,272.6 um2             3,626.4 um2
die area (goal)                             5,266.5 um2 (5,500)     75,445 um2 (78,000)
wire length                                 112,170 um              254,617 um
power on the workload, TT                   17.35 mW                278.4 mW
IR drop, VDD / VSS                          0.42% / 0.38%           1.03% / 0.95%
mutants caught, all / control               28 of 30, 17 of 20      30 of 30, 18 of 20
line coverage                               100%                    99.85%
batch cycles on the workload                225                     225
==========================================  ======================  ======================

The project's own checks on the release layouts:

::

    FIGURE clock_core_clk_insertion_ss_ps 398.0
    FIGURE clock_core_clk_skew_ss_ps 59.5
    FIGURE flat_hop_hold_ff_ps 22.1
    FIGURE flat_return_hold_ff_ps 21.3
    FIGURE flat_top_to_row_hold_ff_ps 17.2
    FIGURE flat_shift_hop_hold_ff_ps 14.3
    PASS facing pins: 3411 pairs (3411 expected), worst offset 0.000 um
    PASS top hold buffers: 1817 buffers named hold*, 150.74 of 3618.79 um2 (4.17%, under 8%)
    PASS top start utilization: ... 51.82% (target 52%, within 2 points)
    PASS tile start utilization: ... 57.74% (target 58%, within 2 points)

Wall time
---------

=========================================  ===========================================
Run                                        Wall time
=========================================  ===========================================
``make signoff``, both levels to GDS,      4,248 s (70 min 48 s), with the CI run and the
sign-off, own checks and views             tile's release run beside it
tile, ``signoff run --release``            1,904 s, beside the top's ``make signoff`` run
top, ``signoff run --release``             1,855 s, beside the own checks and the views
``.ci/run``                                1,656 s (27 min 36 s), beside ``make signoff``
=========================================  ===========================================

The machine has 15 cores, and the runs shared them, so each wall time is longer than a run alone
would take. The CI time in particular was not measured on an idle machine.

What was not checked
--------------------

- The SRAMs have typical-only Liberty views and no layout. Their paths, the power and the IR
  drop are estimates, the SRAMs are empty cells in the GDS, and LVS traces the GDS's metal to the
  cells' pins, since ASAP7 has no LVS deck.
- No antenna check: the kit has no antenna rules.
- The sign-off command times the top with the tile's Liberty views, not flat. The flat timing and
  clock checks are the project's own, run on both netlists with the sign-off parasitics.
- ASAP7 has one set of extraction rules, so the SS and FF parasitics are the same file.
- The rtl check of the top decided 262 of its 18,578 compare points on 20,000 random cycles, not
  by proof, so it is not a full proof of the netlist against the RTL. The tile's run of the same
  layout in release 1.0.1 decided 847 of its 10,546 points that way.
- Equivalence compares functional mode only, with the scan enable held low. Scan is left to the
  project's own shift simulation through every chain.
- DRC ran on 156 of the top's 780 windows of 10 um, since the command draws a fifth of a large
  die. Further draws of the same layout are recorded in ``runs/drc_windows.rst``.
- No ``[[fault]]`` is listed, so the release runs planted no fault of the project's own.
- The views' constraints source the sign-off command's helper for the port budgets.
- The mutants that survive (tile 7, 12, 90, 100, 107; top 94, 97) and the two request cases not
  aimed at by a test are listed in ``runs/mutants.rst`` and the README.
