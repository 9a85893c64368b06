=================
TIU specification
=================

The TIU (triangle intersection unit) tests rays against compressed triangle
clusters for one ray-tracing core of the GPU. It is built in ASAP7 and runs at
1.2 GHz. Traversal sends a cluster record on the fill port and then the group
of rays that reached that cluster on the ray port. We decode the record, cut
its triangle strips into segments as long as the tile row, and stream each
batch of up to 32 rays past the tiles once per segment. Each tile holds one
triangle of the segment and tests one ray per cycle. The closest hit of every
ray leaves on the hit port in the order the rays arrived. Everything seen at
the ports and registers, including the exact arithmetic, is in the TIU
interface.


Two levels
==========

The design has two levels. ``tiu_tile`` is hardened once and placed
``TILE_COUNT`` times in one row, every copy in R0. ``tiu`` is the top, with its
own feeder logic, the nine SRAM macros and the tile row. The plan started
from about 25,000 cells per tile and 18,000 for the top's own logic, 218,000
cells in all. The first full synthesis, with every register kept, gave 19,398
cells per tile and 18,208 for the top (its strip head alone about 7,400), so
the planned size is corrected to about 173,000 cells: 19,400 per tile and
18,200 for the top. The 66-vertex clusters later took the top to 18,473
cells. The tile outline follows the smaller tile (see `Floorplan`_).

``TILE_COUNT`` (N) is 8. It is also the segment length, and it is the only
count that meets the throughput target (see `Schedule and throughput`_). The
requirements allow six to ten tiles after trial synthesis, but if the tile
comes out larger than its estimate we change its planned size, not the count.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - ``core_reset``
     - Stretches ``core_rst_n`` into the internal core reset (see
       `Clocks, resets and modes`_).
   * - ``record_fill``
     - Takes one 256-bit beat a cycle and writes a whole record into the free
       record bank. Counts the words and flags a record longer than 256.
   * - ``vertex_decoder``
     - Reads a full bank, checks the header and topology, unpacks the vertex
       blocks into 12-bit x, y, z positions and copies the topology codes into
       the free vertex buffer, then frees the bank.
   * - ``strip_builder``
     - Walks the strips of the current cluster. For each segment it sends the
       two lead vertices to the strip head and one triangle to each tile over
       the segment load chain. A START or the end of a strip closes the
       segment, and the tiles left over get an invalid triangle. A cluster
       with no valid triangle still gets one segment of invalid triangles.
   * - ``ray_buffer``
     - Writes each accepted ray into the loading batch slot and its tag into
       the hit memory, and closes a batch at ``ray_last`` or at 32 rays.
   * - ``pass_sequencer``
     - Runs the active slot once per segment of its cluster, at least once.
       A pass issues 32 slots back to back, a missing ray being a bubble, and
       passes follow each other with no gap.
   * - ``strip_head``
     - Shears the two lead vertices against each issued ray and forms their
       edge function. It stands in for the west neighbour of tile 0 and has
       the timing of a tile.
   * - ``hit_collector``
     - Taps the running hits that come back out of tile 0, writes the final
       ones into the hit memory, and drains a finished slot to the hit port.
   * - ``csr``
     - AXI4-Lite slave on ``cfg_clk``, with control, status, sticky errors,
       counters and identification.

Tile units
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - ``tile_shear``
     - Translates the tile's own vertex by the ray origin and shears it to
       14 bits per axis, rounding half to even.
   * - ``tile_edge``
     - Forms the two exact edge functions that use the own vertex. The third
       edge comes from the west neighbour.
   * - ``tile_distance``
     - Forms det and T, tests the signs, and turns T / det into the 20-bit
       distance through ``tile_seed`` (the 256-entry seed table) and
       ``tile_reciprocal`` (one Newton step).
   * - ``tile_merge``
     - Merges the tile's result into the running hit in one cycle.
   * - ``tile_links``
     - Holds the edge registers of every bundle, the shadow and active
       triangle, and the load chain logic.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 12 40

   * - clock
     - source
     - func
     - shift
     - drives
   * - ``core_clk``
     - port at the northeast corner
     - 0.833 ns
     - 4.0 ns
     - all logic but the register slave
   * - ``cfg_clk``
     - port at the northeast corner
     - 1.666 ns
     - 4.0 ns
     - the AXI4-Lite slave and its register file

