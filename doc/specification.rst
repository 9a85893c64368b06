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
own feeder logic, the nine SRAM macros and the tile row.

``TILE_COUNT`` (N) is 10, and it is also the segment length. The plan started
from eight tiles of about 25,000 cells and 18,000 cells of the top's own
logic, 218,000 cells in all. The first full synthesis, with every register
kept, gave 19,398 cells per tile and 18,208 for the top (its strip head alone
about 7,400), and the 66-vertex clusters later took the top to 18,473 cells.
With eight tiles the block came to 173,657 cells. The requirements accept six
to ten tiles after trial synthesis, and ten is the count in that range that
comes nearest the planned size, at about 212,500 cells. It also meets the
throughput target (see `Schedule and throughput`_).

Only the hit return had tied the design to eight tiles. With two return
registers per tile the running hit's loop was 4N cycles, which equals the
32-cycle pass at N = 8 alone. That was a choice of the design, not a
requirement, and the hit return now has one register per tile.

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
     - Taps the running hits where the top's U-turn hands them back to
       tile 0, writes the final ones into the hit memory, and drains a
       finished slot to the hit port.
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
     - Holds the edge registers of every bundle, the hit return register,
       the shadow and active triangle, and the load chain logic.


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
alone. ``core_reset`` loads a 6-bit counter with ``RESET_STRETCH`` while
``core_rst_n`` is low and counts it down afterwards, and the internal reset
stays asserted until the count runs out. Inside the tile row the reset moves
east through two registers per tile while hits move west through one, so a
one-cycle reset would clear only one word in three on the return path. The
stretch therefore covers a whole trip round the running-hit loop and the
registers that lead into it, and ``RESET_STRETCH`` is ``LOOP_CYCLES`` + 4,
which is 36 cycles at N = 10. Both constants are set in ``tiu_pkg``. The outcome of
each reset at the ports is given in the TIU interface, section Resets.

The two modes are ``func`` and ``shift``. Shift mode runs both clocks at
250 MHz with ``scan_en`` high. Setup and hold are met at SS (0.63 V, 100 C),
and hold also at FF, in both modes.


Schedule and throughput
=======================

A pass issues the 32 slots of the active batch on consecutive cycles, with
bubbles for the slots beyond the batch's ray count. A ray reaches tile k two
cycles after tile k - 1, and its running hit trails it by D cycles at every
tile. After the last tile the hit turns back west through the hit return, one
register per tile, and at the west end of the row two U-turn registers in the
top hand it to tile 0's running-hit input. The loop takes 2N cycles east, N
cycles west and 2 in the U-turn, 3N + 2 in all, which at N = 10 is exactly
the 32-cycle pass. A ray's running hit therefore meets the same ray in tile 0
on the next pass, and the top stores nothing between passes. Tile 0 ignores
the incoming hit of a ray whose first-pass bit is set and clears the bit as
it forwards the ray, so every tile is the same.

The loop length is ``LOOP_CYCLES`` and the pass length ``PASS_SLOTS`` in
``tiu_pkg``. An elaboration check in ``tiu`` stops any tile count whose loop
differs from the pass, because a running hit that missed its ray would be
merged into another ray.

A pass can't be shorter than its 32 slots nor than the loop, so it lasts
max(32, 3N + 2) cycles, and a batch runs one pass per segment of N
triangles. With one return register per tile, any count up to ten can close
its loop at 32 cycles with 32 - 3N U-turn registers, and the design has the
two that N = 10 needs. For the target workload of 32 rays against one
64-triangle strip, and with the synthesized sizes (19,400 cells per tile and
18,500 for the top):

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 16 42

   * - N
     - block cells
     - segments
     - batch (cycles)
     - against 272
   * - 6
     - 134,900
     - 11
     - 352
     - fails
   * - 7
     - 154,300
     - 10
     - 320
     - fails
   * - 8
     - 173,700
     - 8
     - 256
     - meets
   * - 9
     - 193,100
     - 8
     - 256
     - meets
   * - 10
     - 212,500
     - 7
     - 224
     - meets, and nearest the planned 218,000 cells

A batch of seven passes takes 224 cycles, about 225 from one batch to the
next, and this holds only if fill, decode, ray loading and hit draining all
overlap the passes. Every buffer on the way is doubled (record banks, vertex
buffers, ray slots, the tiles' shadow triangles and the strip head's lead
vertices), so each copy may be held for two batch times, about 450 cycles.
For the workload record (one plain strip over 66 vertices) the copies are
held as follows:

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
     - about 140 + 224
   * - ray slot
     - loading, passes, the last hit's latency and the drain
     - 32 + 224 + 55 + 32

All stay below 450. Only a record near the 256-beat maximum breaks the
overlap, since it takes about 256 cycles to fill and as many to decode, and
such records slow the stream without harming its results.

