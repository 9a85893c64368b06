# TIU: triangle intersection unit

The TIU tests rays against compressed triangle clusters for one ray-tracing
core of the GPU, in ASAP7 at 1.2 GHz. A feeder top decodes cluster records
into four record banks and two vertex buffers, cuts the triangle strips into
segments of eight, and streams each batch of 32 rays past a row of eight
identical hardened tiles, one triangle test per tile per cycle. The closest
hit of every ray leaves on the hit port in arrival order.

![Top layout: SRAMs and feeder logic at the west end, eight tiles in a row](runs/tiu/tiu.png)

**Status: the tile is signed off; the block is not.** The tile's whole run
at 3d7ed73 gives SIGNOFF PASS (27 checks passed). The top's last whole run, on
the layout of 5020ad4, passes timing, routing, DRC, LVS, equivalence,
structure, constraints, power, testbench, coverage, mutants and gate-level
simulation, and stays open on the static IR drop at the register files (VDD
2.43% against 1.5%). It also stays open on its levels check, because it ran
before the tile's passing run, and on its first record of figures. Every
open item stands in `signoff/pending` with its figure. The RTL is frozen at
61b40f4 (see the specification, section RTL freeze).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained workload, cycles per batch | at most 272 | 257 | testbench `+test=workload`, bd92d84 |
| ray read to hit writeback | at most 60 cycles | 55 (4N + 5 + D, D = 18) | by construction, f75a10c |
| tile setup / hold, SS and FF, extracted | 0 ps | +33.1 / +9.9 ps | tile whole sign-off (PASS), 3d7ed73 |
| top setup / hold, SS and FF, extracted | 0 ps | +17.7 / +4.4 ps | top whole sign-off, 5020ad4 |
| flat hops, hold at FF (tile to tile, return, top to tile 0) | 0 ps | +12.7, +4.6, +12.4 ps | `make check-flat-timing` on the sign-off parasitics, 5020ad4 |
| insertion delay / skew, tiles and top, SS | 595 / 100 ps | 362 / 73 ps | `make check-clocks`, 5020ad4 |
| clock slew at the spines' taps, SS / FF | 320 ps | 228 / 215 ps | top whole sign-off, 5020ad4 |
| start utilization, tile / top region | 58% / 52% | 57.9% / 51.4% | `make check-targets`, 30f3c3c |
| channel width, facing pin offset | at most 8 um, 0 | 4.32 um, 0 on 2,646 pairs | `make check-targets`, 30f3c3c |
| SLVT share of cells | at most 28% | 0% | `make check-targets`, 30f3c3c |
| hold buffers, share of cell area | under 8% | tile 1.5%, top 5.8%, block 1.9% | `make check-targets`, 30f3c3c |
| static IR drop per rail, tile | 1.5% | 0.38% | tile whole sign-off (PASS), 3d7ed73 |
| static IR drop per rail, top | 1.5% | VDD 2.43%, VSS 1.57% (open) | top whole sign-off, 5020ad4 |
| cells, tile / top own / block | 25,000 / 18,000 / 218,000 planned | 19,398 / 18,208 / 173,392 | synthesis with every register kept, 4158263 |

Figures that depend on the SRAMs rest on the kit's typical-only fake macro
views and are estimates, power and IR drop among them. The whole runs were
made on layouts that the committed scripts built; one `make signoff` from a
clean checkout has not been run yet.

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
