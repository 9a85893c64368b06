Ten tiles: floorplan, spines and the first routed layouts
==========================================================

The size review set the row at ten tiles, so the tile, the top region, the die and the clock
spines were laid out again. These runs start from the RTL of b009682 and a clean build folder.
The eight-tile records stay as they were.

Floorplan
---------

The tile grows to 544 rows (146.880 um) and narrows to 35.856 um, at 57.7% of its core. The
eight-tile tile shape would have made the die 3.9 times wider than tall. With 10 um pin
channels the bank row (104.2 um) would have set the top region's width and started it at about
51%, so the channels are now 8 um and the area rule sets the width (103.68 um, 51.8% by the
target check). The channel between tiles 4 and 5 is 7.776 um wide and keeps 3.456 um of rows
for the middle clock buffers. The east strip is 9.072 um, which keeps the die within 3.5 times
as wide as tall.

============================  ==================  ==================
Figure                        eight tiles         ten tiles
============================  ==================  ==================
tile                          38.016 x 138.240    35.856 x 146.880
tile start utilization        57.9%               57.7%
top region start              51.9%               51.8%
die                           452.736 x 138.240   513.648 x 146.880
die area                      62,586 um2          75,445 um2
width over height             3.28                3.50 (3.497)
facing pin pairs, offset      2,646, 0.000 um     3,411, 0.000 um
============================  ==================  ==================

The middle channel's rows needed both supply nets. The tiles' grid halo of 2.16 um would leave
a 3.4 um band, which one net's M7 straps can miss, so the two tiles beside it take a halo of
0.54 um on that side. The top's M6 straps were moved to pair at the tile's own heights (1.053
and 1.437 um, then every 5.4 um), which the tile's M6 pins already keep clear of.

Spines
------

A strap fed from the east end alone puts tile 0 about 400 um from its root. The sign-off
extraction prices that M6 at 11.9 ohm/um whatever its drawn width, so the wire alone would add
about 70 ps and the slew into tile 0's tree about 0.29 ns, for a skew over 100 ps. Each root
now drives a bare trunk to a middle buffer in the middle channel, and the core_clk middle
buffer drives one strap that taps every tile both ways and ends at the branch buffer.

The spine trial (``make top-spine-trial``) extracts the drawn spines of the clock stage's
database with the kit's rules, before routing::

    tile 0 clock pin  161.1 ps, slew 159.8 ps
    tile 4 clock pin  127.9 ps, slew  88.2 ps
    tile 5 clock pin  125.7 ps, slew  84.0 ps
    tile 9 clock pin  151.4 ps, slew 137.6 ps
    tile pins spread 35.4 ps, largest step between neighbours 12.8 ps

The arrivals rise from the middle towards both ends, in order along each half, against the
eight-tile zigzag of up to 22.6 ps between neighbours. The router's extraction refuses a layout
with open nets, so the trial runs in OpenROAD on the stage's DEF.

Repair on the tile links
------------------------

The quick sign-off of the second routed layout failed the slew limit at one scan hop::

    fail slew/func/SS: 2 pins over; worst rebuffer654/A 0.3528 ns (at most 0.32), g_tile[0].u_tile/scan_out[7] 0.3383 ns (at most 0.32)

Hold repair at the clock stage, with ``scan_en`` free, had put a buffer on the net from tile 0's
``scan_out[7]`` to tile 1's ``scan_in[7]``. The channel's blockage sent it far off, and the
3,410 facing pairs of the target check (3,411 expected) showed the same net. Every net that
joins tile pins alone (3,455 nets) is now kept from repair in the floorplan, and the hops
stay register to register.

SRAM clocks
-----------

The SRAM leaf buffers hung on the parent net of the nearest register leaf clocked the SRAMs
about 13 ps after the top's registers, and their inputs need 50 ps of hold. Feeding each leaf
buffer higher in the tree was tried at the clock stage of the same placement:

=====================  ================  ================  ===========
Levels above the leaf  hold buffers      endpoints         setup, SS
=====================  ================  ================  ===========
0                      2,313             801               +11.0 ps
1                      1,893             514               +7.7 ps
2                      1,761             501               +8.2 ps
=====================  ================  ================  ===========

Two levels save little more and put the SRAMs about 55 ps ahead of the registers, which the
skew budget would then carry, so the flow takes one level. On the routed layout the top keeps
1,817 hold buffers, 4.17% of its cell area (5.9% on the eight-tile layout), and the SRAM clock
pins come 26 ps ahead of the top's registers at SS in the flat check.

Figures
-------

Routed layout of 3494ac5, timed by the quick sign-off (``--only slack,electrical,clocks``) and
by the project's flat checks on the sign-off parasitics of both levels:

==========================================  ==============  ==============
Figure                                      eight tiles     ten tiles
==========================================  ==============  ==============
top setup, SS                               +23.0 ps        +33.3 ps
top hold, FF                                +3.7 ps         +3.9 ps
tile setup, SS / hold, FF                   +33.1 / +9.9    +29.2 / +9.5
flat hop hold, FF                           +11.9 ps        +22.1 ps
flat hit and scan return hold, FF           +3.9 ps         +21.3 ps
flat top to tile 0 hold, FF                 +9.5 ps         +17.2 ps
flat scan hop hold, FF (shift mode)         not recorded    +14.3 ps
core_clk insertion delay, SS                362.3 ps        398.0 ps
core_clk skew, tiles and top, SS            72.7 ps         59.5 ps
tiles' mean arrival, SS                     296.1-355.8 ps  347.2-390.1 ps
top hold buffers, share of cell area        5.9%            4.17%
==========================================  ==============  ==============

The top's thinnest hold is now inside the top, from ``fill_last`` to
``u_record_fill.record_accepted`` at FF (+3.9 ps), a port path whose budget follows the
tree. The hops that the eight-tile spine left thinnest keep over 21 ps.
