Top clock spines and trees
==========================

Both clocks enter at the northeast corner. A BUFx16f root buffer for each sits in the east
strip and drives its spine west over the tile row on M6, in the tiles' north corridor. M6
takes only the widths of its width table (0.032, 0.16, 0.288, 0.416 and 0.544 um), so every
strap is 0.544 um wide. The core_clk spine is three straps from its root: one taps tiles 0,
2, 4 and 6 (y 137.488 um), one taps tiles 1, 3, 5 and 7 (y 136.656 um) and one runs to the
branch buffer alone (y 135.824 um). The cfg_clk spine is one strap (y 134.992 um). Each tap
is one via onto the tile's M5 clock pin, with no buffer per tile, and each root and branch
buffer reaches its straps by a drawn way into its pin. Why the straps share the load and do
not run in parallel is in the record on the spines in the extraction. A BUFx12f branch buffer
at the west end of each spine drives the top's own tree, which the tree builder builds on
those two nets alone. The SRAM clock pins were taken off before the tree and hung on it
afterwards, each SRAM with a leaf buffer of its own on the parent net of the nearest register
leaf.

Spine estimate
--------------

Placement estimates price a clock net as a thin M5 wire, about 51 ohm/um, which put the far
end of the 340 um spine 370 ps behind its root (411 ps at tile 0 against 101 ps at tile 7).
Repair then took the tiles' hops for hold misses, and 960 endpoints got 2,420 hold buffers.
Each estimate is now followed by a distributed RC model of the straps, read as SPEF, with the
platform's M6 resistance scaled to the strap width (0.70 ohm/um) and the platform's M6
capacitance per length. On the first single spine it read 62.6 ps at the root output, 69.9 ps
at tile 7 and 78.5 ps at tile 0. The extraction after routing replaces the model, and prices
the straps at M6's minimum width.

Balance
-------

The tile's views give its tree as 195 to 253 ps at SS (clock tree path arcs), 218 ps in the
middle of the tables. The top's registers of each clock are balanced to the tiles, both
counted from that clock's branch input: the tiles as tile 0's clock pin plus the view's tree,
the top as the mean arrival at its registers. Trunk buffers between the branch and the tree's
root add delay where the top is early.

=========  =============  ==============================  ==============================
Clock      trunk buffers  top registers (second, third)   tiles (second, third)
=========  =============  ==============================  ==============================
core_clk   0, 0           213.7 ps, 213.2 ps              205.8 ps, 205.7 ps
cfg_clk    3, 5           209.4 ps, 261.1 ps              214.6 ps, 253.9 ps
=========  =============  ==============================  ==============================

Times count from the branch input at SS on placement estimates, the tiles' from tile 0's pin
plus the view's tree. The cfg_clk strap now reaches its branch buffer sooner than the
core_clk straps reach tile 0, so cfg_clk takes two more trunk buffers to meet the tiles.

SRAM clocks
-----------

On the nearest register leaf the SRAMs' clock pins (25 fF each, two on each register file)
came 70 ps after the registers around them (363.5 ps at ``u_ray_sram1.u_macro/rclk``), and
hold repair took 2,558 buffers for 821 endpoints. With a BUFx12f leaf buffer for each SRAM it
took 2,107 buffers for 670 endpoints. Most of the rest pad the SRAM inputs, whose views ask
for 50 ps of hold at every corner.

Figures after the tree and repair at both corners (placement estimates, spine model), first
and second top RTL, and the third layout of the second RTL on the shared straps:

==========================  ==========  ==========  ==========
Figure                      first       second      third
==========================  ==========  ==========  ==========
Setup WNS, SS               +23.7 ps    +5.5 ps     +7.4 ps
Hold WNS, SS                +33.6 ps    +33.2 ps    +33.1 ps
Hold WNS, FF                +10.7 ps    +10.2 ps    +10.4 ps
TNS                         0           0           0
Hold buffers                2,107       2,214       2,444
Trunk buffers, cfg_clk      3           3           5
Top region utilization      67.1%       66.8%       66.8%
==========================  ==========  ==========  ==========

On the routed second layout, hold buffers are 194 um2 of the top's 3,425 um2 of cells
(5.7%), and no SLVT cell is used.

Flat clock check
----------------

The project's flat clock report on the final layouts (fourth top layout, both levels timed
with the parasitics of their whole sign-off runs) passes at SS::

    core_clk memories       9 sinks  min   352.4  mean   354.8  max   358.9 ps
    core_clk tile0       3426 sinks  min   349.2  mean   355.8  max   362.3 ps
    core_clk tile1       3426 sinks  min   325.7  mean   332.2  max   338.8 ps
    core_clk tile7       3426 sinks  min   289.6  mean   296.1  max   302.7 ps
    core_clk top         4080 sinks  min   330.1  mean   337.4  max   358.7 ps
    cfg_clk  top           65 sinks  min   364.6  mean   365.0  max   365.6 ps
    FIGURE clock_core_clk_insertion_ss_ps 362.3
    FIGURE clock_core_clk_skew_ss_ps 72.7

The tiles spread over 60 ps and alternate between the even and odd straps (see the record on
the spines in the extraction). The cfg_clk registers come 28 ps after the top's core_clk
registers. The cfg_clk offset of the second layout (112 ps late) came from its spine having
been routed again at minimum width.
