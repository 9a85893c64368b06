Release run of 1.0.1 and 1.1
============================

Releases 1.0.1 and 1.1 are built from commit 4fdd56a: the 1.0 layout from the frozen RTL, and the
1.1 ECO on its routed top. The run started from a clean clone with an empty build folder (a new
folder under ``/var/cache`` linked as ``build``), with the installed sign-off command 1.6d and the
flow at eight threads::

    git clone <repository> rel11 && cd rel11 && ln -s /var/cache/rel11-build build
    make signoff
    signoff run signoff/tiu_tile.toml -j 3 --release --out build/signoff/release_tiu_tile
    signoff run signoff/tiu.toml -j 3 --release --out build/signoff/release_tiu
    signoff run signoff/tiu_eco.toml -j 3 --release --out build/signoff/release_tiu_eco

``make signoff`` rebuilt both 1.0 levels to GDS in under five minutes and started the tile's
sign-off run 4 min 45 s after the start, with the ECO built beside it from the quick sign-off run
of the 1.0 top. The ECO gave the planned figures again (3 cells added, 0 removed, 0 moved, 5 nets
routed again) and the same DEF as the earlier build. The tile's release run started beside the
tile's run, and the release runs of the two tops at 23:03, beside it as well.

The tile's sign-off runs took far longer than a run alone, because up to five sign-off runs and
the continuous integration run shared the machine's 15 cores. The session's time would not have
covered the tops' runs of ``make signoff`` after the tile's, so ``make signoff`` was stopped when
its tile run had ended (23:48), before it judged the tops, and the release runs of both tops went
on alone.

Verdicts
--------

====================================  ==========================================================
Run                                   Verdict
====================================  ==========================================================
``make signoff``, tile                SIGNOFF PASS tiu_tile: 28 passed; not applicable: frozen,
                                      macros, antenna, rebuilt, levels, faults (7,964 s)
``make signoff``, 1.0 top and ECO     not run: ``make signoff`` was stopped before them
top, own checks, views
tile, ``signoff run --release``       SIGNOFF PASS tiu_tile: 28 passed; not applicable: frozen,
                                      macros, antenna, rebuilt, levels, faults (8,570 s)
1.0 top, ``signoff run --release``    not finished at 00:44, after 101 minutes: lock, placement,
                                      size, design, structure, crossings, equiv, lvs,
                                      parasitics, electrical, slack and corners had passed, and
                                      nothing had failed
ECO top, ``signoff run --release``    not finished at 00:44, after 101 minutes: lock, placement,
                                      size, structure, design, grid, equiv, frozen, crossings,
                                      lvs, parasitics, electrical, slack, corners, macros,
                                      exceptions, clocks, constrained, sdc and rtl had passed, and
                                      nothing had failed
====================================  ==========================================================

The record check of the tile compared its 16 figures with the rows that the ``--record`` run of
the same layout wrote, and found each within 2%. ``signoff/pending`` is empty.

Figures
-------

=============================  ===================
Figure                         tile
=============================  ===================
setup slack, SS                +29.2 ps
hold slack, FF                 +9.5 ps
synthesized cells              19,361
cell area                      3,272.6 um2
die area (goal)                5,266.5 um2 (5,500)
wire length                    112,170 um
power on the workload, TT      17.35 mW
batch cycles on the workload   225
=============================  ===================

These are the figures of the tile of release 1.0, so the layout rebuilt from the checkout is the
released one.

What was not checked
--------------------

- The tile's rtl check rests 847 of its 10,546 compare points on 20,000 random cycles and is not
  a full proof, as the top's rests 262 of 18,578.
- The project's own checks and the views were not run in this run. They passed on the ECO top
  in the build of the same commit (``make own-checks CHECK_LEVEL=tiu_eco``, all steps PASS, the
  flat hops at FF no thinner than 1.0's), and the views with their check on the 1.0 top
  (``runs/tiu_eco/eco.rst``, the integration notes).
- The other items of the 1.0 record's list stand (``runs/release.rst``).