``cfg_clk`` is ``core_clk`` divided by two outside the block, with its rising
edges on ``core_clk`` rising edges. The two clocks are timed together and the
design has no synchronizer. Event counters and sticky error bits count on
``core_clk``, because a ``cfg_clk`` register sees only every second core
edge, and the register file reads them over the timed path. ``cfg_clk`` does
not enter the tiles. The constraints name the clocks ``core_clk`` and
``cfg_clk`` at both levels.

Both resets are synchronous and active low, and each domain can be reset
alone. ``core_reset`` loads a 6-bit counter with 36 (4N + 4) while
``core_rst_n`` is low and counts it down afterwards, and the internal reset
stays asserted until the count runs out. Inside the tile row the reset moves
east through two registers per tile while hits move west on the return path,
so a one-cycle reset would meet only every other return register. The stretch
covers the whole round trip. The outcome of each reset at the ports is given
in the TIU interface, section Resets.

The two modes are ``func`` and ``shift``. Shift mode runs both clocks at
250 MHz with ``scan_en`` high. Setup and hold are met at SS (0.63 V, 100 C),
and hold also at FF, in both modes.


Schedule and throughput
=======================

A pass issues the 32 slots of the active batch on consecutive cycles, with
bubbles for the slots beyond the batch's ray count. A ray reaches tile k two
cycles after tile k - 1, and its running hit trails it by D cycles at every
tile. After the last tile the hit turns back west through the hit return, two
registers per tile, and at the west end of the row it is wired straight into
tile 0's running-hit input. The round trip takes 2N cycles east and 2N
cycles west, 4N in all, which at N = 8 is exactly the 32-cycle pass. A ray's running hit therefore
meets the same ray in tile 0 on the next pass, and the top stores nothing
between passes. Tile 0 ignores the incoming hit of a ray whose first-pass bit
is set and clears the bit as it forwards the ray, so every tile is the same.

A pass can't be shorter than its 32 slots nor than the 4N loop, so it lasts
max(32, 4N) cycles, and a batch runs one pass per segment of N triangles. For
the target workload of 32 rays against one 64-triangle strip:

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 34

   * - N
     - pass (cycles)
     - segments
     - batch (cycles)
     - against 272
   * - 6
     - 32
     - 11
     - 352
     - fails
   * - 7
     - 32
     - 10
     - 320
     - fails
   * - 8
     - 32
     - 8
     - 256
     - meets, 16 cycles to spare
   * - 9
     - 36
     - 8
     - 288
     - fails
   * - 10
     - 40
     - 7
     - 280
     - fails

The 256 cycles hold only if fill, decode, ray loading and hit draining all
overlap the passes. Every buffer on the way is doubled (record banks, vertex
buffers, ray slots, the tiles' shadow triangles and the strip head's lead
vertices), so each copy may be held for two batch times, 512 cycles. For the
workload record (one plain strip over 66 vertices) the copies are held as
follows:

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - buffer
     - held for
     - cycles
   * - record bank
     - fill, one beat a cycle, and decode, one vertex or one pair of codes a
       cycle
     - about 20 + 110
   * - vertex buffer
     - decode plus the passes of its batches
     - about 140 + 256
   * - ray slot
     - loading, passes, the last hit's latency and the drain
     - 32 + 256 + 55 + 32

All stay below 512. Only a record near the 256-beat maximum breaks the
overlap, since it takes about 256 cycles to fill and as many to decode, and
such records slow the stream without harming its results.

The workload run of the testbench measures the figure (``+test=workload``,
printed as ``FIGURE batch_cycles``). The goal ``bench_batch_cycles`` is at
most 272.


Latency
=======

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - from
     - to
     - cycles
   * - ray memory address
     - tile 0 ray in-edge register
     - 4
   * - tile 0 ray in-edge
     - last tile ray in-edge
     - 2 (N - 1)
   * - ray in-edge
     - running hit in-edge, in every tile
     - D
   * - last tile merge
     - its hit out-edge, the east U-turn and its return in-edge
     - 2
   * - last tile return in-edge
     - tile 0 return out-edge and the top's tap register
     - 2N
   * - tap register
     - hit memory write
     - 1

