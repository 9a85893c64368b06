# TIU: triangle intersection unit

The TIU tests rays against compressed triangle clusters for one ray-tracing
core of the GPU, in ASAP7 at 1.2 GHz. A feeder top decodes cluster records
into four record banks and two vertex buffers, cuts the triangle strips into
segments of ten, and streams each batch of 32 rays past a row of ten
identical hardened tiles, one triangle test per tile per cycle. The closest
hit of every ray leaves on the hit port in arrival order.

![Top layout: SRAMs and feeder logic at the west end, ten tiles in a row, clock spines along the north edge](runs/tiu/tiu.png)

**Status: releases 1.0, 1.0.1 and 1.1 are signed off.** Release 1.0
(6971d44) gave SIGNOFF PASS at both levels (`runs/release.rst`). Release 1.0.1
keeps its layout and adds the corrections below, and release 1.1 is a
functional ECO on its routed top (`tiu_eco`). Both are judged in the release
run of 02683fc (`runs/release_1_1.rst`): from a clean clone, `make signoff`
rebuilt every layout, gave SIGNOFF PASS for `tiu_tile`, `tiu` and `tiu_eco`,
passed the project's own checks on both tops and wrote and checked the
hand-off views, and `signoff run --release` gave SIGNOFF PASS for
all three. `signoff/pending` is empty.

| release | what it is | commit |
|---|---|---|
| 1.0 | the ten-tile design, RTL frozen at b009682 | 6971d44, recorded at 018c9ed |
| 1.0.1 | the 1.0 layout, unchanged, with stand-alone constraint views, the tile's own sign-off record, tests for the two untested request meetings, complete lists of what sign-off left out and more DRC draws | 02683fc (release run) |
| 1.1 | byte-lane write strobes on the register interface, a functional ECO on the routed 1.0 top (`tiu_eco`); the tile is that of 1.0 | 02683fc (release run) |

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained workload, cycles per batch | at most 272 | 225 (7 passes of 32 cycles) | testbench `+test=workload`, release run, 6971d44 |
| ray read to hit writeback | at most 60 cycles | 55 (3N + 7 + D, N = 10, D = 18) | by construction, b009682 |
| tile setup / hold, SS and FF, extracted | 0 ps | +29.2 / +9.5 ps | release run (PASS), 6971d44 |
| top setup / hold, SS and FF, extracted | 0 ps | +33.3 / +3.9 ps | release run (PASS), 6971d44 |
| ECO top setup / hold, SS and FF, extracted | 0 ps | +33.3 / +3.9 ps (+568.7 / +10.5 ps at the changed register) | release run (PASS), 02683fc |
| ECO: cells added / removed / moved, nets routed again (goals) | 3 / 0 / 0 / 5 | 3 / 0 / 0 / 5 | `tiu_eco` goals and frozen checks, release run (PASS), 02683fc |
| flat hops, hold at FF: tile to tile, hit return, scan return, top to tile 0, scan hop in shift | 0 ps | +22.1, +31.4, +21.3, +17.2, +14.3 ps | `make check-flat-timing` on the sign-off parasitics, release run, 6971d44 |
| insertion delay / skew, tiles and top, SS | 595 / 100 ps | 398.0 / 59.5 ps | `make check-clocks`, release run, 6971d44 |
| start utilization, tile / top region | 58% / 52% | 57.7% / 51.8% | `make check-targets`, release run, 6971d44 |
| channel width, facing pin offset | at most 8 um, 0 | 4.32 um (7.776 um in the middle), 0 on 3,411 pairs | `make check-targets`, release run, 6971d44 |
| outline, die area (goal) | top 78,000 um2, tile 5,500 um2 | 75,445 um2 (513.648 x 146.880 um, 3.50 : 1), 5,266 um2 | sign-off goals, release run, 6971d44 |
| SLVT share of cells | at most 28% | 0% | `make check-targets`, release run, 6971d44 |
| hold buffers, share of cell area | under 8% | tile 1.34%, top 4.17%, block 1.62% | `make check-targets`, release run, 6971d44 |
| static IR drop per rail, tile | 1.5% | VDD 0.42%, VSS 0.38% | release run (PASS), 6971d44 |
| static IR drop per rail, top | 1.5% | VDD 1.03%, VSS 0.95% | release run (PASS), 6971d44 |
| mutants caught, tile / top | 85% of 30, 70% of 20 | 28 of 30 and 17 of 20 / 30 of 30 and 18 of 20 | release run, 6971d44 |
| cells, tile / top own / block | 25,000 / 18,000 / 218,000 planned | 19,361 / 19,265 / 212,875 | synthesis with every register kept, b009682 |