The workload run of the testbench measures the figure (``+test=workload``,
printed as ``FIGURE batch_cycles``). The goal ``bench_batch_cycles`` is at
most 272, and the run gives 225 cycles at N = 10 (bench of d61b659).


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
     - its hit out-edge, the east U-turn and its hit return register
     - 2
   * - last tile hit return register
     - tile 0 hit return register, the two U-turn registers and the tap
       register
     - N + 2
   * - tap register
     - hit memory write
     - 1

Ray read to hit write therefore takes 3N + 7 + D cycles. At N = 10 the
requirement of at most 60 cycles bounds D at 23. The tile has D = 18, so the
latency is 55 cycles.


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

Every signal between two tiles, or between the top and a tile, runs from a
register through one port buffer, a pin, the channel, a pin and a second port
buffer into a register. There is no other logic in a hop. In the RTL every
tile input goes straight into a register and every output comes straight from
one, and the flow inserts the port buffers. ``scan_en`` is the one signal
that is only buffered.

The forward bundles and the scan return have an in-edge and an out-edge
register in every tile. The hit return has a single register per tile, which
captures the hop from the east neighbour and launches the hop to the west
neighbour, so each hit return hop also crosses about one tile width of wire
inside the two tiles.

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
     - 50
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
     - one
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

A load word carries a valid bit, a hop count, a vertex (36 bits), a triangle
index (7 bits), a valid bit for the triangle and its ``sel``, 50 bits at
N = 10. A tile takes a word whose hop count is 0 into its shadow register and
forwards the others with the count decremented, so no tile needs a position
pin. The strip builder sends N words per segment, one for each tile.

The strip builder collects a segment in a buffer of N entries. Its fill count
runs from 0 to N, and the whole count selects the entry that the next
triangle goes into. Once the buffer is full, a burst counter runs from 0 to
N - 1 and sends entry k with hop count k, so tile k takes it, and the counter
is cleared at the end of the burst. The hop count and the burst counter are
``HOP_W`` = $clog2(N) bits wide and the fill count ``FILL_W`` =
$clog2(N + 1) bits, both 4 at N = 10 and both set in ``tiu_pkg``. A burst of
N cycles starts only once the pass-start ray of the running pass is in the
issue register. Since the words travel at the ray's pace, they reach every
tile at least two cycles after that ray and before the pass-start ray of the
next pass.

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
and tile 0's ray in-edge register at a + 4. At the east end the top wires
tile 9's running-hit output straight to its hit return input, in the east
strip. At the west end tile 0's hit return output goes through the two U-turn
registers (``turn`` and ``loop`` in ``tiu``), and the second drives both tile
0's running-hit input and the hit collector's tap register. For a ray read at
a in its last pass, the tap register takes the final hit at a + 54, which is
``LOOP_CYCLES`` + D + 2 cycles after the ray is in the issue register, and
writes the hit memory one cycle later.

The ray buffer shares the hit memory's write port with the final hits, which
win. It delays every last-pass ray in the issue register by ``FINAL_LAG`` =
``LOOP_CYCLES`` + D = 50 cycles to predict the final writes, and drops
``ray_ready`` in the cycle before each one, so that no tag write meets a
final write. The tap and the lag both follow ``LOOP_CYCLES``, so they stay
aligned.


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

This is the ten-tile floorplan. Its sizes follow from the ten-tile synthesis
and the macro sizes as derived below, and the floorplan scripts compute them
from the netlists.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - region
     - size (um)
     - contents
   * - die
     - 513.648 x 146.88
     - 75,445 um2, 3.50 times wider than tall
   * - top region (west)
     - 103.68 x 146.88
     - the nine macros and the top's own logic, 52.1 % utilization at the
       start
   * - tiles 0 to 9
     - 35.856 x 146.88 each, R0
     - 58 % utilization at the start
   * - channels
     - 4.32, and 7.776 between tiles 4 and 5
     - straight wires between facing pins, and the middle clock buffers in
       the wider channel
   * - east strip
     - 9.072
     - clock root buffers and the east U-turn

Height. The tiles are full height, so the tile sets the height of the die.
At 512 rows (138.24 um) ten tiles would need a die about 542 um wide, 3.9
times its height, and we keep the die within 3.5 times its height. The tile
is therefore 544 rows of 0.27 um, 146.88 um, which also lies on the M4 and M6
pitches (0.048 and 0.064 um).

Tile. The ten-tile synthesis gives the tile 2,763 um2 of cells. The rows
below the 4.32 um clock corridor and above the 0.54 um margin at the south
edge are 142.02 um tall, and at 58 % the cells need 2,763 / 0.58 / 142.02 =
33.54 um of them. With 1.08 um of margin on each side this is 35.70 um,
rounded up to 35.856 um, a multiple of the 0.432 um site and M5 pitch. The
tile is 35.856 x 146.88 um, 5,266 um2 against the outline goal of 5,500 um2,
and 4.1 times taller than wide. After the rounding it starts at 57.7 %.

