# TIU: triangle intersection unit

The TIU tests rays against compressed triangle clusters for one ray-tracing
core of the GPU, in ASAP7 at 1.2 GHz. A feeder top decodes cluster records
into four record banks and two vertex buffers, cuts the triangle strips into
segments of ten, and streams each batch of 32 rays past a row of ten
identical hardened tiles, one triangle test per tile per cycle. The closest
hit of every ray leaves on the hit port in arrival order.

![Top layout: SRAMs and feeder logic at the west end, ten tiles in a row, clock spines along the north edge](runs/tiu/tiu.png)

**Status: releases 1.0 to 1.3 are signed off. The clean run of `make
signoff` from 2d7bee0 gave SIGNOFF PASS for both 1.3 levels, and the project's
own checks and views passed (`runs/release_1_3.rst`).** Release 1.0 (6971d44)
gave SIGNOFF PASS at both levels (`runs/release.rst`). Release 1.0.1 keeps its
layout and adds the corrections below, and release 1.1 is a functional ECO on
its routed top (`tiu_eco`). Both are judged in the release run of 02683fc
(`runs/release_1_1.rst`). Release 1.2 adds spare cells to the routed 1.0 tile
(`tiu_tile_spares`) and the routed 1.1 top (`tiu_spares`), so that a later
fix can be made in metal alone, and passed its clean run of `make signoff`
from 8f9c137 (`runs/release_1_2.rst`). Release 1.3 mends STATUS.busy and
STATUS bit 3 in seven of the 1.2 top's spares, in metal and vias alone
(`tiu_status`), with the 1.2 tile. `signoff/pending` is empty.

| release | what it is | commit |
|---|---|---|
| 1.0 | the ten-tile design, RTL frozen at b009682 | 6971d44, recorded at 018c9ed |
| 1.0.1 | the 1.0 layout, unchanged, with stand-alone constraint views, the tile's own sign-off record, tests for the two untested request meetings, complete lists of what sign-off left out and more DRC draws | 02683fc (release run) |
| 1.1 | byte-lane write strobes on the register interface, a functional ECO on the routed 1.0 top (`tiu_eco`); the tile is that of 1.0 | 02683fc (release run) |
| 1.2 | the function of 1.1 with spare cells in both levels: 12 groups in the tile and 27 in the top, each of 14 x2 spares and its tie cells, a spare of each kind within 35 um of every standard cell | 8f9c137 (clean run) |
| 1.3 | STATUS.busy held across a record's hand-over to its bank, and STATUS bit 3 set only when both ray slots hold closed batches; a metal fix in seven spares of the routed 1.2 top (`tiu_status`), the tile that of 1.2 | 2d7bee0 (clean run) |

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained workload, cycles per batch | at most 272 | 225 (7 passes of 32 cycles) | testbench `+test=workload`, release run, 6971d44 |
| ray read to hit writeback | at most 60 cycles | 55 (3N + 7 + D, N = 10, D = 18) | by construction, b009682 |
| tile setup / hold, SS and FF, extracted | 0 ps | +29.2 / +9.5 ps | release run (PASS), 6971d44 |
| top setup / hold, SS and FF, extracted | 0 ps | +33.3 / +3.9 ps | release run (PASS), 6971d44 |
| ECO top setup / hold, SS and FF, extracted | 0 ps | +33.3 / +3.9 ps (+568.7 / +10.5 ps at the changed register) | release run (PASS), 02683fc |
| ECO: cells added / removed / moved, nets routed again (goals) | 3 / 0 / 0 / 5 | 3 / 0 / 0 / 5 | `tiu_eco` goals and frozen checks, release run (PASS), 02683fc |
| 1.2 tile setup / hold, SS and FF, extracted | 0 ps | +29.2 / +9.5 ps | `tiu_tile_spares` whole run (PASS), working build, b2cea93 |
| 1.2 top setup / hold, SS and FF, extracted | 0 ps | +33.3 / +4.0 ps | `tiu_spares` whole run (PASS), working build, b2cea93 |
| 1.2 spares: cells added / removed / moved, nets routed (released) | tile 192 / 0 / 0 / 24 (0), top 454 / 0 / 0 / 76 (0) | the same | goals and frozen checks of both 1.2 runs |
| 1.2 spares: groups, share of cell area, largest distance to a spare of each kind | 35 um, a few percent | tile 12, 0.81%, 23.1 um; top 27, 1.66%, 32.7 um | `make check-spares CHECK_LEVEL=tiu_spares`, b2cea93 |
| 1.2 power, static IR drop (worst rail) | IR 1.5% | tile 17.35 mW, 0.42%; top 278.44 mW, 1.03% | both 1.2 runs |
| 1.3 top setup / hold, SS and FF, extracted | 0 ps | +31.0 / +3.9 ps | `tiu_status` clean run (PASS), 2d7bee0 |
| 1.3 fix: cells added / removed / moved / resized, nets routed (goals) | 0 / 0 / 0 / 0 / 19 | the same | `tiu_status` goals and frozen checks (base layers kept) |
| 1.3 spares taken, largest distance to a free spare of each kind | 35 um | 7 taken, 34.9 um | `make check-spares CHECK_LEVEL=tiu_status`, 2d7bee0 |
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
13 to 17), of the 1.1 change (rows 18 to 28), of the 1.2 spare plan (rows
29 to 35) and of the 1.3 STATUS fix (rows 36 to 38), the spare stage with its
exact goals and check, the 1.3 fix in spares with its exact goals, the STATUS
tests at every edge and their failing runs on the 1.1 RTL, the rebuild of the
layouts of 1.0 to 1.3 to their released checksums, the ECO plan's cone proofs in
the team's equivalence tool, the hand-off views with
constraint views that read without the sign-off command's helper, the tile's
sign-off record of its ten-tile layout, every row of the interface's table of
requests that meet, the 1.1 strobe cases, and every target above.

