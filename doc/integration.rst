=================
Integration notes
=================

The TIU is one hard block for the ray-tracing core. Its top holds the feeder
logic and the nine SRAM macros at the west end, and a row of ten identical
hardened tiles (``tiu_tile``) to the east of them. The core gets the top's GDS
and netlists, with its parasitics and constraints, and for the tile its GDS,
abstract, netlist and one Liberty view per corner. The top has no abstract or
timing model of its own, so the core times it as a netlist: ``tiu.v`` with its
parasitics, the tile's Liberty for each tile instance and the kit's SRAM
views. What the block does at its ports is in the TIU interface, and how it is
built is in the TIU specification.


Release 1.1
===========

Release 1.1 honours the byte-lane write strobes of the register interface and
is otherwise the same at every port. It is a functional ECO on the routed 1.0
top: two gates and the strobe's port buffer are added in free sites, five nets
are routed again, and no 1.0 cell moves. The outline, pins, pin order, clock
tree and placement are those of 1.0, and the tile is not touched. An
integrator of 1.0 takes again only the top's views of level ``tiu_eco``
(``build/views/tiu_eco``: GDS, synthesized and final netlists, SS and FF
parasitics, and the four constraint views). The tile's GDS, abstract, netlist
and Liberty views stay those of 1.0, and both releases name the top module and
its GDS cell ``tiu``.

The ID register reads the same in both releases. Software that must run on
either writes CONTROL and ERROR with ``csr_wstrb[0]`` set, which both
releases treat alike.


Release 1.2
===========

Release 1.2 is release 1.1 with spare cells in the tile and in the top, for
fixes in metal alone after tape-out. It does the same at every port as 1.1.
The spares and their tie cells go into free sites of the routed layouts, only
their tie nets are routed, and no released cell or wire moves. The outline,
pins, pin order, clock tree and placement of both levels are those of 1.1,
and the cell names stay ``tiu_tile`` and ``tiu``.

An integrator takes again every view of both levels: the tile's GDS,
abstract, netlist and Liberty by corner (``build/views/tiu_tile_spares``),
and the top's GDS, netlists, parasitics and constraint views
(``build/views/tiu_spares``). The tile's abstract has the same pins as 1.0's;
its obstructions change only where the tie wires and the spares' implant
layers are. The spares' timing arcs are not part of any path, and the tile's
Liberty views are written again from its new layout.

The spares, their tie cells and their tie nets start with ``spare_``. A later
fix uses them by metal and vias only, so the core must keep them: a flow that
repairs or optimizes the block must mark them dont-touch by name, since the
DEF and the netlists carry no such mark.

Release 1.3
===========

Release 1.3 mends two bits of STATUS and is otherwise release 1.2. In 1.0 to
1.2, STATUS.busy reads 0 in the one read accepted two ``core_clk`` edges after
the last beat of a record that arrives at an idle block, and bit 3 reads 1
whenever both ray slots hold rays, also while one of them is still loading and
``ray_ready`` is high. Software that polls busy on those releases reads it
twice, four cycles apart, and takes bit 3 as a hint only.

The fix uses seven of the top's spare cells and changes metal and vias alone.
The tile, the outline, pins, pin order, clock tree and placement are those of
1.2. An integrator of 1.2 takes again only the top's views of level
``tiu_status`` (``build/views/tiu_status``: GDS, synthesized and final
netlists, SS and FF parasitics, and the four constraint views). The tile's
views stay those of 1.2 (``build/views/tiu_tile_spares``). The seven spares
that the fix takes keep their ``spare_`` names and stay dont-touch.


Outline, orientation and keep-outs
==================================

The block is a rectangle of
513.648 x 146.880 um (75,445 um2), 3.50 times wider than tall.
From west to east it holds the top region with the
SRAMs, tiles 0 to 9, each with a channel of 4.32 um
on its west side, and a narrow east strip with the clock root buffers and the
east U-turn of the running hit. The channel between tiles 4 and 5 is wider
(7.776 um) because it
also holds the middle clock buffers. The tiles are placed R0 and are
35.856 x 146.880 um each.

