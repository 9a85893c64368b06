Top clock spines and trees
==========================

Both clocks enter at the northeast corner. A BUFx16f root buffer for each sits in the east
strip and drives a spine that runs west over the tile row on M6, 0.544 um wide, in the tiles'
north corridor (core_clk at y 136.976 um, cfg_clk at y 135.696 um). M6 takes only the widths
of its width table (0.032, 0.16, 0.288, 0.416 and 0.544 um), so 0.544 um is the first width of
at least 0.5 um. The core_clk spine drops onto each tile's M5 clock pin through one via and
has no buffer per tile. A BUFx12f branch buffer at the west end of each spine drives the top's
own tree, which the tree builder builds on those two nets alone. The SRAM clock pins were
taken off before the tree and hung on it afterwards, each SRAM with a leaf buffer of its own
on the parent net of the nearest register leaf.

Spine estimate
--------------

Placement estimates price a clock net as a thin M5 wire, about 51 ohm/um, which put the far
end of the 340 um spine 370 ps behind its root (411 ps at tile 0 against 101 ps at tile 7).
Repair then took the tiles' hops for hold misses, and 960 endpoints got 2,420 hold buffers.
Each estimate is now followed by a distributed RC model of the spines, read as SPEF, with the
platform's M6 resistance scaled to the spine's width (0.70 ohm/um) and the platform's M6
capacitance per length. With it the spine reads 62.6 ps at the root output, 69.9 ps at
tile 7 and 78.5 ps at tile 0, so the taps lie within 8.6 ps. The extraction after routing
replaces the model; the model's capacitance is an estimate until then.

Balance
-------

The tile's views give its tree as 195 to 253 ps at SS (clock tree path arcs), 218 ps in the
middle of the tables. The top's registers are balanced to it from the branch input, next to
tile 0's pin, so the spine drops out of the comparison. Trunk buffers between the branch and
the tree's root add delay where the top is early.

=========  =============  ================  ==================
Clock      trunk buffers  top registers     tiles
=========  =============  ================  ==================
core_clk   0              213.7 ps          205.8 ps
cfg_clk    3              209.4 ps          214.6 ps
=========  =============  ================  ==================

Times count from the branch input at SS on placement estimates, the tiles' from tile 0's pin
plus the view's tree.

SRAM clocks
-----------

On the nearest register leaf the SRAMs' clock pins (25 fF each, two on each register file)
came 70 ps after the registers around them (363.5 ps at ``u_ray_sram1.u_macro/rclk``), and
hold repair took 2,558 buffers for 821 endpoints. With a BUFx12f leaf buffer for each SRAM it
took 2,107 buffers for 670 endpoints. Most of the rest pad the SRAM inputs, whose views ask
for 50 ps of hold at every corner.

Figures after the tree and repair at both corners (placement estimates, spine model), first
and second top RTL:

==========================  ==========  ==========
Figure                      first       second
==========================  ==========  ==========
Setup WNS, SS               +23.7 ps    +5.5 ps
Hold WNS, SS                +33.6 ps    +33.2 ps
Hold WNS, FF                +10.7 ps    +10.2 ps
TNS                         0           0
Hold buffers                2,107       2,214
Trunk buffers, cfg_clk      3           3
Top region utilization      67.1%       66.8%
==========================  ==========  ==========

On the routed second layout, hold buffers are 194 um2 of the top's 3,425 um2 of cells
(5.7%), and no SLVT cell is used.

Flat clock check
----------------

The project's flat clock report on the final layouts (top after the timing ECO, both levels
extracted with the kit's rules) passes at SS::

    core_clk memories       9 sinks  min   319.5  mean   327.4  max   335.4 ps
    core_clk tile0       3426 sinks  min   333.1  mean   339.6  max   346.1 ps
    core_clk tile7       3426 sinks  min   318.0  mean   324.6  max   331.1 ps
    core_clk top         4080 sinks  min   310.2  mean   315.6  max   323.4 ps
    FIGURE clock_core_clk_insertion_ss_ps 346.1
    FIGURE clock_core_clk_skew_ss_ps 36.0
    cfg_clk  top           65 sinks  min   427.0  mean   427.6  max   428.0 ps

The tiles lie within 15 ps of each other although that extraction prices the spine at
minimum width. The cfg_clk registers come 112 ps after the core_clk registers of the top,
because the extraction adds more to the cfg_clk spine's far end than the flow's model did,
and its three trunk buffers were chosen on that model. Balancing cfg_clk to the top's
core_clk registers instead would remove that offset; it has not been run.