Top region. The top's own cells take 2,813 um2 and need 5,410 um2 at 52 %.
The nine macros with a 2.16 um halo on every side take 9,482 um2 (four banks
of 21.04 x 88.32 um and five 64x64 macros of 12.68 x 32.32 um). Over the
146.88 um height, with one halo more for the row cut west of tile 0, the area
rule gives (5,410 + 9,482) / 146.88 + 2.16 = 103.55 um, or 103.68 um on the
0.432 um grid. The bank row needs a 5 um margin at the west edge, four banks
of 16.72 um, two 8 um pin channels, 4.32 um between the pairs and an 8 um
margin at the east end, 100.2 um, and the row of 64x64 macros needs 79.8 um,
so the area rule sets the width. The region starts at 52.1 % (2,813 um2 of
cells on 5,400 um2 of rows outside the macros and their halos). Wider pin
channels would let the bank row set the width and start the region under
52 %, so the channels are sized to the area rule.

The record banks are 84 um tall, which does not fit in half of the height, so
they stand along the south edge (y about 2 to 86 um) as two mirrored pairs
with their pin edges facing a shared channel, which also takes their hold
buffers. The five 64x64 macros sit above them, towards tile 0, with the logic
between.

Die. Each tile but the last is followed by a 4.32 um channel, which gives a
tile pitch of 40.176 um on the 0.432 um grid. The channel between tiles 4 and
5 holds the middle clock buffers (see `Clock distribution`_) and is 7.776 um,
the widest on the grid within the 8 um limit. The row ends at 103.68 +
8 x 40.176 + 43.632 + 35.856 = 504.576 um (eight tiles at the pitch, tile 4
with the middle channel, and tile 9), and an east strip of at least 9 um,
9.072 um on the grid, brings the die to 513.648 x 146.88 um. That is
75,445 um2 against the outline goal of 78,000 um2, and 3.50 times wider than
tall (3.497).

Pins. Every tile edge carries 335 input and 44 output pins on the west side
(ray, running hit, vertices, edge, load, reset, scan and ``scan_en`` in, hit
return and scan return out) and the mirror set on the east side. The 379 pins
of an edge lie on M4 and M6 below the corridor, where the edge has about
2,970 M4 tracks (48 nm pitch) and 2,230 M6 tracks (64 nm pitch), so they have
room at a spacing of several tracks. Every forward pin on the east edge is on
the layer and track of its west twin, so a channel wire is straight. The
floorplan finds 3,411 facing pin pairs (379 in each of the nine channels),
with a worst offset of 0.000 um. The west U-turn takes the 36 hit return
wires from tile 0's west edge to the two U-turn registers in the top region
and back to tile 0's running-hit inputs, and the east U-turn is 36 wires in
the east strip.

The fill pins are on the south part of the west edge, near the record banks.
The ray, hit, register and scan pins are on the north part.

Tiles route M1 to M6 and offer supply straps on M6. The top routes M1 to M7,
with the clock spines on M6 in the corridor. M8 and M9 carry power.


Clock distribution
==================

Both clocks enter at the northeast corner, at the end of the core's clock
spine. The top carries them over the tile row on M6, in a corridor 4.32 um
deep along the north edge that every tile keeps free of its own wiring and
supply. Every strap there is 0.544 um wide, the widest entry of M6's width
table.

A root buffer (``BUFx16f``) per clock in the east strip drives a trunk west
along the corridor to a middle buffer (``BUFx16f``), placed in the corridor
band of the middle channel. The ``core_clk`` middle buffer drives
the row strap, which runs both ways from the middle of the row, taps every
tile's clock pin in order and ends at the ``core_clk`` branch buffer west of
tile 0. The ``cfg_clk`` middle buffer drives a strap west to its own branch
buffer. No tile is then farther than half the row from a buffer, and
neighbouring tiles differ only by the wire between their taps.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - net
     - depth (um)
     - driver
     - loads
   * - ``core_clk_spine``
     - 0.752
     - ``core_clk_root``
     - ``core_clk_middle``
   * - ``cfg_clk_spine``
     - 1.584
     - ``cfg_clk_root``
     - ``cfg_clk_middle``
   * - ``core_clk_row``
     - 2.416
     - ``core_clk_middle``
     - the clock pins of tiles 0 to 9, ``core_clk_branch``
   * - ``cfg_clk_row``
     - 3.248
     - ``cfg_clk_middle``
     - ``cfg_clk_branch``