Figures that depend on the SRAMs rest on the kit's typical-only fake macro
views and are estimates, power and IR drop among them. The thinnest margin is the top's own hold from the
`fill_last` port at FF (+3.9 ps). Among the hops of the row it is the scan
chain hop from tile 5 to tile 6 in shift mode (+14.3 ps flat), next to the
middle of the clock strap, where neighbouring tiles' clocks differ most. The
run records in `runs/` give the history, the eight-tile layouts included.

## Exit criteria

| criterion | result | run |
|---|---|---|
| every facing pin pair across a channel has zero offset | 3,411 pairs, worst offset 0.000 um | `make check-targets`, release run, 6971d44 |
| flat timing with all tiles: no violation on tile-to-tile or feedthrough paths at SS or FF | passes in both modes, thinnest +14.3 ps (hold, FF) | `make check-flat-timing`, release run, 6971d44 |
| the sustained workload meets 272 cycles | 225 cycles a batch | testbench `+test=workload`, release run, 6971d44 |

## What is closed and what is open

Closed: the ten tiles with a one-register hit return, the floorplan and
middle-fed clock spines, the review of the ten-tile change (design review rows
13 to 17) and of the 1.1 change (rows 18 to 28), the hand-off views with
constraint views that read without the sign-off command's helper, the tile's
sign-off record of its ten-tile layout, every row of the interface's table of
requests that meet, the 1.1 strobe cases, and every target above.

Open or listed, without a pending row:
- Top mutant 97 (the strip builder's `walk_state == WALK_WAIT` condition)
  survives with neither a test nor a proof. From a start of ones it only moves
  hits by a few cycles, which the interface leaves free (`runs/mutants.rst`).
  Tile mutants 7, 12, 90, 100 and 107 and top mutant 94 survive and are proved
  unseen at the ports, 90 now on every output.
- The ERROR set-and-clear edge is judged by a checker bound to the register
  slave in an RTL run of the project's own (`make check-error-clears`), since
  the sign-off testbench may not reach inside the design. It is not run on a
  netlist.
- What sign-off leaves out: the rtl check of the top decides 262 of its 18,578
  compare points, and that of the tile 847 of 10,546, on 20,000 random cycles,
  so neither is a full proof; equivalence
  compares functional mode only, with scan left to the project's shift
  simulation; DRC draws 156 of the top's 780 windows of 10 um in a run, and
  six further draws together covered 386 of them (`runs/drc_windows.rst`); there is
  no antenna check, since the kit has no antenna rules.
- The SRAM views are typical only, so power, IR drop and every path through an
  SRAM are estimates.
- The ID register reads the same in both releases (design review row 23).
- CI takes 3,019 s on the CI service (the landing of 02683fc) and 3,190 s on
  an idle machine here (96339e5), against the requirements' aim of 20
  minutes; the time is in the sign-off command's testbench, coverage and
  mutant builds, and the lanes side by side gained nothing over 1.0's serial
  run of 1,703 s with fewer steps (`runs/ci.rst`).

## Use

The test command, which CI runs, is

    make ci

It runs four lanes side by side at four jobs each: the sign-off command's
function checks (lock, design, testbench, coverage, mutants) of the tile, the
1.0 top and the 1.1 top, and a lane with the tile flow from synthesis through
placement with its floorplan and scan check and the equivalence proof, the
early constraint checks of all three levels and the mutant proofs. Each
step's log is kept in `build/ci`. `make signoff` rebuilds both 1.0 levels from
the checkout to GDS, judges the tile while the ECO is built on the routed 1.0
top, then the 1.0 top and the ECO top side by side, runs the project's own
checks on both tops (`make own-checks`, `make own-checks CHECK_LEVEL=tiu_eco`)
and builds the hand-off views (`make views`, listed in the integration notes).

The 1.0 RTL in `rtl/` is frozen. Release 1.1 is the patches in `eco/`, which
`make eco-sources` applies to a copy under `build/tiu_eco/src`, and the ECO
stage in `flow/eco`, with its own sign-off configuration
`signoff/tiu_eco.toml`.

The project needs the installed `signoff` command, which is its sign-off, and
the flow's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` names with their versions and steps. OpenROAD and KLayout
draw the pictures, merge the GDS, resolve the constraint views and run the
spine trial before routing.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the RTL of release 1.0, one module per file; `rtl/files.f` lists it in order |
| `eco/` | the release 1.1 patches of the RTL and the testbench |
| `model/`, `tb/` | reference model and self-checking top testbench |
| `constraints/` | constraints by level and mode |
| `flow/` | layout stages of the tile, the top and the 1.1 ECO, their shared procedures and the hand-off views |
| `scripts/`, `tests/` | the project's own checks, their testbenches and damage cases, and the mutant proofs |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
| `tools/` | everything that names the flow's tools |
