=============
Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a concrete failing case, and the
specification already carries the fix. The last two rows were taken in
without a failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With D = 20, the first ray of pass p + 1 activates the next triangle
       in tile 2 at the cycle in which ray 12 of pass p merges there. Rays 12
       to 31 of every pass then take the next segment's triangle index and
       valid bit, and the late rays get the wrong shared edge.
     - high
     - Only the vertex switches at the pass-start ray. The triangle index,
       its valid bit and the shared-edge select travel down the pipeline with
       each ray.
     - ``+test=strips``, with the late rays of a pass hitting every tile's
       triangle and strips that end mid-segment
   * - 2
     - A return hop with one register per tile launches and captures on the
       same register of identical tiles, against the spine. At FF the hold
       margin is 0 to 13 ps before 4 to 22 ps of spine skew, and no cell may
       go into the hop.
     - high
     - Every hop, the returns included, runs out-edge register, port buffer,
       pin, port buffer, in-edge register. The running hit closes its loop at
       both ends of the row in 4N = 32 cycles, so ``TILE_COUNT`` is fixed at
       8 and the latency becomes 4N + 5 + D, with D at most 23.
     - flat timing (``make check-flat-timing``, hold at FF on every hop), and
       ``+test=workload`` (``bench_batch_cycles``)
   * - 3
     - An unbuffered tile port or a bare clock feedthrough fails the
       electrical check, and a buffer per tile on the clock spine adds 15 to
       40 ps per tile, more than 100 ps over 8 tiles.
     - high
     - One buffer on every tile port. The clock spines are top nets on
       0.5 um M6 in a corridor that each tile keeps free, and each tile has
       one clock pin there.
     - tile sign-off (electrical), and the insertion delay and skew check (``make check-clocks``)
   * - 4
     - A record with an empty or rejected topology gives no segment, so its
       batch runs no pass and never drains, and ``ray_ready`` stays low for
       good once the second slot fills.
     - high
     - Every batch runs at least one pass. A cluster with no valid triangle
       gets one segment of invalid triangles and its rays miss.
     - ``+test=errors``, with each bad record followed by a normal cluster
   * - 5
     - The ``cfg_clk`` flip-flops form a ninth chain with no scan ports, so it
       can be neither loaded nor observed.
     - medium
     - ``scan_in[8:0]`` and ``scan_out[8:0]``, bit 8 for the ``cfg_clk``
       chain.
     - scan shift simulation through every chain (``make check-scan``)
   * - 6
     - Reset moves east and hits move west, so a one-cycle core reset meets
       every other return register only. Hits from tiles 1, 3, 5 and 7 reach
       the top after the reset and leave as hits that no ray asked for.
     - high
     - The internal core reset is stretched to 4N + 4 cycles after
       ``core_rst_n`` rises, and the readies stay low until it ends.
     - ``+test=core_reset``, one-cycle and longer resets in mid-traffic and
       transfers from the first cycle after them
   * - 7
     - Counters and sticky bits on ``cfg_clk`` see every second core edge, so
       32 hits in 32 core cycles count as 16, and an error strobe on an odd
       edge is lost.
     - medium
     - Counters and error bits count on ``core_clk``, and the register file
       reads them over the timed path.
     - ``+test=errors`` and ``+test=registers``, register reads against the
       model
   * - 8
     - A record bank is 84 um tall and does not fit in half of the 138 um
       height, and in a 90 um top region the macros, their halos and the
       cells at 52 % do not fit (the start would be 55 to 63 %).
     - medium
     - Banks along the south edge with the 64x64 macros above them, a top
       region of about 95 to 100 um and a die of about 410 x 140 um.
     - floorplan and target checks (``make tile-check``, ``make check-targets``)
   * - 9
     - A minimum-width spine (11.9 ohm/um, 0.18 fF/um) has about 22 ps
       between neighbouring taps near the root, which makes the return-hop
       hold slack negative at FF.
     - medium
     - Spines on 0.5 um M6, about 4 ps between neighbouring taps.
     - insertion delay and skew check (``make check-clocks``), and flat timing at
       FF (``make check-flat-timing``)
   * - note
     - A full 256-beat record takes about 256 cycles to decode, not 140.
     - none
     - No change, because it only slows records near the maximum size.
     - ``+test=random`` for function, ``+test=workload`` for throughput
   * - note
     - An early clock for the SRAMs and clock offsets inside the tiles would
       spend the 100 ps skew budget.
     - none
     - Clock offsets inside the tiles were dropped. The clock stage feeds each
       SRAM's clock buffer one tree level above the leaf nearest to it, so
       the SRAM clock pins come 25.8 ps ahead of the top's registers at SS,
       and the hold buffers take 4.10% of the top's cell area (1.3 layout).
     - hold buffer area (``make check-targets``), the insertion delay and
       skew check (``make check-clocks``), and flat timing at FF
       (``make check-flat-timing``)