The depth is that of the strap's centre below the die edge, taken to the
nearest M6 track. Every net is a single strap without a ring, because the
sign-off extraction keeps only one path of a ring of wire and prices M6 at
its minimum width (11.9 ohm/um) whatever the drawn width. The router keeps
only wire that lies between pins, so every buffer pin reaches its strap by a
drawn stack to M4 and an M5 riser.

Each tile has one ``core_clk`` input pin at the corridor, and it feeds the
root buffer of the tile's own tree. The layout of that tree is the same in
every tile, so the tile trees match. ``cfg_clk`` does not enter the tiles.
The top's trees start at the branch buffers (``BUFx12f``), and trunk
buffers, where needed, bring them up to the tiles' insertion delay.

Before routing, the spine trial (``make top-spine-trial``) extracts the drawn
spines of the clock stage with the kit's rules and times the tile clock pins:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - spine trial
     - SS
     - FF
   * - tile clock pins
     - 125.7 ps (tile 5) to 161.1 ps (tile 0)
     - 87.9 ps (tile 5) to 124.1 ps (tile 0)
   * - spread across the tiles
     - 35.4 ps
     - 36.1 ps
   * - largest step between neighbours
     - 12.8 ps
     - 13.0 ps
   * - slew at the tile clock pins
     - 84 to 160 ps
     - 60 to 154 ps

The arrivals rise from the middle outwards, in order along each half. With
the tile's own tree (197.6 ps at SS) the tile registers sit at about 323 to
359 ps at SS.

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
   * - spine, across the tile clock pins
     - 35.4 ps
     - spine trial at SS
   * - tile trees and top balance
     - about 65 ps
     - what is left of the 100 ps

After routing, the flat clock check (``make check-clocks``) gives an
insertion delay of 398.0 ps and a skew across tiles and top of 59.5 ps at SS, on
the layout of 3494ac5 timed with the sign-off parasitics of both levels. The
tiles' mean arrivals lie between 347.2 ps (tile 5) and 390.1 ps (tile 0).

A single spine fed from the east end would put tile 0's tap about 400 um from
the root. Its wire alone would add about 70 ps, and the slew into tile 0's
tree would reach about 0.29 ns and slow that tree as well, for a skew over
100 ps. Straps that tap alternate tiles would leave a whole strap's
difference between neighbours, which the hops pay in hold, and a buffer per
tile on the spine would add 15 to 40 ps per tile. That is why one strap taps
the tiles in order from the middle of the row.


Power grid
==========

The top builds the grid on M7, M8 and M9 over the whole die, with macro grids
over the SRAMs, and connects to the tiles' M6 straps. Rails with M5 and M6
straps serve the top region, the middle channel and the east strip. The top's
M6 straps come in pairs at the tile's own heights (offset 1.053 um, 0.096 um
apart, pitch 5.4 um), so that the tile pins on M6, which keep clear of the
tile's straps, also keep clear of the top's straps in the middle channel. The
grid keeps a halo of half a channel round each tile, so the 4.32 um channels
carry signal wires only. On both sides of the middle channel the halo is
0.54 um, so that both nets' M7 straps cross its rails and straps, which
supply the middle clock buffers.

The requirement allows 3 % static IR drop per rail. The drops of the two
levels add, so each level gets 1.5 % (about 10 mV at the 0.7 V nominal
supply). The macros are taken at 7 mW for each 256x128 and 3 mW for each
64x64, 43 mW in the top region, and the logic at the activity of the
testbench's workload run. Because of the macro models, the IR drop figures
are estimates.


Scan
====

Every flip-flop is a scan flip-flop, and every tile's clock gates take
``scan_en`` on their test input. There are C = 8 ``core_clk`` chains and one
``cfg_clk`` chain, so ``scan_in`` and ``scan_out`` are 9 bits wide.