Ray read to hit write therefore takes 4N + 5 + D cycles. The requirement of at
most 60 cycles bounds D at 23. The tile has D = 18, so the latency is 55
cycles.


Tile pipeline
=============

Stage 0 of a tile is its ray in-edge register, and three named stages fix the
timing of everything else. Their values are set in the package ``tiu_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - name
     - value
     - the stage at which
   * - S_V
     - 4
     - the tile's own sheared vertex R is in a register, and the shared
       vertices from the west arrive in their in-edge register
   * - S_E
     - 6
     - the own edges E(Q, R) and E(R, P) are in registers, and the shared
       edge E(P, Q) arrives in its in-edge register
   * - D
     - 18
     - t, the candidate bit and the pipeline copies of tmax and the triangle
       index are in registers, and the running hit arrives in its in-edge
       register

A tile forwards each bundle from an out-edge register loaded one stage after
the matching in-edge stage, so the east neighbour, two cycles later in the
ray's life, sees every bundle at its own S_V, S_E and D. The merge sits
between the running-hit in-edge register at stage D and the running-hit
out-edge register at stage D + 1. It holds the compare of t against tmax and,
side by side, against the running t, the triangle index compare for ties and
the select.

Tile k sends its east neighbour the two vertices and the edge that the next
triangle of the strip shares. When that triangle is a STRIP it shares Q-R, so
the tile sends (Q, R) and E(Q, R). When it is a FAN it shares R-P, and the
tile sends (R, P) and E(R, P). A one-bit shared-edge select (``sel``) per
triangle carries this choice, and it is 0 for the last triangle of a strip.

Bundles
-------

Every signal between two tiles, or between the top and a tile, runs from an
out-edge register through one port buffer, a pin, the channel, a pin and a
second port buffer into an in-edge register. There is no other logic in a
hop. In the RTL every tile input goes straight into a register and every
output comes straight from one, and the flow inserts the port buffers.
``scan_en`` is the one signal that is only buffered.

.. list-table::
   :header-rows: 1
   :widths: 30 18 10 42

   * - bundle
     - direction
     - bits
     - registers per tile
   * - ray
     - west to east
     - 126
     - in-edge and out-edge
   * - running hit
     - west to east
     - 36
     - in-edge and out-edge
   * - shared vertices {Q', P'}
     - west to east
     - 84
     - in-edge and out-edge
   * - shared edge
     - west to east
     - 29
     - in-edge and out-edge
   * - segment load chain
     - west to east
     - 49
     - in-edge and out-edge
   * - reset
     - west to east
     - 1
     - two
   * - scan chains
     - west to east
     - 8
     - the tile's own chain segments
   * - scan return
     - east to west
     - 8
     - two
   * - hit return
     - east to west
     - 36
     - two
   * - ``scan_en``
     - west to east
     - 1
     - none, buffered only

The ray bundle holds valid, pass_start, slot, index, first_pass, last_pass,
origin, shear, axis and tmax. The running hit and the hit return hold valid,
slot, index, last_pass, hit, t and triangle. Each tile takes valid, slot,
index and last_pass of the running hit from its own copy of the ray's fields,
which travels down its pipeline to stage D.

Segment loads
-------------

A load word carries a hop count, a vertex, a triangle index, a valid bit for
the triangle and its ``sel``. A tile takes a word whose hop count is 0 into its
shadow register and forwards the others with the count decremented, so no
tile needs a position pin. The strip builder sends N words per segment, one
for each tile. The strip builder collects a segment in an 8-entry buffer and
sends its N words in one burst of N cycles, only once the pass-start ray of
the running pass is in the issue register. Since the words travel at the
ray's pace, they reach every tile at least two cycles after that ray and
before the pass-start ray of the next pass.