Second review
=============

A second review of the plan worked three more cases through it. Each held
for the plan as written, and each is now settled in the specification or the
interface and run by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 10
     - A full batch A in slot 0 is followed by a batch B of 8 rays in
       slot 1, so positions 8 to 31 of B's passes are bubbles. If a tile
       took the outgoing hit's valid bit from the incoming hit, A's final
       hits would keep circulating at those positions with valid and
       last-pass set. The hit collector would write them every 32 cycles,
       take the write port of the hit memory in every cycle once the block
       is idle, and hand them to the next batch loaded into slot 0.
     - high
     - None needed in the design. Every tile takes valid, slot, index and
       last-pass of the outgoing hit from its own copy of the ray, so a
       bubble always sends an invalid hit and every ray causes exactly one
       final write.
     - ``+test=short_batches``, with short batches after full ones, a new
       batch in the same slot at once and after an idle gap, and the ray
       port held ready through the gap
   * - 11
     - A plain strip of 64 triangles has 66 vertices, and a cluster held 64.
       The strip had to be split into clusters of 62 and 2 triangles, whose
       9 passes take 288 cycles for 32 rays against 272, and the rays had
       to be sent twice. The workload run used strips that reuse vertices,
       so it reported 256 cycles.
     - high
     - A cluster holds 66 vertices. Codes are 16 bits with 7-bit vertex
       indices, vertices 64 and 65 go to two registers beside each vertex
       buffer, and the decoder recodes each code into the 14 bits that the
       buffer word has next to its vertex.
     - ``+test=workload`` on a plain strip over 66 distinct vertices,
       ``+test=strips`` with START codes that name vertices 64 and 65, and
       ``+test=errors`` with NV of 67 and an index of 66
   * - 12
     - A core reset cuts a record after 10 of its 18 beats. A fill sender
       that reads "dropped whole" as leave to finish the record sends beats
       10 to 17, which the block takes as record 0 and pairs with the first
       new ray group. Pairing goes by count, so every later group meets the
       record before its own.
     - medium
     - The interface states that the first beat and the first ray accepted
       after a core reset start record 0 and group 0, and that both senders
       must abandon a record or group that they had begun.
     - ``+test=core_reset``, with a record and a group cut in mid-transfer
       and abandoned, and a tail that is sent on and taken as record 0

Review of the ten-tile change
=============================

