Spine resistance in the sign-off extraction
===========================================

The first quick sign-off of the routed top (slack and electrical) failed on clock slew at the
west ends of both spines and on hold at FF by 2.2 ps::

    fail slew/func/SS: 3 pins over; worst cfg_clk_branch/A 0.3756 ns (at most 0.32), core_clk_branch/A 0.3234 ns (at most 0.32)
    fail hold/func/FF: -0.002221 ns (at least 0), load_link[0][10]$_DFF_P_/QN to g_tile[0].u_tile/load_in[10]; 16 of 11443 endpoints miss

The routed DEF carries the spines with their rule (``NONDEFAULTRULE clock_spine``, M6 width
0.544 um), and the M6 segments between the taps have that width. The sign-off extraction
gives each 42.336 um segment between two taps 509.4 ohm, 12.0 ohm/um, which is M6's
minimum-width resistance (11.9 ohm/um at 0.032 um), and the whole core_clk spine 35.2 fF. The
kit's RC rules hold one width a layer, so the extraction prices every M6 wire at that width.
At the drawn width the spine would have about 0.70 ohm/um.

With that resistance the far ends of the spines see about 4.6 kohm of wire, and their slew
passes the 0.32 ns limit. The hold misses come from the same source, since tile 0's clock
arrives later than the layout's own estimate had it.

We tried modelling the spines in the flow as the extraction sees them (11.9 ohm/um and the
platform's M6 capacitance). Hold repair then padded 808 endpoints with 3,846 buffers, most of
them on the hops between tiles, which have no room in the channels, and global routing
overflowed over tile 0 (439% at (125.4, 60.4) um). That model was dropped again. The flow
models the spines at their drawn width, and the last hold misses go to the timing ECO on the
sign-off parasitics.

=============================  ===================  ====================
Figure                         spine at drawn width  spine as extracted
=============================  ===================  ====================
Hold buffers after the tree    2,107                3,846
Global routing                 no overflow           overflow, 439% peak
=============================  ===================  ====================

Open: the slew at the spines' west ends stays over the limit in sign-off while its extraction
prices the spines at minimum width. After the timing ECO the worst pins at FF are
``cfg_clk_branch/A`` (0.363 ns), ``core_clk_branch/A`` (0.335 ns), ``g_tile[0].u_tile/core_clk``
(0.331 ns) and ``g_tile[1].u_tile/core_clk`` (0.319 ns, against the tile's 0.319 ns). A stronger
root cannot help, because the slew comes from the wire's own resistance. Not checked: the
spread of the tiles' clock arrivals in flat timing with these parasitics.