Chain c (0 to 7) starts at ``scan_in[c]`` with a share of the top's
``core_clk`` flip-flops, enters tile 0 on its west edge and passes the tiles
in series, one segment per tile. At the east end the top wires tile 9's scan
output into its scan return input, and the chain comes back west through two
return registers per tile to ``scan_out[c]``. Chain 8 holds the ``cfg_clk``
flip-flops of the top between ``scan_in[8]`` and ``scan_out[8]``. Only the
hit return's length is tied to the pass, so the scan return keeps two
registers per tile, and each of its hops runs from an out-edge to an in-edge
register like the forward bundles. ``scan_en`` reaches the tiles through
buffers only, since it is static in both timed modes.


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
     - The clock reaches the top through the row strap and the branch buffer
       west of tile 0, and the top's trees are balanced to the tiles. In the
       west half of the row each tile's clock is later than its east
       neighbour's, so the forward hops there lose setup by up to one neighbour
       step (12.8 ps in the spine trial). A hop has no logic, only two port
       buffers and a straight wire, so it has nearly the whole cycle. The clock
       stage feeds each SRAM's clock buffer one tree level above the leaf
       nearest to it. On the 1.3 layout the SRAM clock pins come 25.8 ps ahead
       of the top's registers at SS, and the top's hold buffers take 4.10% of
       its cell area (``make check-clocks`` and ``make check-targets``).
   * - The hit return runs away from the root and fights hold on every
       channel hop.
     - In the west half of the row the hit and scan returns, which run west,
       lose hold by up to one neighbour step (12.8 ps at SS and 13.0 ps at FF
       in the spine trial), and in the east half the forward bundles do. The
       row strap taps the tiles in order, so no hop sees more than one step.
       A hit return hop runs between the same register of two identical
       tiles, so only that step and its data path count, and its data path
       holds two port buffers and about one tile width of wire. The flat
       timing check (``make check-flat-timing``) covers hold at FF on every
       hop class. On the layout of 3494ac5 the worst are +22.1 ps tile to
       tile (tile 5 to 6), +31.4 ps on the hit return and +21.3 ps on the
       scan return (both tile 4 to 3), +17.2 ps from the top to tile 0, and
       +14.3 ps on the scan chain hop from tile 5 to 6 in shift mode, the
       steps next to the middle of the spine.
       If a hop still falls short, offsetting the edge registers' clocks is
       the fallback, paid from the skew budget.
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
   * - A tile count whose running-hit loop misses the pass would merge hits
       into the wrong rays.
     - ``LOOP_CYCLES`` in ``tiu_pkg`` gives the loop, and elaboration stops
       when it differs from ``PASS_SLOTS``. The ray buffer's ``FINAL_LAG``
       and the reset stretch follow from the same constant.
   * - A reset could miss hits on the return path.
     - The internal core reset is stretched to ``RESET_STRETCH`` =
       ``LOOP_CYCLES`` + 4 = 36 cycles, a trip round the loop and four
       cycles more.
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
   * - ``segments`` (run ``+test=strips,segments``)
     - hits on triangles 8 and 9 of a segment, and strips that end at every
       position of a ten-triangle segment
   * - ``final_writes`` (run ``+test=short_batches,final_writes``)
     - rays offered in every cycle around the final writes of a last pass
       while the other slot loads, with every tag checked against the model
   * - ``reset_pulses`` and ``core_reset`` (run ``+test=core_reset,reset_pulses``)
     - a one-cycle core reset in mid-traffic, then an access in the first
       cycle after the 36-cycle stretch
   * - ``register_pairs`` (run ``+test=registers,register_pairs,status,counters,enable``)
     - CONTROL and then ERROR written at the edge at which each other register
       is read, with both outcomes checked
   * - ``error_clears`` (run ``+test=errors,error_clears``)
     - the ERROR clear moved one cycle at a time across the event of each
       bit. A checker bound to the register slave judges the edge at which
       they meet in an RTL run of the project's own (``make
       check-error-clears``), since the sign-off testbench stays at the ports
   * - ``strobes`` (run ``+test=repeats,strobes``)
     - every strobe pattern on CONTROL and ERROR, with a read of the same
       register at the edge of the write, and strobed writes while batches
       run. Release 1.0 writes in full whatever the strobes, and the
       testbench patch of release 1.1 expects only lane 0 to write

A plusarg may name several tests, which then run in turn. The sign-off command
takes at most twelve runs, so ``+test=registers,register_pairs,status,counters,enable``
is one of them.

The project's own scripts measure what the sign-off command does not: the
utilization of each tile and of the top region, channel widths and facing pin
offsets (the floorplan check), insertion delay and skew across tiles and top,
flat timing of the tile-to-tile and feedthrough paths at SS and FF, the SLVT
share, the hold buffer area, a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, the
RTL run of ``error_clears`` with the register slave's checker bound, and an
RTL run of the strip tests from a start of ones with a checker bound to the
strip builder that fails any code word fetch past the record's count (``make
check-strip-fetch``). From release 1.2 the spare check judges the spare groups
of both levels (``make check-spares``), and ``make check-released`` compares
the rebuilt 1.0 and 1.1 layouts with their released checksums.
Before routing, the spine trial times the drawn clock spines (see
`Clock distribution`_).

RTL freeze
----------

The RTL was first frozen at the commit that dropped the tile's running-hit
alignment assertion (61b40f4), after the first whole sign-off runs of both
levels. A second review of the plan then showed that a plain 64-triangle
strip did not fit one cluster, so the top's decoder and strip builder were
reopened for clusters of 66 vertices, together with a one-hot window select
in the decoder that the top's placement timing asked for. The tile RTL did not
change, and the RTL was frozen again at 839bd29.