The block is placed in R0, the orientation in which it was signed off. Its
clock pins must then face the end of the core's clock spine at the northeast
corner, and every other port faces west.

The block uses every metal layer over its whole outline. Signals and the
clock spines run on M1 to M7 (the tiles keep to M1 to M6), and the supply grid
is built on M7, M8 and M9. The core must therefore keep its own cells and
wiring off the outline on all layers, and reaches the block only at its edge
pins and its M9 supply straps.


Pins
====

Every signal port sits on the west edge on M4. The fill port takes the south
half of the edge, next to the record banks, and the other ports take the
north half. The two clocks enter on the east edge on M4, just below the north
clock corridor at the northeast corner
(``core_clk`` at y = 141.564 um and ``cfg_clk`` at y = 140.556 um).

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 18 10 14

   * - interface
     - ports
     - in / out
     - side
     - clock
     - outside budget
   * - clocks
     - ``core_clk``, ``cfg_clk``
     - 2 / 0
     - east, northeast corner
     -
     -
   * - fill
     - ``fill_valid``, ``fill_last``, ``fill_data[255:0]``, ``fill_ready``
     - 258 / 1
     - west, south half
     - ``core_clk``
     - 417 ps
   * - ray
     - ``ray_valid``, ``ray_last``, ``ray_data[135:0]``, ``ray_ready``
     - 138 / 1
     - west, north half
     - ``core_clk``
     - 375 ps
   * - hit
     - ``hit_ready``, ``hit_valid``, ``hit_data[47:0]``
     - 1 / 49
     - west, north half
     - ``core_clk``
     - 333 ps
   * - AXI4-Lite
     - ``csr_*``
     - 71 / 41
     - west, north half
     - ``cfg_clk``
     - 833 ps
   * - core reset
     - ``core_rst_n``
     - 1 / 0
     - west, north half
     - ``core_clk``
     - 417 ps
   * - configuration reset
     - ``cfg_rst_n``
     - 1 / 0
     - west, north half
     - ``cfg_clk``
     - 833 ps
   * - scan, core chains
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 8 / 8
     - west, north half
     - ``core_clk``
     - 417 ps
   * - scan, register chain
     - ``scan_in[8]``, ``scan_out[8]``
     - 1 / 1
     - west, north half
     - ``cfg_clk``
     - 833 ps
   * - scan enable
     - ``scan_en``
     - 1 / 0
     - west, north half
     -
     - static
   * - supply
     - ``VDD``, ``VSS``
     -
     - M9 straps over the whole block
     -
     -

The budgets are the time the outside may use in both directions, counted
from the mean arrival of the clock at the block's registers. The ray, fill,
hit and AXI4-Lite budgets are the specification's. The resets and scan ports
get half a cycle of their clock, and in scan shift every port gets 2 ns, half
the 4 ns shift period. Inputs are timed from a ``BUFx2_ASAP7_75t_R`` driver
and outputs into 3 fF. The minimum delay is 0 on every port, so the block
meets hold at its inputs on its own.

``scan_en`` is low in functional use and high in scan shift, where both
clocks run at 250 MHz. Chains 0 to 7 start with the top's ``core_clk``
flip-flops, pass every tile from west to east, turn at the east end and come
back through two return registers in each tile. Chain 8 holds the ``cfg_clk``
flip-flops alone. The scan flip-flops of ASAP7 have an inverting output only,
so a chain with an odd number of flip-flops inverts its data. The scan shift
check writes each chain's length and parity.

Both resets are synchronous and active low. ``core_rst_n`` is stretched
inside to 36 cycles after it rises, a trip round the running-hit loop and
four cycles more. Records and ray groups pair up by count, so the L1 fill
sender and the traversal ray sender must be reset with ``core_rst_n`` and
must drop any record or group that they had begun (the TIU interface, section
Resets).


Clocks
======

``cfg_clk`` must be ``core_clk`` divided by two outside the block, with its
rising edges on rising edges of ``core_clk``. The block times the two clocks
together and has no synchronizer between them, so a phase error between the
pins is lost directly from the setup and hold of the paths between the
register file and the core logic. The core's tree should deliver both clocks
to the pins with the same latency.

