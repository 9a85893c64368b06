# TIU: triangle intersection unit

The TIU tests rays against compressed triangle clusters for one ray-tracing
core of the GPU, in ASAP7 at 1.2 GHz. A feeder top decodes cluster records
into four record banks and two vertex buffers, cuts the triangle strips into
segments of ten, and streams each batch of 32 rays past a row of ten
identical hardened tiles, one triangle test per tile per cycle. The closest
hit of every ray leaves on the hit port in arrival order.

![Top layout: SRAMs and feeder logic at the west end, ten tiles in a row, clock spines along the north edge](runs/tiu/tiu.png)

**Status: release 1.0.** Release 1.0 is the ten-tile design. The RTL is frozen at
b009682. Whole sign-off runs of the layout that the scripts build give SIGNOFF
PASS for the tile (28 checks, run at dfb524f) and pass every check of the top
but LVS (run at de09e16), whose one fault, unfilled rows in the middle
channel, 637f2fe mended. The release run, one `make signoff` from a clean
clone of the release commit with an empty build folder and then `signoff run
--release` at both levels, is recorded in `runs/release.rst`, which gives its
verdicts. `signoff/pending` is empty.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained workload, cycles per batch | at most 272 | 225 (7 passes of 32 cycles) | testbench `+test=workload`, d61b659 |
| ray read to hit writeback | at most 60 cycles | 55 (3N + 7 + D, N = 10, D = 18) | by construction, b009682 |
| tile setup / hold, SS and FF, extracted | 0 ps | +29.2 / +9.5 ps | whole sign-off (PASS), dfb524f |
| top setup / hold, SS and FF, extracted | 0 ps | +33.3 / +3.9 ps | whole sign-off, de09e16 |
| flat hops, hold at FF: tile to tile, hit return, scan return, top to tile 0, scan hop in shift | 0 ps | +22.1, +31.4, +21.3, +17.2, +14.3 ps | `make check-flat-timing` on the sign-off parasitics, de09e16 |
| insertion delay / skew, tiles and top, SS | 595 / 100 ps | 398.0 / 59.5 ps | `make check-clocks`, de09e16 |
| start utilization, tile / top region | 58% / 52% | 57.7% / 51.8% | `make check-targets`, 3494ac5 |
| channel width, facing pin offset | at most 8 um, 0 | 4.32 um (7.776 um in the middle), 0 on 3,411 pairs | `make check-targets`, 3494ac5 |
| outline, die area (goal) | top 78,000 um2, tile 5,500 um2 | 75,445 um2 (513.648 x 146.880 um, 3.50 : 1), 5,266 um2 | sign-off goals, de09e16 and dfb524f |
| SLVT share of cells | at most 28% | 0% | `make check-targets`, 3494ac5 |
| hold buffers, share of cell area | under 8% | tile 1.34%, top 4.17%, block 1.62% | `make check-targets`, 3494ac5 |
| static IR drop per rail, tile | 1.5% | VDD 0.42%, VSS 0.38% | whole sign-off (PASS), dfb524f |
| static IR drop per rail, top | 1.5% | VDD 1.03%, VSS 0.95% | whole sign-off, de09e16 |
| mutants caught, tile / top | 85% of 30, 70% of 20 | 28 of 30 and 17 of 20 / 30 of 30 and 18 of 20 | `--only mutants`, 95e8ab8 |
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
| every facing pin pair across a channel has zero offset | 3,411 pairs, worst offset 0.000 um | `make check-targets`, 3494ac5 |
| flat timing with all tiles: no violation on tile-to-tile or feedthrough paths at SS or FF | passes in both modes, thinnest +14.3 ps (hold, FF) | `make check-flat-timing`, de09e16 |
| the sustained workload meets 272 cycles | 225 cycles a batch | testbench `+test=workload`, d61b659 |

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
