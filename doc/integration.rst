=================
Integration notes
=================

These notes are for the engineer who places the TIU in the ray-tracing core.
The block is delivered as the top's GDS and netlists, and, for the one
hardened partition inside it, the tile's GDS, LEF and one Liberty view per
corner. What the block does at its ports is in the TIU interface; how it is
built is in the TIU specification.


Views
=====

``make views`` builds every hand-off view from the checkout. They land under
``build/`` and are never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - view
     - file
     - made by
   * - top GDS (tiles merged in)
     - ``build/tiu/6_final.gds``
     - top finish stage
   * - top netlist
     - ``build/tiu/6_final.v``
     - top finish stage
   * - top DEF
     - ``build/tiu/6_final.def``
     - top finish stage
   * - top parasitics (SS, FF)
     - ``build/signoff/tiu/parasitics/*.spef``
     - the sign-off run's own extraction
   * - top constraints
     - ``constraints/tiu.sdc`` (func), ``constraints/tiu_shift.sdc`` (shift)
     - committed
   * - tile GDS, LEF
     - ``build/tiu_tile/6_final.gds``, ``build/tiu_tile/tiu_tile.lef``
     - tile finish and views stages
   * - tile Liberty
     - ``build/tiu_tile/views/tiu_tile_{SS,TT,FF}.lib``
     - one session per corner, from constraints without the port driver
   * - tile netlist and parasitics
     - ``build/tiu_tile/6_final.v``, ``build/signoff/tiu_tile/parasitics/*.spef``
     - tile finish stage and its sign-off run

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeregfile_64x64``, which
have LEF and typical-only Liberty and no layout. They stay black boxes in the
GDS, and every figure that depends on their timing is an estimate.


Outline, pins and layers
========================

The block is a rectangle of 452.736 x 138.240 um. All signal ports sit on
the west edge on M4: the fill port on the south half, and the ray, hit,
register and scan ports on the north half. The two clock inputs ``core_clk``
and ``cfg_clk`` sit on the east edge at y = 132.9 um, the northeast corner,
so that the core's clock spine ends next to them.

The block routes its signals on M1 to M7 and its supply on M7 to M9. The
supply pins ``VDD`` and ``VSS`` are the M9 straps, 1.6 um wide every 21.6 um
across the whole block. The core's own wiring must stay off the block on M1
to M7.


Clocks
======

``cfg_clk`` must be ``core_clk`` divided by two outside the block, with its
rising edges on rising edges of ``core_clk``. The block times the two clocks
together and has no synchronizer between them, so a phase error between them
eats directly into the setup and hold of the paths between the register file
and the core logic.

Inside the block each clock has a root buffer at the east edge that drives an
M6 spine west over the tile row. The insertion delay from the pin to the
registers and its spread across tiles and top are measured by the project's
flat clock check on the final layouts of both levels, against the budget of
595 ps and 100 ps; the figures of the last run stand in the run records. The core's tree should deliver both
clocks to the pins with the same latency and with the phase relation above.


Port timing
===========

The constraints count every port budget from the mean arrival of the clock at
the block's registers, so the integrator sees the budgets below as the time
the outside may use, measured from that mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - outside budget
     - notes
   * - ray
     - 375 ps
     - both directions, ``core_clk``
   * - fill
     - 417 ps
     - both directions, ``core_clk``
   * - hit
     - 333 ps
     - both directions, ``core_clk``
   * - AXI4-Lite ``csr_*``
     - 833 ps
     - both directions, ``cfg_clk``
   * - ``core_rst_n``, core scan ports
     - 417 ps
     - not fixed by the specification, half a ``core_clk`` cycle
   * - ``cfg_rst_n``, ``scan_in[8]``, ``scan_out[8]``
     - 833 ps
     - not fixed by the specification, half a ``cfg_clk`` cycle
   * - every port in scan shift
     - 2 ns
     - half the 4 ns shift period

Inputs are timed from a ``BUFx2_ASAP7_75t_R`` driver and outputs into 3 fF.
The minimum delay is 0 on every port, so the outside must hold each input for
at least the block's hold requirement after the clock edge with no help from
the wire.


Power
=====

The static IR-drop budget of 3% per rail is split between the levels: 1.5%
for the tile and 1.5% for the top, each measured with the sign-off command at
the workload's power. The integrator's grid must feed the M9 straps so that
its own drop stays on top of these. The SRAM powers used in the figures are
7 mW per ``fakeram_256x128`` and 3 mW per ``fakeregfile_64x64``.


Test
====

``scan_en`` is held low in functional use and high in scan shift. There are
nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` run through the top's
``core_clk`` flip-flops, through every tile from west to east and back through
each tile's two-register scan return; ``scan_in[8]`` to ``scan_out[8]`` holds
the ``cfg_clk`` flip-flops alone. The scan flip-flops of ASAP7 have an
inverting output only, so a chain inverts its data when it holds an odd
number of flip-flops; the chain table that the scan shift check writes gives
each chain's length and parity. Every clock gate takes ``scan_en`` on its
test input.


Resets
======

Both resets are synchronous and active low. ``core_rst_n`` is stretched inside
to 36 cycles after it rises, which lets the reset reach every register of the
tile row and its return path. The exact outcome of each reset, and of an
access in the first cycle after it ends, is in the TIU interface, section
Resets.

Records and ray groups pair up by count alone. The L1 fill sender and the
traversal ray sender must therefore be reset with ``core_rst_n`` and must drop
any record or group that they had begun, so that the first beat and the first
ray after the reset start a new record and a new group.