The size review reopened the freeze. The first synthesis put the block at
173,657 cells with eight tiles against the planned 218,000, and the
requirements accept six to ten tiles after trial synthesis, so the count was
raised to ten (see `Two levels`_). The block had not been released, so the
change was made in place and not as an ECO. The RTL change is commit
b009682: ten tiles, one hit return register per tile with the two U-turn
registers in the top, load word fields sized from the count, the final
writes tapped behind the U-turn registers, and ``FINAL_LAG`` and
``RESET_STRETCH`` derived from ``LOOP_CYCLES``. The RTL is frozen again at
b009682, and release 1.0 is built from it.

Coverage runs in CI with the other function checks. A later change to the RTL
needs a reason from a report, a review or a failing test, and is made as an
ECO: a patch in ``eco/`` that make applies to a copy, with its own sign-off
configuration.

Release 1.1 ECO
---------------

Release 1.1 makes the register slave honour the byte-lane write strobes. In
1.0 every write is a full-word write, but the core's register master issues
byte writes. A write that strobes only lane 1, 2 or 3 of CONTROL then also
writes bit 0 and sets ``enable`` to data bit 0, which for a byte write aimed
at another lane is usually 0 and stops the TIU. The same write to ERROR clears
bits that it did not aim at. In 1.1 a write changes only the lanes whose
strobe is set (see the interface document, section "Byte-lane write strobes
in release 1.1"). Everything else at the ports is as in 1.0, the ID register
included.

Every writable bit of the map is in lane 0, so only ``csr_wstrb[0]`` matters,
and the change needs no new register. The slave already registers the write
address at the edge before it accepts a write. In 1.1 it registers address
bit 0 as set when ``csr_wstrb[0]`` is 0, so a write without the lane 0 strobe
is decoded as the odd address beside its target, which is unmapped, and is
still answered OKAY. The change is one gate in front of an existing register,
so the scan chains, the clock tree and the register count stay as they are.

The 1.0 design is released, so the change is an ECO. The RTL change is the
patch ``eco/csr_strobes.patch``. Make applies it, and the testbench's patch
for the new cases, to a copy of the sources under ``build/tiu_eco/src``
(``make eco-sources``), so ``rtl/`` stays as released and make still rebuilds
the 1.0 databases from it.

The ECO stage (``flow/eco``) starts from the routed 1.0 top database. It
synthesizes the patched copy with the 1.0 top's settings and compares the two
netlists to find the registers whose input logic changed. The cells of those
registers' new input cones are added to the 1.0 database and placed in free
sites next to the logic they join, and no 1.0 cell moves. A new register
would join the clock tree at its nearest leaf buffer, but this change has
none. The gates that the change leaves without a load are removed, and only
the nets whose pins changed are routed again before the filler is replaced
and the GDS is merged with the 1.0 tile. Timing repair, where needed, reads
the parasitics of a sign-off extraction of the routed 1.0 top for the nets
that the ECO leaves alone, with estimates for the nets that it routes. The
tile is not touched, so its GDS, LEF and Liberty views stay those of 1.0, and
an integrator takes only the top's views again.

The ECO has its own sign-off configuration, ``signoff/tiu_eco.toml``, with the
limits of the 1.0 top and a frozen table against the routed 1.0 top. It keeps
the ports, pins, pin order, outline, clock tree and placement, and names the
removed gates as its exceptions. Equivalence compares the ECO netlist with the
patched RTL resynthesized.

Release 1.2 spare cells
-----------------------

Release 1.2 adds spare cells to the routed tile of 1.0 and to the routed ECO
top of 1.1, so that a fault found after tape-out can be fixed in metal and
vias alone. The function is that of release 1.1, and ``rtl/`` and the 1.1
patches stay as they are. The spares are laid out for no known change. The
two new levels are ``tiu_tile_spares`` and ``tiu_spares``, and the top takes
the 1.2 tile in every slot.

Group
~~~~~

A metal fix usually inverts or buffers a signal, gates it with another, picks
between two, or adds a register. Every group therefore holds the cells below.
A spare drives the way back from itself to the loads of the fix, so every
spare drives at least as strongly as an x2 cell. The kit's AOI21 and OAI21 go
no higher than x1, so the group takes AO21 and OA21, which give the inverting
forms with one of the group's inverters. The libraries have no multiplexer
cell, and the AO22 stands in for one with an inverter. The flip-flop is the
design's scan flop in its x2 drive. Every spare is a regular-threshold cell,
because a threshold is an implant layer and a metal fix can't change it.

=======  =======================  =====  ==========  ===============
Kind     Cell                     Count  Inputs on   Drive at SS
=======  =======================  =====  ==========  ===============
inv      ``INVx2_ASAP7_75t_R``    2      low         3.20 ps/fF
buf2     ``BUFx2_ASAP7_75t_R``    1      low         3.22 ps/fF
buf4     ``BUFx4_ASAP7_75t_R``    1      low         1.63 ps/fF
nand2    ``NAND2x2_ASAP7_75t_R``  2      high        3.22 ps/fF
nor2     ``NOR2x2_ASAP7_75t_R``   2      low         3.19 ps/fF
ao21     ``AO21x2_ASAP7_75t_R``   1      low         3.24 ps/fF
oa21     ``OA21x2_ASAP7_75t_R``   1      high        3.25 ps/fF
xor2     ``XOR2x2_ASAP7_75t_R``   1      low         3.26 ps/fF
ao22     ``AO22x2_ASAP7_75t_R``   1      low         3.26 ps/fF
flop     ``SDFHx2_ASAP7_75t_R``   2      low         3.57 ps/fF
=======  =======================  =====  ==========  ===============

The drive is the delay's growth with load on the slower edge, between 5.76 and
23.04 fF at a 20 ps input slew. A group of 14 spares takes 2.143 um2. Its own
``TIELOx1`` and ``TIEHIx1`` (0.087 um2 together) hold every spare input at
the level in the table, and each tie cell also gives a fix a constant of its
own group. The low tie cell drives 25 pins and the high one 7. Where a group
has to spread, a spare farther than 10 um from every tie cell of its level in
the group gets a tie cell of its own beside it, and a group tie cell left
without loads goes, so that no tie net is long enough for its slew to pass the
specification's limit of 0.32 ns (a 147 um tie net in the first layout of the
top did). A spare output is left open. The flip-flops have clock, data, scan-enable and scan-in pins
tied low, so they are sinks of no clock tree and links of no scan chain.
Names start with ``spare_``: a group's cells are ``spare_gNNN_KIND_I`` and
``spare_gNNN_tie_low`` or ``_high``, and its tie nets ``spare_gNNN_low`` and
``spare_gNNN_high``. The layout databases mark the spares and tie nets
dont-touch, so that a later repair can't remove them. A DEF carries no such
mark, so a session that starts from one must set it again by name.

