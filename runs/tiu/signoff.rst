Whole sign-off of the top
=========================

The last whole run of ``signoff/tiu.toml`` judges the layout that the committed scripts build
at 839bd29 (clusters of 66 vertices, the one-hot window select, M8 and M9 at 10.8 um), with
the testbench of 03b260b, right after the tile's own whole run on the same tile GDS. It gives
SIGNOFF PASS with 29 checks passed, and it wrote the top's rows of ``runs/signoff.csv``.

One ``make signoff`` from a clean clone of 4042995, which holds those rows, then rebuilt both
levels from an empty build folder and ran both whole sign-offs and the project's own checks
in 47 min 54 s: SIGNOFF PASS for the tile (27 checks) and the top (30 checks, the record
check among them, with every figure as recorded), and every own check passed. Its verdict
lines are in ``signoff_excerpt.txt`` and ``../tiu_tile/signoff_excerpt.txt``.

=====================  ==================  ==================
Figure                 5020ad4             839bd29
=====================  ==================  ==================
setup, SS              +17.7 ps            +23.0 ps
hold, FF               +4.4 ps             +3.7 ps
IR drop, VDD / VSS     2.43% / 1.57%       1.04% / 0.88%
verdict                open: ir, levels,   PASS
                       record
=====================  ==================  ==================

The line coverage misses only the decoder's ``default`` state, which no input can reach, and
the coverage check passes. The mutants that survive are 27 (the strip builder's lead-vertex
write enable stuck at 1, which only changes the lead pair of a segment with no triangle, and
that pair is never loaded), 93 (the reset of tile 3's pass-start input register, which the
36-cycle reset refills from its west neighbour) and 95 (the strip builder's code-word limit
never loaded, which only lets the walk fetch words past the last code, and the walk still ends
at the code count). No test at the ports can tell any of them from the design.

The hold figure is a hop from tile 1 to tile 0 at FF, timed on the tile's views. Flat timing
of both netlists (``make check-flat-timing``) puts the thinnest hop on the scan return from
tile 1 to tile 0 at +3.9 ps, and the hit return there at +18.4 ps. The odd hops of the return
are the thin ones (3.9, 5.4, 8.9 and 14.6 ps against 27.5 to 40.8 ps for the even ones),
because the spine's odd and even straps reach the tiles at different times.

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

The earlier run's IR drop at the register files, its cause and the fix are in ``ir.rst``.

Not checked
-----------

The drop with feed points sparser than the M9 straps, and the V5 spacing in the DRC windows
that the deck did not draw.