The size review raised the tile count from eight to ten and cut the hit
return to one register per tile, so that the running hit's loop stays the
32-cycle pass (see the specification, sections Two levels and Schedule and
throughput). One reader who had no part in the change reviewed it, given the
requirements and the changed specification, and worked cases through it.
Each finding below was shown with a failing case, and the RTL or the flow
now carries the fix. Rows 2 and 6 above give the eight-tile forms of the loop
(4N) and of the reset stretch (4N + 4), which the change replaces.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - The load word's hop field, the strip builder's burst counter and its
       entry index were 3 bits wide. At N = 10 the burst end compares with
       3'(9), which is 1, so a burst ends after two words and tiles 2 to 9
       keep invalid shadows, and triangle 8 of a segment overwrites entry 0.
       Widening the counter alone sends 16 words in the next burst, because
       it runs on from 10 and wraps.
     - high
     - The hop field is $clog2(TILE_COUNT) = 4 bits, so the load word is
       50 bits. The burst counter and the fill count take their widths from
       the count, the burst count is cleared at the end of every burst, and
       the whole fill count selects the entry. The tile is hardened again for
       the wider load word.
     - ``segments`` (run ``+test=strips,segments``), with hits on triangles 8 and 9 of a segment and
       strips that end at every position of a ten-triangle segment, and the
       triangle index of every hit checked against the model
   * - 14
     - With one return register per tile, a final hit tapped where tile 0's
       hit return leaves the row reaches the tap at a + 52 after ray address
       a, while the ray buffer's fixed lag of 32 + D still keeps the write
       port free for a + 54. Rays accepted at a + 51 and a + 52 lose their
       tag writes to the final hits, and later leave with an earlier batch's
       tags.
     - high
     - The tap register takes the running hit behind the two U-turn
       registers, where tile 0's running-hit input takes it, so the final
       write comes 55 cycles after the ray address. The ray buffer's lag is
       ``FINAL_LAG`` = ``LOOP_CYCLES`` + D, so the tap and the lag follow one
       package constant.
     - ``final_writes`` (run ``+test=short_batches,final_writes``), with rays offered in every cycle around the
       final writes of a last pass while the other slot loads, and every tag
       checked against the model
   * - 15
     - A single spine fed from the east end reaches tile 0's tap about 400 um
       from the root. The wire alone adds about 70 ps, the slew into tile 0's
       tree grows to about 0.29 ns, and the tiles' arrivals spread by 90 to
       96 ps, for a skew of about 103 to 109 ps across tiles and top against
       100 ps.
     - medium
     - A root buffer per clock in the east strip drives a trunk to a middle
       buffer in the channel between tiles 4 and 5. The ``core_clk`` middle
       buffer drives one strap both ways that taps every tile in order and
       ends at the branch buffer west of tile 0, and the ``cfg_clk`` middle
       buffer drives one strap west to its branch buffer. No net has a ring.
       In the spine trial the tile clock pins spread by 35.4 ps at SS
       (36.1 ps at FF), with at most 12.8 ps between neighbours.
     - spine trial before routing (``make top-spine-trial``), and the
       insertion delay and skew check across all ten tiles and the top
       (``make check-clocks``)
   * - 16
     - At the ten-tile height of 146.88 um the bank row with 10 um pin
       channels (four 16.72 um banks, halos and margins, 104.2 um) is
       wider than the area rule's 103.55 um. It then sets the top region's
       width, and the region starts under 52 %.
     - medium
     - The bank row's pin channels are 8 um, so the row is 100.2 um and the
       area rule sets the width (103.68 um on the grid). The top region
       starts at 51.8 % by the target check (52.1 % of its rows). The hold
       buffers of the banks go into the narrower channels, and the routed
       top keeps 1,817 hold buffers, 4.17 % of its cell area (layout of
       3494ac5).
     - floorplan and target checks (``make tile-check``,
       ``make check-targets``), with the top region's start utilization at
       51.8 %
   * - 17
     - The stretched reset was restated as 4N + 4 cycles, which is 44 at
       N = 10, while the loop needs 3N + 2 + 4 = 36. The readies would stay
       low eight cycles longer than the interface states, and an access in
       the first cycle that it allows would be refused.
     - low
     - ``RESET_STRETCH`` = ``LOOP_CYCLES`` + 4 in the package, 36 cycles at
       N = 10, and the ``core_reset`` counter is sized from it.
     - ``reset_pulses`` and ``core_reset`` (run ``+test=core_reset,reset_pulses``), with a one-cycle core reset in mid-traffic at
       N = 10 and an access in the first cycle after the stretched reset

The same reading found the rest of the change sound: the loop of 2N + N + 2
= 32 cycles, the first-pass bit with bubbles and repeated passes, the latency
of 55 cycles behind the U-turn registers, the schedule (a segment walk of
about 15 cycles and a 10-word burst in every 32-cycle pass, with the shadows
loaded in time), the buffer occupancy at batches of about 225 cycles, the
hold of a one-register return hop, whose data path gains about a tile width
of wire, and the tile outline.

Release 1.1
-----------