When the next segment is not ready at the end of a pass (a cluster whose
strips restart many times can make the strip builder late), the pass
sequencer runs the same pass again instead of leaving a gap. The running
hits circulate with no storage, so a gap would lose them. The repeated pass
makes the tiles test the same triangles once more, which leaves every running
hit unchanged, because the merge keeps the old hit when t and the triangle
index are equal. A repeated pass carries neither the first-pass nor the
last-pass bit. It costs 32 cycles of throughput and nothing else.

The shadow vertex becomes active when a ray with pass_start set is in the ray
in-edge register, which happens for the first slot of every pass even when
that slot is a bubble. From then the triangle index, its valid bit and ``sel``
travel down the tile pipeline with each ray, because the late rays of a pass
still merge after the next segment's vertex has become active.

Strip head
----------

The strip head sits in the top at position -1 of the row. Its stage 0 is the
pass sequencer's issue register, two cycles before tile 0's stage 0. It holds
the two lead vertices of the segment in a shadow and an active pair that
switch like a tile's shadow, shears them with the tile's own modules and sends
{Q', P'} and E(P, Q) to tile 0 from out-edge registers at stages S_V + 1 and
S_E + 1.

Top timing
----------

With a the cycle in which the pass sequencer presents the ray memory address
({slot, index}), the memory data comes out at a + 1, the issue register
(strip head stage 0) loads at a + 2, the top's ray out-edge register at a + 3
and tile 0's ray in-edge register at a + 4. At the west end tile 0's hit
return output is wired straight to its running-hit input and to the hit
collector's tap register, which writes the hit memory one cycle later. At the
east end the top wires tile 7's running-hit output to its hit return input.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 38

   * - instances
     - macro
     - size (um)
     - use
   * - ``u_record_bank0_lo/hi``, ``u_record_bank1_lo/hi``
     - ``fakeram_256x128``
     - 16.72 x 84
     - two banks of 256 words of 256 bits, filled and decoded in turn
   * - ``u_vertex_buf0``, ``u_vertex_buf1``
     - ``fakeregfile_64x64``
     - 8.36 x 28
     - vertices 0 to 63 (36 bits) and two topology codes per word,
       decoded and walked in turn
   * - ``u_ray_sram0``, ``u_ray_sram1``
     - ``fakeregfile_64x64``
     - 8.36 x 28
     - two slots of 32 rays, 116 bits of each ray word, low half in
       ``u_ray_sram0``
   * - ``u_hit_sram``
     - ``fakeregfile_64x64``
     - 8.36 x 28
     - two slots of 32 hit words, the tag written at load and the final hit
       after the last pass

A cluster can have 66 vertices, two more than a vertex buffer has words, so
vertices 64 and 65 go to two 36-bit registers beside each buffer, and a read
of vertex 64 or 65 takes the register in place of the buffer's data. The
buffer keeps each topology code in 14 bits, because the word has 28 bits next
to its vertex. The decoder recodes every code as it writes it:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - buffer code
     - meaning
   * - ``1 f 00000 c[6:0]``
     - STRIP (f = 0) or FAN (f = 1) with R = c
   * - ``0 0 a[5:0] c[5:0]``
     - START with a and c both below 64
   * - ``0 1 0 000 a[0] c[6:0]``
     - START with a = 64 or 65
   * - ``0 1 1 000 c[0] a[6:0]``
     - START with a below 64 and c = 64 or 65

The fill port writes one record bank while the decoder reads the other. The
vertex buffers, ray slots and hit slots alternate in the same way, so a read
and a write never meet on one bank or slot. The one shared port is the write
port of the hit memory, where a final hit takes precedence over a tag and the
ray port stalls for that cycle.

Every macro sits behind a wrapper (``sram_sp_256x128``, ``sram_1r1w_64x64``),
and so does every clock gate (``clock_gate`` on ``ICGx1_ASAP7_75t_R``). We
simulate the macros with our own models written from their Liberty pins,
because the kit's model of ``fakeregfile_64x64`` has other ports. The fake
SRAMs come with typical views only, so every figure that depends on them
(their timing, power and the IR drop they cause) is an estimate. Their inputs
need about 50 ps of hold at every corner, which costs about one hold buffer
per input pin.


Floorplan
=========

