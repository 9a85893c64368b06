CI time
=======

The requirements aim CI at 20 minutes. ``.ci/run`` on a clean clone of 018c9ed (release 1.0's
record) ran its five steps one after another, on a machine with nothing else running, in 1,703 s
(28 min 23 s) and passed 5 of 5:

=========================================  ========
Step                                       Time
=========================================  ========
function checks of the top                 733 s
function checks of the tile                726 s
tile flow, floorplan check, equivalence    41 s
early checks of the tile                   102 s
top synthesis and its early checks         92 s
=========================================  ========

Each function step spends most of its time building the testbench in Verilator, whose C++
compile runs on one core, so the machine was mostly idle while a step ran. From bcea1c3 on,
``make ci`` runs four lanes side by side, each sign-off run at four jobs and the flow at three
threads: the function checks of the tile, of the 1.0 top and of the 1.1 ECO top, and one lane
with the tile flow, the early checks of all three levels and the mutant proofs. No check was
dropped, and two were added with release 1.1 (the ECO top's function and early checks) besides
the mutant proofs.

``.ci/run`` on a clean clone of bcea1c3 passed 8 of 8 steps in 3,434 s (57 min 14 s). That run
shared the machine with the release run's ``make signoff`` and two other sign-off runs (load
average 10 to 14 on 15 cores), so its time is not the idle figure:

=====================================  ==========
Step                                   Time
=====================================  ==========
function checks of the 1.0 top         3,428 s
function checks of the tile            3,259 s
function checks of the ECO top         3,426 s
tile flow, floorplan check,            77 s
equivalence
early checks of tile, top and ECO top  367 s
mutant proofs                          130 s
=====================================  ==========

The CI run of the landing of 02683fc, on the CI service's machine and not on this one, passed
in 3,019 s (50 min 19 s); that figure is the service's, and the machine's cores and load are not
known here.

``.ci/run`` on a clean clone of 96339e5, on this machine with nothing else running (started
06:21 UTC on 2026-12-21, after the release run had ended), passed 8 of 8 steps in 3,190 s
(53 min 10 s). The load average stayed between 3 and 8 on 15 cores. A step's time runs from the
start of the run to the mark that the step left:

=====================================  ==========  ===========================================
Step                                   Time        sign-off checks inside it
=====================================  ==========  ===========================================
function checks of the 1.0 top         3,160 s     testbench 1,858 s, coverage 2,825 s,
                                                   mutants 3,157 s (checks overlap)
function checks of the tile            2,958 s     testbench 2,827 s, mutants 2,955 s
function checks of the ECO top         3,188 s     testbench 1,838 s, mutants 3,185 s
tile flow, floorplan check,            48 s
equivalence
early checks of tile, top and ECO top  289 s
mutant proofs                          99 s
=====================================  ==========  ===========================================

The three function steps ran side by side and each took nearly twice as long as the whole of
1.0's serial CI (1,703 s for five steps one after another), so running them side by side made CI
slower on this machine: their testbench, coverage and mutant builds compete, though the cores
were not full.

Serial order
------------

The same eight steps, one after another with 12 jobs for each sign-off run and 8 threads for the
flow, were run by ``.ci/run`` on a clean clone of 43c838a with only the ``ci`` rule changed to the
serial order (started 14:07 UTC on 2026-12-21). They passed 8 of 8 in 2,043 s (34 min 3 s),
against 3,190 s side by side. The machine was not idle throughout: layout runs of the spare stage
at 8 threads and one simulator run of 4 threads came and went, and the load average read each
minute lay between 1.0 and 10.1 on 15 cores.

=====================================  ==========
Step                                   Time
=====================================  ==========
function checks of the tile            551 s
function checks of the 1.0 top         606 s
function checks of the ECO top         691 s
tile flow, floorplan check,            19 s
equivalence
early checks of the tile               40 s
early checks of the 1.0 top            47 s
early checks of the ECO top            40 s
mutant proofs                          49 s
=====================================  ==========

``.ci/run`` on a clean clone of 66ab4e9, with the serial rule and the two new steps, on this
machine with nothing else running (started 18:19 UTC on 2026-12-21, after the sign-off runs of
release 1.2 had ended), passed 10 of 10 steps in 2,918 s (48 min 38 s). The load average read
each minute lay between 0.5 and 8.7 on 15 cores, the upper values from the mutant builds of the
function steps themselves:

=====================================  ==========
Step                                   Time
=====================================  ==========
function checks of the tile            786 s
function checks of the 1.0 top         895 s
function checks of the ECO top         903 s
tile flow, floorplan check,            25 s
equivalence
early checks of the tile               64 s
early checks of the 1.0 top            58 s
early checks of the ECO top            64 s
mutant proofs                          79 s
RTL checkers and cone proof test       35 s
configuration check                    7 s
=====================================  ==========

The function steps took 30 to 45% longer than in the serial run under load above, so their time
varies between runs by more than the order changes it. The eight steps that both orders share took
2,874 s one after another on the idle machine, against 3,190 s side by side.

The serial order is the faster, so ``make ci`` keeps it from 9616fb8 on. That commit also adds
two steps: the project's RTL checkers (the strip fetch checker on the 1.0 and 1.1 RTL, each with
its failing twin) with the cone proof test, and a validation of every sign-off configuration. The
1.2 levels share the RTL and testbench of their starts, so CI runs no function step of their own:
the function checks of ``tiu_tile`` stand for ``tiu_tile_spares`` and those of ``tiu_eco`` for
``tiu_spares``, and CI prints so.

Open: CI misses the requirements' aim of 20 minutes by a factor of 1.7 to 2.4 in the serial
order on this machine. Each function step is one sign-off run whose testbench, coverage and mutant
builds compile the whole design in Verilator before a run of under two seconds, so most of the
time is in the sign-off command's builds, which the project does not control. Dropping a distinct
RTL's function step would bring the time down and is not done.

Release 1.3 adds two steps, the function checks of ``tiu_status``, whose RTL and testbench differ
from 1.1's by the STATUS patches, and its early checks, and runs the 1.3 STATUS tests on the 1.1
RTL in the own-tests step, where they must fail. On this machine, while two sign-off runs shared
it, the function checks of ``tiu_status`` at ``-j 6`` took 1,626 s, the early checks at ``-j 4``
52 s and the STATUS failure runs 2 s. ``.ci/run`` on a clean clone of 75c91e0, on this machine with nothing else running (started 06:07
UTC on 2026-12-22), then passed 12 of 12 steps in 3,005 s (50 min 5 s):

=====================================  ========
Step                                   Time
=====================================  ========
function checks of the tile            572 s
function checks of the 1.0 top         714 s
function checks of the ECO top         728 s
function checks of the 1.3 top         762 s
tile flow, floorplan check,            17 s
equivalence
early checks of the tile               36 s
early checks of the 1.0 top            34 s
early checks of the ECO top            34 s
early checks of the 1.3 top            37 s
mutant proofs                          46 s
own tests (strip fetches, STATUS       20 s
failures, cone proof)
validation of the configurations       4 s
=====================================  ========

The four function steps take 2,776 s of the 3,005, so CI still misses the 20-minute aim by a
factor of 2.5.