The byte-lane strobe change of release 1.1 was reviewed the same way, against
the requirements, the interface and specification as changed, and the RTL
patch, with a directed bench of the register slave on both releases. The rows
below are its findings. The last one concerns the 1.0 testbench and was found
on the way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The first patch added a register that samples ``csr_wstrb[0]``, and the
       ECO placed it as a plain flip-flop, off the scan chains, while every
       flip-flop of the design is a scan flip-flop.
     - high
     - The patch registers write address bit 0 as set when ``csr_wstrb[0]``
       is 0, so a write without lane 0 decodes as an unmapped odd address.
       The change is one gate in front of an existing scan register, and no
       register, scan cell or clock net is added.
     - the ECO plan (no new register, no clock leaf), the frozen check of
       ``tiu_eco`` and the scan chain and shift checks on the ECO layout
       (``make own-checks CHECK_LEVEL=tiu_eco``)
   * - 19
     - The specification promised a testbench patch, but ``eco/`` held only
       the RTL patch, and the 1.0 testbench expects every write to land, so
       ``strobes``, ``registers`` and ``error_clears`` failed on the 1.1 RTL.
     - medium
     - ``eco/tb_strobes.patch`` makes an ordinary write strobe lane 0 and
       expects a write to land only with ``csr_wstrb[0]`` at 1.
     - the function checks of ``signoff/tiu_eco.toml`` (all 12 testbench
       runs pass on the patched RTL)
   * - 20
     - Rows of the table of meeting requests marked for both releases said
       that a write takes effect, with no strobe condition, which does not
       hold in 1.1 for a write without lane 0.
     - medium
     - The table says that in 1.1 every write of those rows strobes lane 0,
       and the rows of 1.1 alone give the other patterns.
     - ``registers``, ``register_pairs``, ``enable`` and ``strobes`` on the
       1.1 RTL
   * - 21
     - Rows marked for release 1.0 named ``strobes``, ``register_pairs`` and
       ``error_clears``, which the signed-off 1.0 testbench did not contain.
     - medium
     - The table says that the three tests came in release 1.0.1, on the
       unchanged 1.0 RTL.
     - the function checks of ``signoff/tiu.toml`` in CI and in the release
       run
   * - 22
     - The specification's test plan listed none of the new tests and named
       an outdated run.
     - medium
     - The plan lists ``register_pairs``, ``error_clears`` and ``strobes``
       with their runs, and the run list is corrected.
     - the specification's Verification section
   * - 23
     - ID reads 0x5449_5501 in both releases, so software cannot tell whether
       a byte write to lanes 1 to 3 of CONTROL is safe (1.1) or stops the TIU
       (1.0).
     - medium
     - None in the RTL. The change keeps every other port behaviour of 1.0,
       the ID included. The integration notes say that software which must
       run on both releases writes CONTROL and ERROR with lane 0 strobed.
     - ``registers`` (ID read on both releases)
   * - 24
     - The hand-off of release 1.1 was not written down: which views change,
       and the constraint views' reference registers of the ECO layout.
     - medium
     - ``make views`` builds the ECO top's views beside the 1.0 ones, with
       its constraint views resolved on the ECO layout, and the integration
       notes say that only the top's views are taken again. The change
       touches no clock net.
     - ``make views`` and its check on both tops
   * - 25
     - The interface stated flatly that ``csr_wstrb`` is ignored and every
       write is a full-word write.
     - low
     - The sentence is marked as release 1.0, with the lane 0 condition of
       1.1.
     - the interface, section AXI4-Lite slave
   * - 26
     - The specification said that a lane 1 to 3 write in 1.0 clears
       ``enable``, while it sets ``enable`` to data bit 0.
     - low
     - Reworded.
     - the specification, section Release 1.1 ECO
   * - 27
     - The specification said that ECO timing repair uses an extraction of
       the same layout, while it uses the 1.0 layout's extraction with
       estimates for the new nets.
     - low
     - Reworded.
     - the specification, section Release 1.1 ECO
   * - 28
     - In the 1.0 testbench's ``errors`` test, the too-short record kept its
       length under some simulator seeds, since a dropped spare tail word
       left it whole, and the test failed at seeds 1 and 3.
     - medium
     - The case builds its record with no spare words.
     - every testbench run in the simulator at seeds 1 to 3

Release 1.2
-----------

