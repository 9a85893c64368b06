# TIU: triangle intersection unit

The TIU tests rays against compressed triangle clusters for one ray-tracing
core of the GPU, in ASAP7 at 1.2 GHz. A feeder top decodes cluster records
into four record banks and two vertex buffers, cuts the triangle strips into
segments of eight, and streams each batch of 32 rays past a row of eight
identical hardened tiles, one triangle test per tile per cycle. The closest
hit of every ray leaves on the hit port in arrival order.

![Top layout: SRAMs and feeder logic at the west end, eight tiles in a row](runs/tiu/tiu.png)

**Status: both levels are signed off.** One `make signoff` from a clean clone
of 4042995, with an empty build folder, rebuilt both levels to GDS in 48
minutes and gave SIGNOFF PASS for the tile (27 checks passed) and for the top
(30 checks passed), and the project's own checks passed (`make own-checks`).
`signoff/pending` is empty. The RTL was reopened after a second review of the
plan, for clusters of 66 vertices, and is frozen again (see the
specification, section RTL freeze).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained workload, cycles per batch | at most 272 | 257 (plain strip over 66 vertices) | testbench `+test=workload`, 03b260b |
| ray read to hit writeback | at most 60 cycles | 55 (4N + 5 + D, D = 18) | by construction, f75a10c |
| tile setup / hold, SS and FF, extracted | 0 ps | +33.1 / +9.9 ps | `make signoff` (PASS), 4042995 |
| top setup / hold, SS and FF, extracted | 0 ps | +23.0 / +3.7 ps | `make signoff` (PASS), 4042995 |
| flat hops, hold at FF (tile to tile, hit and scan return, top to tile 0) | 0 ps | +11.9, +3.9, +9.5 ps | `make check-flat-timing` on the sign-off parasitics, 4042995 |
| insertion delay / skew, tiles and top, SS | 595 / 100 ps | 363 / 73 ps | `make check-clocks`, 4042995 |
| start utilization, tile / top region | 58% / 52% | 57.9% / 51.9% | `make check-targets`, 4042995 |
| channel width, facing pin offset | at most 8 um, 0 | 4.32 um, 0 on 2,646 pairs | `make check-targets`, 4042995 |
| SLVT share of cells | at most 28% | 0% | `make check-targets`, 4042995 |
| hold buffers, share of cell area | under 8% | tile 1.5%, top 5.9%, block 2.0% | `make check-targets`, 4042995 |
| static IR drop per rail, tile | 1.5% | 0.38% | `make signoff` (PASS), 4042995 |
| static IR drop per rail, top | 1.5% | VDD 1.04%, VSS 0.88% | `make signoff` (PASS), 4042995 |
| cells, tile / top own / block | 25,000 / 18,000 / 218,000 planned | 19,398 / 18,473 / 173,657 | synthesis with every register kept, 839bd29 |

Figures that depend on the SRAMs rest on the kit's typical-only fake macro
views and are estimates, power and IR drop among them. The thinnest margin is
the hold of the scan return hop from tile 1 to tile 0 at FF (+3.7 ps on the
tile's views, +3.9 ps flat), which the odd and even straps of the clock spine
set. The run records in `runs/` give the history.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on both levels (lock, design,
testbench, coverage, mutants), the tile flow from synthesis through placement
with its floorplan and scan check and the equivalence proof, and the early
constraint checks of both levels. `make signoff` rebuilds both levels from the
checkout to GDS and runs the whole sign-off of the tile, then of the top, then
the project's own checks (`make own-checks`). `make views` builds the
hand-off views.

The project needs the installed `signoff` command, which is its sign-off, and
the flow's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` names with their versions and steps. OpenROAD and KLayout
draw the pictures and merge the GDS.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the RTL, one module per file; `rtl/files.f` lists it in order |
| `model/`, `tb/` | reference model and self-checking top testbench |
| `constraints/` | constraints by level and mode |
| `flow/` | layout stages of the tile, the top and their shared procedures |
| `scripts/`, `tests/` | the project's own checks and their testbenches and damage cases |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
| `tools/` | everything that names the flow's tools |
