Release run of 1.0.1 and 1.1
============================

Releases 1.0.1 and 1.1 are judged in the release run of commit 02683fc: the 1.0 layout built
from the frozen RTL, and the 1.1 ECO on its routed top. 02683fc differs from 4fdd56a, where the
first release run stopped (see the last section), by the registers test's writes to the odd
addresses beside CONTROL and ERROR, the DRC draw script and documents; the layouts are the same.
The run started at 01:35 UTC from a clean clone with an empty build folder (a new folder under
``/var/cache`` linked as ``build``), with the installed sign-off command 1.6d and the flow at
eight threads::

    git clone <repository> rel12 && cd rel12 && ln -s /var/cache/rel12-build build
    make signoff
    signoff run signoff/tiu_tile.toml -j 3 --release --out build/signoff/release_tiu_tile
    signoff run signoff/tiu.toml -j 3 --release --out build/signoff/release_tiu
    signoff run signoff/tiu_eco.toml -j 3 --release --out build/signoff/release_tiu_eco

Each release run started beside ``make signoff`` as soon as the level's run of ``make signoff``
had begun (the tile's at 01:38, the tops' at 03:34, once the tile's run had passed, since a top's
``levels`` check reads it). Nothing else ran on the machine's 15 cores.

``make signoff`` rebuilt both 1.0 levels to GDS and started the tile's sign-off run 2 min 30 s
after the start. The final DEF of the tile, the 1.0 top and the ECO top are byte for byte those
of the 4fdd56a release run and of the working build. The RTL in ``rtl/``, the constraints and the
tile's and top's layout scripts are unchanged since 6971d44 (``git diff``), and the lock check
passes, so the 1.0 RTL is unchanged and the tile's views are built from the inputs of 1.0. The ECO planned and placed 3 cells added,
0 removed, 0 moved and 5 nets routed again, as before. ``make signoff`` ended with exit code 0
after 16,819 s (4 h 40 min): the tile's run took 6,961 s, then the two tops' runs side by side
8,882 s (1.0 top) and 8,950 s (ECO top), then the project's own checks of both tops and the
views.

Verdicts
--------

====================================  ==========================================================
Run                                   Verdict
====================================  ==========================================================
``make signoff``, tile                SIGNOFF PASS tiu_tile: 28 passed; not applicable: frozen,
                                      macros, antenna, rebuilt, levels, faults (6,961 s)
``make signoff``, 1.0 top             SIGNOFF PASS tiu: 30 passed; not applicable: frozen,
                                      antenna, rebuilt, faults (8,882 s)
``make signoff``, ECO top             SIGNOFF PASS tiu_eco: 31 passed; not applicable: antenna,
                                      rebuilt, faults (8,950 s)
``make signoff``, own checks          ``make own-checks`` and ``make own-checks
                                      CHECK_LEVEL=tiu_eco``: every step PASS (flat timing in both
                                      modes at SS and FF, clocks, floorplan, targets, scan chains
                                      and shift of tile and top, four-state, error clears)
``make signoff``, views               ``make views``: 24 views written and checked, the MANIFEST
                                      giving SIGNOFF PASS for the parasitics of both tops;
                                      ``make views-check-fails``: both damaged constraint views
                                      fail as they must
tile, ``signoff run --release``       SIGNOFF PASS tiu_tile: 28 passed; not applicable: frozen,
                                      macros, antenna, rebuilt, levels, faults (7,786 s)
1.0 top, ``signoff run --release``    SIGNOFF PASS tiu: 30 passed; not applicable: frozen,
                                      antenna, rebuilt, faults (9,785 s)
ECO top, ``signoff run --release``    SIGNOFF PASS tiu_eco: 31 passed; not applicable: antenna,
                                      rebuilt, faults (10,023 s)
====================================  ==========================================================

The record check of each level compared its 16 figures with ``runs/signoff.csv`` and found each
within 2%. ``signoff/pending`` is empty. The excerpts of the three release runs are
``tiu_tile/signoff_excerpt.txt``, ``tiu/signoff_excerpt.txt`` and
``tiu_eco/signoff_excerpt.txt``.

Figures
-------

From the runs of ``make signoff``; the release runs gave the same.

=============================  ===================  ===================  =====================
Figure                         tile                 1.0 top              ECO top
=============================  ===================  ===================  =====================
setup slack, SS                +29.2 ps             +33.25 ps            +33.25 ps
hold slack, FF                 +9.5 ps              +3.86 ps             +3.86 ps
synthesized cells              19,361               19,265 (212,757 in   19,230 (212,722 in
                                                    all levels)          all levels)
cell area of the level         3,272.6 um2          3,626.4 um2          3,626.6 um2
die area (goal)                5,266.5 um2 (5,500)  75,444.6 um2         75,444.6 um2
                                                    (78,000)             (78,000)
wire length                    112,169 um           254,617 um           254,664 um
power on the workload, TT      17.35 mW             278.42 mW            278.42 mW
static IR drop                 0.42%                1.03%                1.03%
batch cycles on the workload   225                  225                  225
mutants caught (all, control)  28 of 30, 17 of 20   30 of 30, 18 of 20   30 of 30, 18 of 20
ECO: added / removed / moved,                                            3 / 0 / 0 / 5
nets routed again
=============================  ===================  ===================  =====================

The project's own checks gave the same figures on both tops: thinnest flat hold at FF +22.1 ps on
a tile-to-tile hop and +14.3 ps on the scan hop in shift mode, +17.2 ps from the top into tile 0;
core clock insertion 398.0 ps and skew 59.5 ps at SS. The views' constraint files resolve the
port budgets' reference at 356.0 ps (core_clk) and 336.0 ps (cfg_clk) at SS, 239.3 and 216.7 ps
at FF, for both tops.

What was not checked
--------------------

- The tile's rtl check rests 847 of its 10,546 compare points on 20,000 random cycles, and the
  top's 262 of 18,578, so neither is a full proof; equivalence compares functional mode only.
- DRC draws 156 of the top's 780 windows of 10 um in a run (``drc_windows.rst``).
- The other items of the 1.0 record's list stand (``release.rst``).

The first release run, of 4fdd56a
---------------------------------

A release run from a clean clone of 4fdd56a, on 2026-12-20, shared the machine with a CI run and
up to five sign-off runs. Its ``make signoff`` gave SIGNOFF PASS for the tile (7,964 s) and was
stopped after the tile, since the session's time would not have covered the tops, and its tile
release run gave SIGNOFF PASS (8,570 s). The release runs of the two tops were stopped by the end
of the session after 101 minutes, with 12 and 20 checks passed and none failed. That run is not
the record of either release.