Distance
~~~~~~~~

A fix puts a spare into a path, so the path gains the wire out to the spare
and back. We let that detour cost at most 6% of the 833 ps period, 50.0 ps at
SS, or 25.0 ps for each leg. The leg back is driven by the spare, at worst by
the flip-flop's 3.57 ps/fF. With the platform's mean signal wire of
32.3 ohm/um and 0.173 fF/um, a leg of length L then costs
3.57 x 0.173 x L + 0.5 x 0.0323 x 0.173 x L^2 = 0.618 L + 0.0028 L^2 ps, which
reaches 25.0 ps at L = 34.9 um. Every standard cell must therefore have a
spare of each kind within 35 um, counted in x plus y between cell centres. A
budget of 5% would give 30 um, which the tile meets (23.1 um at most) but the
top does not: its port buffers along the west die edge, beside the first
record bank, sit in a strip whose M2 is full of port wiring, and at 30 um no
further group found free sites in reach of them.

The leg out to the spare is driven by the design's own cell. An x1 driver
(6.4 ps/fF) reaches only 21 um within the same 25 ps, so a fix that breaks the
net of an x1 cell farther from its spares takes a spare buffer first.

Grid
~~~~

Each level's die is cut into a grid of squares of at most 26 um on a side, and
every square that holds standard cells gets one group. The group is placed at
the cell nearest to the middle of the box around the square's cells, so that a
square over a channel or over the gaps between memories gets its group among
the cells that it serves and never over a macro. No cell of the square is
farther from that middle than half the square's width and height together,
which leaves about 9 um for the group's own spread. Where a cell is still
farther than 35 um from a spare of some kind, a further group is placed at
that cell. The channels between tiles carry signal wires only, and only the
middle one has rows, for its two clock buffers. A square over it gets its
group there, which serves those buffers.