The floorplan starts from a first estimate of 0.11 um2 per placed cell. All
sizes below are derived from it and from the macro sizes, and the floorplan
scripts set the final values.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - region
     - size (um)
     - contents
   * - die
     - about 410 x 140
     - three times wider than tall
   * - top region (west)
     - about 95 to 100 x 138
     - the nine macros and the top's own logic
   * - tile 0 to 7
     - about 34 x 138 each, R0
     - 58 % utilization at the start
   * - channels
     - 4, at most 8
     - straight wires between facing pins, and the west U-turn
   * - east strip
     - about 10 wide
     - clock root buffers and the east U-turn

Tile. 25,000 cells take about 2,750 um2, and at 58 % they need 4,740 um2. At
the full core height of 138 um this is 34.4 um, so we take 34 um, which gives
4,692 um2 and 58.6 %. The tile is 4.1 times taller than wide.

Top region. The four record banks take 4 x 16.72 x 84 = 5,618 um2 and the
five 64x64 macros 5 x 8.36 x 28 = 1,170 um2, 6,788 um2 in all. A 2 um halo
round every macro adds up to 2,483 um2 where halos don't overlap. The 18,000
cells of the top take about 1,980 um2 and need 3,808 um2 at 52 %, so the
region needs 6,788 + 2,483 + 3,808 = 13,079 um2, or 94.8 um at 138 um height.
We plan about 95 um. At a full 100 um the same cells would start near 44 %.

The record banks are 84 um tall, which does not fit in half of the 138 um
height, so they stand along the south edge (y about 2 to 86 um) as two
mirrored pairs with their pin edges facing a shared channel. The five 64x64
macros sit above them, towards tile 0, with the logic between.

Die. The width adds up as the top region (95 um), eight tiles (8 x 34 =
272 um), eight 4 um channels (32 um, one west of each tile) and the east strip
(10 um), 409 um in all. The height is the 138 um core and a margin of 1 um at
the north and south edges. The die is 2.9 times wider than tall.

Pins. Every tile edge carries 334 input and 44 output pins on the west side
(ray, running hit, vertices, edge, load, reset, scan and ``scan_en`` in, hit
return and scan return out) and the mirror set on the east side. The 378 pins
of an edge lie on M4 and M6 over a 138 um edge, which has about 2,870 M4
tracks (48 nm pitch) and 2,150 M6 tracks (64 nm pitch), so they have room at a
spacing of several tracks.
Every forward pin on the east edge is on the layer and track of its west twin,
so a channel wire is straight. The west U-turn (36 wires from tile 0's hit
return outputs back to its running-hit inputs) needs about 36 vertical tracks,
under 2 um at the 48 nm pitch of M5, and fits in the 4 um channel.

As built, the sizes follow the first synthesis rather than the estimate. The
tile's 19,398 cells take 2,769 um2 (0.143 um2 a cell, since every register is
kept and the registers are large). At 58 % over the 133.4 um of rows below the
4.32 um clock corridor they need 35.8 um, and with 1.08 um of margin on each
side the tile is 38.016 um wide, a multiple of the 0.432 um site and M5 pitch.
Its height is 138.24 um, 512 rows, which also lies on the M4 and M6 pitches.
The top region is 103.68 um wide: the area rule above gives about 104 um for
the top's 2,400 um2 of cells, and the four record banks with their pin channels
need about the same side by side. Each tile follows a 4.32 um channel, so the
tile pitch is 42.336 um, and the east strip is 10.368 um. The die is then
103.68 + 8 x 42.336 + 10.368 = 452.736 um wide and 138.24 um tall, 3.3 times
wider than tall.

The fill pins are on the south part of the west edge, near the record banks.
The ray, hit, register and scan pins are on the north part.

Tiles route M1 to M6 and offer supply straps on M6. The top routes M1 to M7,
with the clock spines on M6 in the corridors. M8 and M9 carry power.


Clock distribution
==================