Both clocks enter next to their root buffers in the east strip. Each root
drives a trunk west on wide M6 (0.544 um), through the corridor that every
tile keeps free near its north edge, to a middle buffer in the channel
between tiles 4 and 5. The ``core_clk`` middle buffer drives the tile strap,
which runs both ways from the middle of the row, taps every tile in order
and ends at the top's branch buffer west of tile 0. The ``cfg_clk`` middle
buffer drives a strap west to its own branch buffer, and ``cfg_clk`` does
not enter the tiles. No tile tap is then farther than half the row from a
buffer, and neighbouring tiles differ only by the wire between them. A strap
fed from the east end alone would spread the ten tiles' arrivals over about
90 to 96 ps by estimate, nearly the whole skew budget. Each tile has one
``core_clk`` pin in the corridor, which feeds the root of the tile's own
tree, and the tile trees are the same in every copy. The top's trees start at
the branch buffers and are balanced to the tiles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure, SS
     - limit
     - measured
   * - insertion delay, every register
     - 595 ps
     - 398.0 ps
   * - skew across tiles and top
     - 100 ps
     - 59.5 ps
   * - spread of the tiles' mean arrivals
     -
     - 347.2 ps (tile 5) to 390.1 ps (tile 0)
   * - ``cfg_clk`` registers against the top's ``core_clk`` registers
     -
     - 25.9 ps earlier (358.8 ps against 384.7 ps mean), 1.3 layout

The figures come from the project's flat clock check (``make check-clocks``)
on the final layouts of both levels, timed with the parasitics of their
whole sign-off runs, in the release run of release 1.0 (6971d44). That run
kept no ``cfg_clk`` figure, so the last row comes from the same check on the
1.3 layout (whole sign-off run of 2d7bee0), whose clock tree is that of 1.0.


Supply
======

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide, with one strap of
each net every 10.8 um across the whole block. M8 straps of the same width
and pitch lie under them, and M7 straps of 0.544 um every 5.4 um pick up the
tiles' M6 straps and the top's own grid. The core's grid must connect to
every M9 strap, because the block's drop was measured with the supply taken
at each of them.

The specification's limit on static drop is 3% per rail inside the block.
The drops of the two levels add, so each level has half of it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - level
     - share
     - VDD
     - VSS
   * - tile
     - 1.5%
     - 0.42%
     - 0.38%
   * - top
     - 1.5%
     - 1.03%
     - 0.95%

Each level is measured by the sign-off command at the power of the
testbench's workload run, with 7 mW for each ``fakeram_256x128`` and 3 mW for
each ``fakeregfile_64x64``. The drop of the core's own grid up to the M9
straps is not part of the 3% and must be budgeted by the core.


Views
=====

``make views`` copies every hand-off view of release 1.3 into ``build/views``
from the finished layouts, or writes it from them, and checks each view
against the layout it came from. A view whose check fails is deleted and make
stops. ``make views-released`` does the same for releases 1.0 and 1.1, once
``make signoff-released`` has judged them. There are views of six levels:
the 1.0 tile (``tiu_tile``), the 1.2 tile (``tiu_tile_spares``, also the tile
of 1.3), the top of release 1.0 (``tiu``), the ECO top of release 1.1
(``tiu_eco``, with the 1.0 tile), the top of release 1.2 (``tiu_spares``,
with the 1.2 tile) and the top of release 1.3 (``tiu_status``, with the 1.2
tile). The
tiles are the design ``tiu_tile`` and the tops the design ``tiu``, and each
gets the same views from one set of rules, from its own layout and its own
sign-off run. ``build/views/MANIFEST`` (1.3) and
``build/views/MANIFEST.released`` (1.0 and 1.1) list every view with its
source and sha256 sum, and the verdict of each sign-off run that gave
parasitics. Nothing under ``build/`` is committed.