The released wires may not move, so a spare goes only where its own M2 metal
(the flip-flop's) clears the released M2 wires by their end spacing along a
track and by a whole track across it, and where every signal pin keeps an M2
track free for a via. Each cell takes the nearest such free site, the widest
first, within a window of 12 um about the group's middle that doubles up to
96 um where it holds too few sites. Where M2 is busy the group spreads: in the
top's west column and in its further group, cells lie up to 65 um from the
group's middle, though the distance rule above holds for every cell.

====================================  =============  ==============
Figure                                Tile           Top
====================================  =============  ==============
grid                                  2 x 6 squares  20 x 6 squares
square, um                            17.93 x 24.48  25.68 x 24.48
groups on the grid, further           12, 0          26, 1
spares                                168            378
tie cells, low and high               12 and 12      46 and 30
tie nets, longest wire                24, 18.9 um    76, 18.0 um
spare area, of the cell area          26.77 um2,     61.19 um2,
                                      0.81%          1.66%
largest spare distance, any kind      23.1 um        32.7 um
====================================  =============  ==============

Layout stage
~~~~~~~~~~~~

The spare stage (``flow/spares``) runs on each start as an ECO, next to the
1.1 ECO. The fillers come out, the groups go into free sites, and every
released cell is checked to be where it was. The router moves routed
neighbours to make way for new wires whatever their flags, but never special
wiring. So the tie nets are routed in a scratch session in which every
released signal net's wire is turned into special wiring of the same shapes,
and the nets without wires are made special as they are. The tie nets keep to
M2, M3 and M4, which leaves the upper tracks to the fixes. Their wires are
then copied into the placed layout, whose other nets keep their released
wiring. The fillers go back and the GDS is written, and for the tile its
parasitics and views too. The stage is deterministic at a fixed thread count.

Each level has its own sign-off configuration, ``signoff/tiu_tile_spares.toml``
and ``signoff/tiu_spares.toml``, with a frozen table against its start. It
keeps the ports, pins, pin order, outline, clock tree and placement, with the
spares excepted by name, since their flip-flops would otherwise count as new
cells of the clock tree. Its goals are the planned figures exactly: the cells
added are the spares and their tie cells, none is removed, moved or resized,
the nets routed are the new tie nets, and no released net is routed again.

A later metal-only ECO takes a spare by cutting its inputs off the tie net and
wiring them and its output to the nets of the fix. The spare, its tie cells
and the sites around them are already in the base layers.

Release 1.3 STATUS fix
----------------------

Release 1.3 mends two bits of STATUS and changes nothing else at the ports.
STATUS.busy also takes the record port's last-beat register
(``record_accepted``), which is set in the cycle between the edge that closes
``record_open`` and the edge at which the record's bank turns ready. Every other
hand-over between the terms of busy overlaps by at least one cycle: the
decoder sets ``cluster_ready`` an edge before the bank is released, a ray slot
is busy from the edge that accepts its first ray, the strip walk releases a
vertex buffer only while the batch's slot is still busy, and the hit port's
queue is in flight from the edge that frees the slot. STATUS bit 3 is set when
both ray slots are busy and no batch is loading (``load_index`` is 0), which
is the state in which ``ray_ready`` is low for want of a slot, as bit 2 follows
``fill_ready``.

The change is the patch ``eco/status/status_rtl.patch``, which make applies
after the 1.1 patches to a copy of the sources under ``build/tiu_status/src``
(``make status-sources``), with the testbench's patch for the new tests. The
1.2 top is released, so the fix is made in its spare cells and in metal and
vias alone (``flow/status``), on the routed 1.2 top. Each gate of the fix takes
the free spare of its kind nearest to the middle of the cells that it joins,
among those whose loss still leaves every released standard cell within 35 um
of a free spare of that kind. Inputs that the fix does not name stay on their
tie cells, so the OA21 with B high is an OR and the AO21 and AO22 with B low
are ANDs.

=========  =====  ===========================================  ====================  ================
Gate       Kind   Function                                     Drives                Spare
=========  =====  ===========================================  ====================  ================
accepted   inv    ``record_accepted``, from the register's QN  busy                  ``g017_inv_1``
busy       oa21   busy of 1.2 or ``record_accepted``           ``status[0]`` D       ``g018_oa21_0``
loading01  nand2  ``load_index[0]`` or ``[1]``                 empty03               ``g021_nand2_1``
loading23  nand2  ``load_index[2]`` or ``[3]``                 empty03               ``g017_nand2_1``
empty03    nor2   ``load_index[3:0]`` is 0                     empty                 ``g017_nor2_0``
empty      ao21   ``load_index`` is 0                          full                  ``g017_ao21_0``
full       ao22   both slots busy and ``load_index`` is 0      ``status[2]`` D       ``g017_ao22_0``
=========  =====  ===========================================  ====================  ================

The stage rewires the spares in the database and routes the 19 nets whose
pins changed: seven new nets, the eight released nets that gain a spare input
or lose a flip-flop's D pin, and four tie nets that lose spare inputs. They
are routed in a scratch session in which every other net is held as special
wiring, the tie nets first on M2 to M4 as in the spare stage and then the
others on M2 to M7, and their wires are spliced into the released layout. No
cell is added, removed or moved, and the tile is that of 1.2. Once the seven
spares are taken, every released cell of the top still has a free spare of
each kind within 34.9 um.

The fix has its own sign-off configuration, ``signoff/tiu_status.toml``, with
the limits of the top and a frozen table against the routed 1.2 top that also
keeps the base layers. Its goals are the planned figures exactly: no cell
added, removed, moved or resized, and 19 nets routed.
