Whole sign-off of the top
=========================

The whole run of ``signoff/tiu.toml`` judges the fourth layout (the tile's pocketed abstract,
shared clock straps, keep-outs at the tile edges and the denser grid over the SRAMs). Its
verdict lines are in ``signoff_excerpt.txt``. Timing, electrical, routing, DRC apart from the
stock rules, LVS, equivalence with the synthesised netlist and the RTL, structure, crossings,
constraints, power, bench, coverage and mutants pass. What stays open is listed under
Remaining.

Fixed on the way
----------------

The first whole runs stopped at four faults of the layout and the configuration, each now
mended.

The netlist gave each SRAM's clock buffer and its net the same name
(``u_hit_sram.u_macro_clock``), which a netlist reader refuses, so the rtl, structure,
crossings and equiv checks could not run::

    ERROR: Cannot add cell `\u_hit_sram.u_macro_clock' because a signal with the same name was already created

The buffers are now ``*_clock_buffer``.

The GDS merge read the DEF with the technology LEF alone, so it knew no cell's size: every
flipped cell landed one row height off and every mirrored bank one width off, and LVS found
126,788 cells out of place. The merge now reads the cells', the SRAMs' and the tile's LEF, as
the tile's stream does, and LVS passes.

DRC found V5 cuts of the top 24 nm from the tile's own at tile pins, which the floorplan now
prevents with keep-outs over the tile edges (see the routing record).

The configuration now lists the AXI4-Lite responses that are always OKAY and the inputs that
the register map ignores (protection, byte strobes and write data above bit 1), and holds the
tiles' scan inputs at 0 for the comparison, since the stitched chains feed tile 0 from the
last top flop of each chain and the tile reads them only in scan shift.

IR drop
-------

The supply is taken at the default sources, the block's VDD and VSS pins, which are the M9
straps (1.6 um every 21.6 um over the whole block). The integration notes require the
integrator's grid to feed each of them, so that is what the block will be given. The drop
that fails lies inside the block, next to the register-file SRAMs, so the choice of sources
does not move it.

The worst drop sits over the five 64x64 register files, which the limits take at 3 mW each.
Their supply pins are thin M4 bars (0.096 um), which reach the grid only where an M5 strap
crosses them, through one row of V4 cuts. With the core's M5 pitch (0.12 um every 2.16 um)
the drop was 27.1 mV on VDD at ``u_ray_sram1.u_macro``. The grid over the SRAMs now has M5
straps of 0.216 um every 1.08 um and M6 straps every 2.7 um. M5 straps of 0.408 um with M6
every 1.35 um crowded the routes past the record banks so much that setup fell to -124.5 ps,
and was taken back.

========================  ======================  ======================
Rail (limit 1.5%)         core grid over SRAMs    denser grid over SRAMs
========================  ======================  ======================
VDD                       3.88% (27.1 mV)         2.43% (17.0 mV)
VSS                       2.30% (16.1 mV)         1.57% (11.0 mV)
========================  ======================  ======================

Both worst points are register files (``u_ray_sram1`` for VDD and ``u_ray_sram0`` for VSS),
and the average drop over the block is 2 mV.

Remaining
---------

Each item below stands in ``signoff/pending`` with its figure.

- ir: the drop at the register files, above.
- gatesim: an assertion of the tile's RTL (``running_hit_aligned``) fires at the first clock
  edge from a random start state, in every test and seed, before the reset has travelled down
  the row. The top simulates the tiles as RTL, so the tile's own run, which simulates its
  netlist, does not see it.
- levels: the tile's whole run is still open.
- record: ``runs/signoff.csv`` has no figures of the top yet.

Not checked here: the drop with feed points sparser than the M9 straps, and the V5 spacing
in the DRC windows that the deck did not draw (it ran on 129 of the die's 644 windows).