In the table, ``TILE`` is ``tiu_tile`` or ``tiu_tile_spares``, and ``LEVEL``
is ``tiu``, ``tiu_eco``, ``tiu_spares`` or ``tiu_status``. The 1.0 top is
built by the ``top-`` targets and judged by ``make signoff-top``, the ECO top
by the ``eco-`` targets and ``make signoff-eco``, the 1.2 levels by the
``spares-`` targets and ``make signoff-tile-spares`` and
``make signoff-spares``, and the 1.3 top by the ``status-`` targets and
``make signoff-status``.

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 14 38

   * - view
     - file in ``build/views``
     - corner or mode
     - built by
     - check
   * - tile GDS
     - ``TILE/tiu_tile.gds``
     -
     - ``make tile-gds``
     - one top cell ``tiu_tile``, and as many instances of each cell as the
       tile's final DEF places
   * - tile abstract
     - ``TILE/tiu_tile.lef``
     -
     - ``make tile-lef``, ``make spares-tile-views``
     - a complete ``MACRO tiu_tile`` of class BLOCK, its size equal to the
       DEF's die, the DEF's pins exactly, and written after the final
       database
   * - tile timing
     - ``TILE/tiu_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS, TT, FF
     - ``make tile-views``, ``make spares-tile-views``
     - closed groups, library ``tiu_tile_CORNER`` with the one cell
       ``tiu_tile``, nominal voltage, temperature and process equal to the
       kit's cells at that corner, the abstract's signal pins exactly, arcs
       on ``core_clk``, and written after the final database
   * - tile netlist
     - ``TILE/tiu_tile.v``
     -
     - ``make tile-finish``, ``make spares-tile``
     - module ``tiu_tile`` with the DEF's pins as ports, and as many
       instances of each cell as the DEF places, fillers and taps aside
   * - top GDS
     - ``LEVEL/LEVEL.gds``
     -
     - ``make top-gds``, ``make eco-gds``, ``make spares-gds``,
       ``make status-gds``
     - one top cell ``tiu`` with the top DEF's instances, a ``tiu_tile``
       cell with the tile DEF's instances, and no empty cell but the SRAMs
   * - synthesized netlist
     - ``LEVEL/LEVEL_synth.v``
     -
     - ``make top-synth``, ``make eco-synth`` (also the 1.2 top's),
       ``make status-synth``
     - module ``tiu`` with the top DEF's pins as ports, and as many
       ``tiu_tile`` instances as the DEF places
   * - final netlist with scan
     - ``LEVEL/LEVEL.v``
     -
     - ``make top-finish``, ``make eco-finish``, ``make spares-top``,
       ``make status-finish``
     - as the tile netlist, against the top DEF
   * - top parasitics
     - ``LEVEL/LEVEL_SS.spef``, ``LEVEL/LEVEL_FF.spef``
     - SS, FF
     - ``make signoff-top``, ``make signoff-eco``, ``make signoff-spares``
     - design ``tiu``, every net closed, and the sign-off run's report
       lists the sha256 sum of the top's final DEF among its inputs
   * - constraints
     - ``LEVEL/LEVEL_func_SS.sdc``, ``_func_FF.sdc``, ``_shift_SS.sdc``,
       ``_shift_FF.sdc``
     - func and shift, each at SS and FF
     - ``make views``
     - see below

Each tile Liberty view is written in a session of its own with one corner
loaded, and from the tile's constraints without ``set_driving_cell``. With
several corners loaded every view would carry the slow corner's
clock-to-output, and a driving cell would be counted into every arc (about
25 ps). Either would let the top read hold at the tile too kindly.

The ASAP7 platform of the installed OpenROAD flow has one extraction rules
file (``rcx_patterns.rules``) with a single corner, and the sign-off command
takes the same rules for the slow and the fast corner. The SS and FF
parasitics are therefore one extraction, and their sums in the manifest are
equal. A timer that wants maximum and minimum RC must derive them itself.

Constraint views
----------------

Every port budget counts from the mean arrival of its clock at the top's own
registers (the tiles and SRAMs are left out). The project's constraints find
that arrival with the sign-off command's helper (``sdc.tcl``), which names
the register nearest the mean as the reference pin of every port delay, so a
timer without the helper can't read them. The constraint views name the
register instead and read in OpenROAD or OpenSTA on their own.

For each mode and corner, make opens the routed top in OpenROAD with that
corner's cell libraries, the SRAM views and the tile's timing view, reads the
parasitics of the level's sign-off run, and then reads the project's
constraints with the helper, as the sign-off run does. It writes the
constraints out again with the helper's lines replaced by
``set_propagated_clock [all_clocks]`` and every port delay given the register
that the helper picked. The first line names ``make views``, the constraint
file, the layout and the corner. The mode does not change the pick, but the
corner does, so each file goes with its own corner:

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - file
     - mode
     - corner
     - time it with
   * - ``LEVEL_func_SS.sdc``
     - func
     - SS
     - the SS cell libraries, ``tiu_tile_SS.lib``, ``LEVEL_SS.spef``
   * - ``LEVEL_func_FF.sdc``
     - func
     - FF
     - the FF cell libraries, ``tiu_tile_FF.lib``, ``LEVEL_FF.spef``
   * - ``LEVEL_shift_SS.sdc``
     - shift
     - SS
     - the SS cell libraries, ``tiu_tile_SS.lib``, ``LEVEL_SS.spef``
   * - ``LEVEL_shift_FF.sdc``
     - shift
     - FF
     - the FF cell libraries, ``tiu_tile_FF.lib``, ``LEVEL_FF.spef``

Each view is then read back in OpenSTA alone, with no helper, on the final
netlist ``LEVEL.v`` and the same corner's libraries, and written out as the
timer holds it. The check fails unless no line sources or calls the helper,
the helper is still absent after the read, the read gives no warning, and
every port delay (port, clock, min or max, rise or fall, value and reference
pin) and every other constraint equals what the project's constraints gave
with the helper. Every port delay must also equal the one that the level's
sign-off run timed in that mode and corner (the run keeps the constraints as
it read them in ``timing/MODE/CORNER/effective.sdc``). Both clocks must be on
their ports, ``scan_en`` held at 0 (func) or 1 (shift), every port pattern
must match a port of the netlist, and every other port must have a delay.

``make views-check-fails`` runs the same check on the two damaged views in
``tests/cases/views_damage``, against the 1.3 top (``VIEWS_DAMAGE_TOP=tiu``
for the 1.0 top), and passes only if both fail for their own reason. One is the functional SS view of the 1.0 top with the body of the
project's constraints, which still source the helper, as in the 1.0 hand-off.
The other is the same view with the ``ray_ready`` budget raised by 1 ps. They
name the registers of the 1.0 layout, so a layout that picks other registers
needs them written again by ``damage.py`` in that folder.

The reference registers of both tops and their clocks' mean arrival are
below. Each register's own arrival is within 0.004 ps of the mean.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 58

   * - clock
     - corner
     - mean arrival
     - reference register (clock pin)
   * - ``core_clk``
     - SS
     - 356.0 ps
     - ``u_strip_head.u_shear_p.y_sum[6]$_DFF_P_/CLK``
   * - ``cfg_clk``
     - SS
     - 336.0 ps
     - ``u_csr.csr_rdata[7]$_DFFE_PP_/CLK``
   * - ``core_clk``
     - FF
     - 239.3 ps
     - ``u_strip_head.shadow_p[29]$_DFFE_PP_/CLK``
   * - ``cfg_clk``
     - FF
     - 216.7 ps
     - ``u_csr.read_address[8]$_DFF_P_/CLK``

The figures come from ``make views`` in the release run of 02683fc, with the
parasitics of the whole sign-off runs of both tops in that run (SIGNOFF PASS).
The 1.0 top and the ECO top give the same means and name the same registers in
every mode and corner, since the ECO moved no cell of the clock tree.

The 1.2 top, with the parasitics of its whole run (SIGNOFF PASS), gives means
0.1 ps later at SS (356.1 ps for ``core_clk``, 336.1 ps for ``cfg_clk``) and
for ``core_clk`` at FF (239.4 ps), and names other registers for three of
them: ``u_strip_builder.pend_p[4]$_DFFE_PP_/CLK`` (``core_clk``, SS),
``u_strip_head.shadow_p[24]$_DFFE_PP_/CLK`` (``core_clk``, FF) and
``u_csr.csr_rdata[7]$_DFFE_PP_/CLK`` and ``u_csr.read_address[8]$_DFF_P_/CLK``
(``cfg_clk``, SS and FF, as in 1.0).

The 1.3 top, with the parasitics of its whole run (SIGNOFF PASS, 2d7bee0),
gives 356.2 ps for ``core_clk`` at SS, 0.1 ps later than 1.2, and the same
means as 1.2 otherwise (239.4 ps at FF, 336.1 and 216.7 ps for ``cfg_clk``).
Its ``core_clk`` registers are ``u_strip_head.u_shear_p.y_sum[2]$_DFF_P_/CLK``
(SS) and ``u_strip_head.u_shear_p.z_sum[8]$_DFF_P_/CLK`` (FF), and its
``cfg_clk`` registers those of 1.2.

The registers are resolved in OpenROAD, the timer of the sign-off run. The
router's timer, run once in its place on the functional SS view, measures
the same mean arrivals to within 0.1 ps but names other registers
(``u_strip_builder.lead_p[11]$_DFF_P_/CLK`` for ``core_clk`` and
``u_csr.csr_rdata[10]$_DFFE_PP_/CLK`` for ``cfg_clk``), and the views must
carry the budgets that were signed off.


Estimates
=========

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeregfile_64x64``. They
come with LEF and a typical Liberty view only and have no layout, so they
stay empty cells in the GDS. Every figure that rests on their views is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - figure
     - what it takes from the SRAM views
     - value
   * - top setup and hold on paths through the SRAMs
     - the typical timing at SS and FF, with twice the on-chip variation
       derate (10%)
     - within the top's +33.3 ps setup at SS and +3.9 ps hold at FF, which sign-off marks as estimates
   * - hold buffers at the SRAM inputs
     - 50 ps of hold at every corner
     - 1,817 buffers, 4.17% of the top's cell area
   * - power of the block at the workload
     - 7 mW for each ``fakeram_256x128``, 3 mW for each ``fakeregfile_64x64``
       (43 mW in all)
     - 278.4 mW at TT (the tile's share 17.4 mW a copy)
   * - static IR drop of the top
     - the same powers, drawn through the SRAMs' supply pins
     - the top's row under Supply
   * - clock balance at the SRAM clock pins
     - the pins' capacitance
     - 358.9 ps mean, 25.8 ps ahead of the top's registers (1.3 layout)


Thinnest margins
================

Hold on the hops of the tile row at the fast corner has the least room by
construction, because two identical tiles launch and capture and only the
port buffers and the channel wire delay the data. The flat figures come from
``make check-flat-timing`` on the final layouts, and the others from the
whole sign-off runs of each level, all in the release run of release 1.0
(6971d44). Every figure below is the same in the whole runs of the same
layout before the release.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - margin
     - limit
     - measured
   * - hold of the hit return hop, flat, FF
     - 0 ps
     - +31.4 ps, tile 4 to tile 3
   * - hold of the scan return hop, flat, FF
     - 0 ps
     - +21.3 ps, tile 4 to tile 3
   * - hold of the forward hops, flat, FF
     - 0 ps
     - +22.1 ps (tile 5 to tile 6), +14.3 ps for the scan chain hop in shift mode
   * - hold from the top into tile 0, flat, FF
     - 0 ps
     - +17.2 ps
   * - top setup, SS / hold, FF
     - 0 ps
     - +33.3 ps / +3.9 ps
   * - tile setup, SS / hold, FF
     - 0 ps
     - +29.2 ps / +9.5 ps
   * - skew across tiles and top, SS
     - 100 ps
     - 59.5 ps
   * - static IR drop, worst rail and level
     - 1.5%
     - 1.03%, VDD of the top
   * - die area
     - 78,000 um2
     - 75,445 um2

The thinnest margin is the top's own hold at FF from the ``fill_last`` port
to ``u_record_fill.record_accepted`` (+3.9 ps), a port path whose budget
counts from the clock's mean arrival. Among the hops of the row the thinnest
is the scan chain hop from tile 5 to tile 6 in shift mode (+14.3 ps), next to
the middle of the clock strap, where neighbouring tiles' clocks differ most
(about 13 ps).