Open or listed, without a pending row:
- The 1.3 fix adds a leg of 23 to 24 um to each `load_index` QN net, whose
  drivers are x1 flip-flops, past the 21 um that the specification gives x1
  drivers within the detour budget; those paths pass with room
  (`runs/release_1_3.rst`).
- Top mutant 97 (the strip builder's `walk_state == WALK_WAIT` condition)
  still survives the sign-off command's mutant check, since the testbench at
  the ports passes on it. The project's own strip fetch checker catches it
  (`make check-strip-fetch-fails`, run in CI; `runs/mutants.rst`). Tile
  mutants 7, 12, 90, 100 and 107 and top mutant 94 survive and are proved
  unseen at the ports.
- The ERROR set-and-clear edge and the strip fetches are judged by checkers
  bound inside the design in RTL runs of the project's own, since the sign-off
  testbench may not reach inside the design. They are not run on a netlist.
- What sign-off leaves out: the rtl check of the top decides 262 of its 18,578
  compare points, and that of the tile 847 of 10,546, on 20,000 random cycles,
  so neither is a full proof; equivalence compares functional mode only, with
  scan left to the project's shift simulation; DRC draws 156 of the top's 780
  windows of 10 um in a run, and six further draws of the 1.0 top together
  covered 386 of them (`runs/drc_windows.rst`); there is no antenna check,
  since the kit has no antenna rules.
- The SRAM views are typical only, so power, IR drop and every path through an
  SRAM are estimates.
- The ID register reads the same in all releases (design review row 23).
- Spares: a spare flip-flop has no reset and joins no scan chain, the mix has
  no clock gate, every spare is a regular-threshold cell, a fix whose driver
  is an x1 cell of the design reaches only 21 um within the detour budget, and
  the spares' dont-touch marks are in the layout databases only (design review
  rows 29 to 35, `runs/release_1_2.rst`).
- CI takes 3,005 s for its twelve steps in the serial order on an idle
  machine here (75c91e0), against the requirements' aim of 20 minutes; 2,776 s
  of it are the four function steps, whose time is in the sign-off command's
  testbench, coverage and mutant builds (`runs/ci.rst`).

## Use

The test command, which CI runs, is

    make ci

It runs its steps one after another: the sign-off command's function checks
(lock, design, testbench, coverage, mutants) of the tile, the 1.0 top, the 1.1
top and the 1.3 top (the 1.2 levels have the RTL of the tile and the 1.1
top); the tile flow from synthesis through placement with its floorplan and
scan check and the equivalence proof; the early constraint checks of the four
levels; the mutant proofs; the strip fetch checker on the 1.0 and 1.1 RTL with
its failing twins, the 1.3 STATUS tests on the 1.1 RTL, where they must fail,
and the cone proof test; and a validation of every sign-off configuration.
Each step's log and time are kept in `build/ci`.

`make signoff` judges release 1.3. It builds every layout of the chain from
the checkout (the 1.0 tile and top, the 1.1 ECO top, the 1.2 tile and top, the
1.3 top), checks the released layouts against the checksums of their
signed-off builds in `runs/released.sha256` (`make check-released`, with its
failing case), judges `tiu_tile_spares` (the tile of 1.2 and 1.3) and then
`tiu_status`, runs the project's own checks on the 1.3 top (`make own-checks
CHECK_LEVEL=tiu_status`, with the spare check and its failing cases) and
builds and checks the hand-off views of 1.3 (`make views`, listed in the
integration notes). `make signoff-released` judges releases 1.0 and 1.1 as
they were released, with their own checks and views (`make views-released`),
and `make signoff-spares` with `make own-checks CHECK_LEVEL=tiu_spares` the
1.2 top once its tile has passed.

The 1.0 RTL in `rtl/` is frozen. Release 1.1 is the patches in `eco/`, which
`make eco-sources` applies to a copy under `build/tiu_eco/src`, and the ECO
stage in `flow/eco`, with its own sign-off configuration
`signoff/tiu_eco.toml`. Release 1.2 is the spare stage in `flow/spares` on the
routed 1.0 tile and the routed ECO top, with the configurations
`signoff/tiu_tile_spares.toml` and `signoff/tiu_spares.toml`. Release 1.3 is
the patches in `eco/status`, which `make status-sources` applies after the 1.1
patches to a copy under `build/tiu_status/src`, and the metal fix in
`flow/status` on the routed 1.2 top, with the configuration
`signoff/tiu_status.toml`. The 1.3 fix is made on the released 1.2 layout
itself, so no script of an earlier release is left out of the build.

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
| `eco/` | the release 1.1 patches of the RTL and the testbench, and in `eco/status` those of release 1.3 |
| `model/`, `tb/` | reference model and self-checking top testbench |
| `constraints/` | constraints by level and mode |
| `flow/` | layout stages of the tile, the top, the 1.1 ECO, the 1.2 spares and the 1.3 fix, their shared procedures and the hand-off views |
| `scripts/`, `tests/` | the project's own checks, their testbenches and damage cases, and the mutant proofs |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
| `tools/` | everything that names the flow's tools |