The spare plan of release 1.2 was reviewed once before the sign-off runs,
against the requirements, the specification's section Release 1.2 spare
cells, the spare stage and its first layouts, with every spare of both
layouts checked against the DEFs, the LEFs and the SS Liberty. The rows below
are the findings, each with what settled it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 29
     - The distance rule took a BUFx2 as the driver of both legs of a fix's
       detour, but the spare drives the leg back, and 10 of the first plan's
       14 spares were x1 cells (NAND2x1 6.4, AO22x1 6.5, SDFHx1 6.9 ps/fF on
       the slower edge). A 35 um leg from a NAND2x1 costs 43.6 ps, and the
       rule averaged the rising and falling edges.
     - high
     - Every spare is an x2 cell or stronger, the derivation takes the
       slower edge of the weakest spare (the flip-flop, 3.57 ps/fF), and the
       budget is stated as 6% of the period, which gives 35 um. The leg out
       of an x1 cell of the design is listed with its 21 um reach.
     - the specification's Group and Distance sections; the spare check
       (``make check-spares CHECK_LEVEL=tiu_spares``) on the kinds and their
       cells and on the 35 um reach of every cell
   * - 30
     - ``make signoff`` did not build or judge the 1.2 levels, and the only
       runs on the 1.2 layouts were checks of the frozen table.
     - high
     - ``make signoff`` builds every layout of the chain, checks the 1.0 and
       1.1 layouts against their released checksums, judges
       ``tiu_tile_spares`` and then ``tiu_spares`` whole, and runs the own
       checks, the spare check's failure cases and the views of 1.2.
     - the whole sign-off runs of both 1.2 levels and the clean run of
       ``make signoff`` (release record of 1.2)
   * - 31
     - In the top, five groups spread 31 to 66 um from their middles, and
       the tie nets of the further group climbed to M5, M6 and M7 with
       122 um of wire, taking upper tracks that a fix would need.
     - medium
     - The tie nets are routed on M2 to M4 only. The spread stays where M2
       is busy, and the specification says so, since the distance rule is
       kept for every cell.
     - the spare check, which fails a tie net with wire above M4
   * - 32
     - The placement rule kept an M2 track free over each spare input only,
       so 26 spare outputs and 32 tie-cell outputs had no clear via landing
       by the same rule.
     - medium
     - The rule covers every signal pin of a spare, outputs included.
     - the spare stage's placement, and the router's markers on both
       routed layouts (none)
   * - 33
     - The specification gave 1.546 um2 for a group that takes 1.910 um2, a
       comment in the settings still said 30 um, and the integration notes had
       nothing on release 1.2.
     - low
     - Corrected with the x2 mix (2.143 um2 a group), and the integration
       notes say what an integrator takes again.
     - the specification and the integration notes
   * - 34
     - The dont-touch marks of the spares are in the layout database only,
       and a session that starts from a DEF loses them.
     - low
     - The spare stage marks them again in its last session, the
       specification says that a session from a DEF must set them by name,
       and the spare check fails a spare without the mark.
     - the spare check and its failure case ``touch``
   * - 35
     - Every spare is a regular-threshold cell while 44% of the tile's cells
       are low-threshold, the mix has no clock gate although the tile has 22,
       and a spare flip-flop has no reset and joins no scan chain, so a fix
       must wire both, and its distance to a clock leaf is not checked.
     - note
     - None. A threshold is a base layer, a clock gate fix changes the clock
       tree, which a metal fix leaves alone, and the flip-flop stays off the
       chains by the plan. Listed in the release record.
     - not covered

Release 1.3
-----------

The STATUS fix of release 1.3 was reviewed once before its sign-off runs,
against the requirements, the specification's sections on the spare cells and
the fix, the interface's rules for STATUS, the RTL patch, the fix's stage and
its first layout. Every hand-over between the terms of busy and every way a
batch closes were traced, and the two D cones of the final netlist were
evaluated exhaustively against the patched RTL without a mismatch. The rows
below are the findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 36
     - The first layout routed the four tie nets that lose spare inputs on
       the top's signal layers, and all four had wire on M5, above the tie
       nets' layers of the spare stage.
     - medium
     - The tie nets are routed in a pass of their own on M2 to M4, then held,
       and the other nets of the fix on M2 to M7.
     - the spare check of the 1.3 top, which fails a tie net above M4
   * - 37
     - The first layout took the spare nearest to each gate's cells, which
       left a cell 50.1 um from a free AO21, and NAND2, AO22 and OA21 also
       beyond 35 um.
     - medium
     - A gate takes the nearest spare whose loss still leaves every released
       cell within 35 um of a free spare of its kind. The 1.3 top has 34.9 um
       at most.
     - the spare check of the 1.3 top, which judges the reach of the free
       spares
   * - 38
     - A STATUS read accepted one edge after the internal core reset starts
       returns 0x3, core_reset from the live reset and busy from the
       unreset STATUS register, while the interface's reset table said that
       bits 0, 2 and 3 read 0 during the internal reset. The same holds in
       releases 1.0 to 1.2.
     - low
     - The reset table now states those bits, and ERROR and the counters, for
       reads accepted four or more edges after the reset starts, as the
       interface's rule for reads does.
     - the interface's section Resets
