CI time
=======

The requirements aim CI at 20 minutes. ``.ci/run`` on a clean clone of 018c9ed (release 1.0's
record) ran its five steps one after another, on a machine with nothing else running, in 1,703 s
(28 min 23 s) and passed 5 of 5:

=====================================  ========
Step                                   Time
=====================================  ========
function checks of the top             733 s
function checks of the tile            726 s
tile flow, floorplan check, equivalence  41 s
early checks of the tile               102 s
top synthesis and its early checks      92 s
=====================================  ========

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
known here. The four-lane CI on an idle machine of this kind was not measured.

Open: CI misses the requirements' aim of 20 minutes by a factor of about 2.5. Each function step
is one sign-off run whose testbench, coverage and mutant builds compile the whole design in
Verilator before a run of under two seconds (the workload run takes 0.6 s of simulation), so the
time is in the sign-off command's builds, which the project does not control. Dropping a level's
function step would bring the time down and is not done, since each release's RTL is judged.
