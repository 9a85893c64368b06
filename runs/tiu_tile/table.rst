==================  =====================  ========  ========  ==========  ========  =========  =========
Run                 Stage reached          WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC        Area um2
==================  =====================  ========  ========  ==========  ========  =========  =========
tile place          placement (ideal)      +28.2     0         +44.3       n/a       n/a        3,190
tile cts            clock tree             +28.7     0         +9.7        n/a       n/a        3,318
tile route          routed                 +24.2     0         +10.9       0         0          3,342
tile route flat     routed (0.25 cuts)     +24.1     0         +10.3       0         0          3,342
tile signoff 1      full sign-off          +33.1     0         +9.9        0         30 rules   3,306
tile signoff 2      full sign-off          +33.1     0         +9.9        0         0          3,306
tile signoff 3      full sign-off          +33.1     0         +9.9        0         0          3,306
tile signoff 4      full sign-off, PASS    +33.1     0         +9.9        0         0          3,306
tile signoff 5      full sign-off, PASS    +33.1     0         +9.9        0         0          3,306
ten-tile cts        clock tree             +25.2     0         +10.0       n/a       n/a        n/a
ten-tile route      routed                 +14.9     0         +7.9        0         0          n/a
ten-tile signoff 6  full sign-off, PASS    +29.2     0         +9.5        0         0          3,273
==================  =====================  ========  ========  ==========  ========  =========  =========

Area is the stage report's cell area with the taps. The sign-off rows give sign-off's cell area,
which leaves the 36 um2 of taps out. Hold is at FF, the worst of both modes.

Sign-off run 4 is the whole run at 3d7ed73, after the arithmetic testbench run raised the
tile's mutant score to 27 of 30 (16 of 20 in control logic) and the port budgets were named
for both modes: SIGNOFF PASS, with the layout unchanged since run 3.

Sign-off run 5 is the whole run with the testbench of 03b260b (66-vertex records and the
short-batch run) on the tile layout that the committed scripts build, whose slack, area and
wire length equal run 4's: SIGNOFF PASS with 26 checks, mutants 27
of 30 and 16 of 20, and it renewed the tile's rows of ``runs/signoff.csv``.

The ten-tile rows are the tile of b009682, 544 rows tall and 35.856 um wide (5,266 um2, within
the 5,500 um2 goal), built from a clean build folder. Sign-off run 6 is the whole run at
dfb524f on that layout: SIGNOFF PASS with 28 checks, mutants 27 of 30 and 16 of 20,
lines and branches all covered, IR drop 0.42% (VDD) and 0.38% (VSS), 17.35 mW on the workload,
and it renewed the tile's bench and power rows of ``runs/signoff.csv``.