Both clocks enter at the northeast corner, at the end of the core's clock
spine. Root buffers in the east strip drive two spines, one per clock, that
the top routes west over the whole row on wide M6 (0.544 um, the first width
of M6's width table at or above 0.5 um), through a corridor
near the north edge that every tile keeps free of its own wiring and supply.
Each tile has one ``core_clk`` input pin at the corridor, and it feeds the root
buffer of the tile's own tree. The layout of that tree is the same in every
tile, so the tile trees match. The top's trees start at the west end of the
spines and are balanced to the tiles' insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - budget
     - basis
   * - insertion delay, every register
     - at most 595 ps
     - requirement
   * - skew, across tiles and top
     - at most 100 ps
     - requirement
   * - spine, neighbouring taps
     - about 4 ps
     - 0.5 um M6, estimate
   * - spine, first tap to last
     - about 30 ps
     - seven steps of at most 4 ps and the step to the top, estimate
   * - tile trees and top balance
     - about 70 ps
     - what is left of the 100 ps

A minimum-width spine (11.9 ohm/um, 0.18 fF/um) would differ by about 22 ps
between neighbouring taps near the root. A spine with a buffer in every tile
would add 15 to 40 ps per tile, and across 8 tiles it would use the whole
skew budget. That is why the spines are top nets on wide metal.


Power grid
==========

The top builds the grid on M7, M8 and M9 over the whole die, with macro grids
over the SRAMs, and connects to the tiles' M6 straps. The requirement allows
3 % static IR drop per rail. The drops of the two levels add, so each level
gets 1.5 % (about 10 mV at the 0.7 V nominal supply). The macros are taken at
7 mW for each 256x128 and 3 mW for each 64x64, 43 mW in the top region, and
the logic at the activity of the testbench's workload run. Because of the
macro models, the IR drop figures are estimates.


Scan
====

Every flip-flop is a scan flip-flop, and every tile's clock gates take
``scan_en`` on their test input. There are C = 8 ``core_clk`` chains and one
``cfg_clk`` chain, so ``scan_in`` and ``scan_out`` are 9 bits wide.

Chain c (0 to 7) starts at ``scan_in[c]`` with a share of the top's
``core_clk`` flip-flops, enters tile 0 on its west edge and passes the tiles
in series, one segment per tile. At the east end the top wires tile 7's scan
output into its scan return input, and the chain comes back west through two
return registers per tile to ``scan_out[c]``. Chain 8 holds the ``cfg_clk``
flip-flops of the top between ``scan_in[8]`` and ``scan_out[8]``. The scan
return has two registers per tile for the same hold reason as the hit return.
``scan_en`` reaches the tiles through buffers only, since it is static in both
timed modes.


Timing at the ports
===================

The port budgets are the delays outside the block, taken against the mean
arrival of the clock at the block's registers. The insertion delay therefore
costs the port paths nothing, and only a port register's offset from the mean
does. The budgets hold in both directions.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - interface
     - clock
     - outside (ps)
     - inside (ps)
     - for
   * - ray
     - ``core_clk``
     - 375
     - 433
     - pin to register and setup, or clock to pin
   * - fill
     - ``core_clk``
     - 417
     - 391
     - same
   * - hit
     - ``core_clk``
     - 333
     - 475
     - same
   * - AXI4-Lite
     - ``cfg_clk``
     - 833
     - 808
     - same

The inside figure is the period less the outside budget and the 25 ps setup
uncertainty. This is why every data input goes straight into a register and
every output except ``scan_out`` comes straight from one. A valid or ready
input may drive a little logic before its register. The minimum external
delay is 0, so hold into the input registers is met inside the block.

Uncertainty is 25 ps for setup and 8 ps for hold in both modes. On-chip
variation is a 5 % derate, early and late. Other targets that the project's own
scripts measure are an SLVT share of at most 28 % of the cells and hold
buffers under 8 % of the cell area, over the whole block and per level.


Risks
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - risk
     - answer
   * - The clock root is far from the top's SRAMs, so the forward chain
       loses setup to skew.
     - The forward bundles run towards the root, so each hop's capture clock
       is a few ps earlier than its launch clock. A hop has no logic, only two
       port buffers and a straight wire, so it has nearly the whole cycle. The
       top's trees are balanced to the tiles, which gives the SRAM paths the
       same clock as any other path. An early SRAM clock was dropped to keep
       the skew target.
   * - The hit return runs away from the root and fights hold on every
       channel hop.
     - Every hop has its own out-edge and in-edge register, so the same
       register never launches and captures in identical tiles, and the two
       port buffers give it delay. The wide spine keeps neighbouring taps
       within about 4 ps. The flat timing script checks hold at FF on every
       hop, the returns included. If a hop still falls short, offsetting the
       edge registers' clocks is the fallback, paid from the skew budget.
   * - The merge (20-bit compare, tie-break, 27-bit select) is fixed to one
       cycle.
     - Every operand of the merge is in a register at stage D, and the two
       20-bit compares (against tmax and against the running t) run side by
       side, so the cycle holds one compare, the tie-break and the select
       between two registers. The tile's own timing sign-off covers it at
       SS.
   * - A late ray of a pass could see the next segment's triangle.
     - Only the vertex switches when the first ray of a pass arrives. The
       triangle index, its valid bit and ``sel`` travel with every ray.
   * - A reset could miss hits on the return path.
     - The internal core reset is stretched to 4N + 4 cycles.
   * - Records near 256 beats take about 256 cycles to decode.
     - They slow the stream but do not change its results. The workload
       records are short.


Verification
============

The reference model and the TIU interface come before the RTL, and the
self-checking top-level testbench is written from them. It compares every hit
record with the model and runs the following cases:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - case
   * - ``+test=random``
     - random clusters, groups, gaps and ``hit_ready``
   * - ``+test=workload``
     - 32 rays against a plain 64-triangle strip over 66 vertices,
       repeated, for the batch interval and the power activity
   * - ``+test=backpressure``
     - long and toggling hit stalls
   * - ``+test=groups``
     - groups of 1, 32, 33 and 64 rays
   * - ``+test=strips``
     - restarts, fans, partial segments, late rays of a pass on every tile,
       equal t, t equal to tmax, det near zero, and START codes that name
       vertices 64 and 65
   * - ``+test=short_batches``
     - a full batch, then a short batch and an idle gap, then a new batch in
       the first batch's slot, with one hit record per ray and the ray port
       ready through the gap
   * - ``+test=errors``
     - empty topology, every kind of malformed record (NV of 67 and a vertex
       index of 66 among them) and an overflow, each followed by a normal
       cluster
   * - ``+test=core_reset``
     - core reset alone in mid-traffic, one cycle and longer, with a record
       and a group cut in mid-transfer and abandoned by their senders, and
       transfers from the first cycle after it
   * - ``+test=cfg_reset``
     - configuration reset alone in mid-traffic, and requests from the
       first cycle after it
   * - ``+test=registers``
     - every register, CONTROL.enable, and a read and a write of one
       register at one edge
   * - ``+test=repeats``
     - strips separated by many empty starts, which force repeated passes
   * - ``+test=status``
     - every STATUS bit where its value is certain
   * - ``+test=arithmetic``
     - saturated shears from origins outside the guaranteed range, tiny
       triangles with every magnitude of det from 1 to 64, random shapes, and
       mantissas next to a truncation step of the reciprocal, with t near
       tmax

A plusarg may name several tests, which then run in turn. The sign-off command
takes at most twelve runs, so ``+test=registers,status`` is one of them.

The project's own scripts measure what the sign-off command does not: the
utilization of each tile and of the top region, channel widths and facing pin
offsets (the floorplan check), insertion delay and skew across tiles and top,
flat timing of the tile-to-tile and feedthrough paths at SS and FF, the SLVT
share, the hold buffer area, a scan shift simulation through every chain, and
a four-state simulation in which no control output is unknown after reset.

RTL freeze
----------

The RTL was first frozen at the commit that dropped the tile's running-hit
alignment assertion (61b40f4), after the first whole sign-off runs of both
levels. A second review of the plan then showed that a plain 64-triangle
strip did not fit one cluster, so the top's decoder and strip builder were
reopened for clusters of 66 vertices, together with a one-hot window select
in the decoder that the top's placement timing asked for. The tile RTL did not
change, and the RTL is frozen again at 839bd29. Coverage runs in CI with the other function checks. A later change to
the RTL needs a reason from a report, a review or a failing test, and is made
as an ECO: a patch in ``eco/`` that make applies to a copy, with its own
sign-off configuration.
