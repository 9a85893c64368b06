# TIU: triangle intersection unit

The TIU tests rays against compressed triangle clusters for one ray-tracing
core of the GPU, in ASAP7 at 1.2 GHz. A feeder top decodes cluster records
into four record banks and two vertex buffers, cuts the triangle strips into
segments of ten, and streams each batch of 32 rays past a row of ten
identical hardened tiles, one triangle test per tile per cycle. The closest
hit of every ray leaves on the hit port in arrival order.

![Top layout: SRAMs and feeder logic at the west end, ten tiles in a row, clock spines along the north edge](runs/tiu/tiu.png)

**Status: release 1.0 is signed off.** Release 1.0 is commit 6971d44 (tag
`v1.0`), with the RTL frozen at b009682. One `make signoff` from a clean clone
of 6971d44 with an empty build folder rebuilt both levels to GDS in 71
minutes and gave SIGNOFF PASS for the tile (28 checks) and for the top (30
checks). The project's own checks passed and `make views` built and checked
every hand-off view. `signoff run --release` then gave SIGNOFF PASS at both
levels. `signoff/pending` is empty. `runs/release.rst` records the run.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained workload, cycles per batch | at most 272 | 225 (7 passes of 32 cycles) | testbench `+test=workload`, release run, 6971d44 |
| ray read to hit writeback | at most 60 cycles | 55 (3N + 7 + D, N = 10, D = 18) | by construction, b009682 |
| tile setup / hold, SS and FF, extracted | 0 ps | +29.2 / +9.5 ps | release run (PASS), 6971d44 |
| top setup / hold, SS and FF, extracted | 0 ps | +33.3 / +3.9 ps | release run (PASS), 6971d44 |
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
13 to 17), the hand-off views, the interface cases where requests meet, and
every target above.

Open or listed, without a pending row:
- Two rows of the interface's table of requests that meet are not aimed at by
  a test: an ERROR bit set and cleared at one edge, and a read and a write of
  different registers at one edge.
- Tile mutants 7, 12, 90, 100 and 107 and top mutants 94 and 97 survive.
  `runs/mutants.rst` proves 7, 12, 100, 107 and 94 unseen at the ports under
  the row's conditions, proves 90 for its valid bits only, and explains 97
  without a proof.
- The SRAM views are typical only, so power, IR drop and every path through an
  SRAM are estimates.
- The constraint views source the sign-off command's helper for the port
  budgets, so an integrator takes the constraints as the sign-off run read
  them (see the integration notes).

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on both levels (lock, design,
testbench, coverage, mutants), the tile flow from synthesis through placement
with its floorplan and scan check and the equivalence proof, and the early
constraint checks of both levels. `make signoff` rebuilds both levels from the
checkout to GDS, runs the whole sign-off of the tile and then of the top, then
the project's own checks (`make own-checks`), and builds the hand-off views
(`make views`, listed in the integration notes).

The project needs the installed `signoff` command, which is its sign-off, and
the flow's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` names with their versions and steps. OpenROAD and KLayout
draw the pictures, merge the GDS and run the spine trial before routing.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the RTL, one module per file; `rtl/files.f` lists it in order |
| `model/`, `tb/` | reference model and self-checking top testbench |
| `constraints/` | constraints by level and mode |
| `flow/` | layout stages of the tile, the top, their shared procedures and the hand-off views |
| `scripts/`, `tests/` | the project's own checks, their testbenches and damage cases, and the mutant proofs |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
| `tools/` | everything that names the flow's tools |
