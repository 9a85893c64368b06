Clock spines in the sign-off extraction
=======================================

The quick sign-off of the second routed layout failed clock slew at the west ends of both
spines, 0.32 ns being the limit of the buffers and about 0.319 ns that of the tile's clock pin::

    fail slew/func/SS: 3 pins over; worst cfg_clk_branch/A 0.3648 ns (at most 0.32), core_clk_branch/A 0.3236 ns (at most 0.32)
    fail slew/func/FF: 4 pins over; worst cfg_clk_branch/A 0.3628 ns (at most 0.32), core_clk_branch/A 0.3348 ns (at most 0.32)

Causes
------

The two spines failed for different reasons.

The core_clk spine was routed as drawn, but the extraction prices every M6 wire at M6's
minimum width whatever its drawn width, because the kit's RC rules hold one width a layer
(11.9 ohm/um at 0.032 um). Each 42.3 um tile pitch of the 0.544 um spine reads 509.4 ohm,
and tile 0 lies 4.0 kohm from the root.

The cfg_clk spine was not in the routed layout at all. The router keeps only wire that lies
between pins: the core_clk spine survived because its tile taps tie it down (its ends beyond
the outer taps were trimmed), but the cfg_clk spine touched no pin, since the router was left
to reach its root and branch buffers. It was taken up whole and routed again at minimum width
through 316 pieces of M2 to M7 below the corridor (y 132.5 to 134.0 um), which the extraction
gave 6,973 ohm and 40.7 fF. The record of the earlier runs blamed this spine's slew on the
extraction as well, and so did the cfg_clk clock offset in the flat clock check.

Fixes
-----

Each root and branch buffer now gets a drawn way into its M1 pin at the clock stage: vias
VIA12 to VIA34 on the pin, an M4 jog, an M5 riser, and a VIA56 onto each strap that it feeds.
The router then finds the spine nets complete and keeps them as drawn, and its report shows
the straps unchanged.

We first built each spine as two parallel straps, joined at both ends by the risers and at
every tile tap. The router kept them (it reported two nets with rings) and routing was clean,
but the extraction keeps only one path of each ring. Its core_clk network ran from the root
along the upper strap to the west end and back east along the lower one, with every tile
hanging on the lower strap, so tile 7, next to the root, sat 8.7 kohm away::

    fail slew/func/FF: 10 pins over; worst g_tile[7].u_tile/core_clk 0.8307 ns (at most 0.319), g_tile[6].u_tile/core_clk 0.8242 ns (at most 0.319)
    fail hold/func/FF: -0.046577 ns (at least 0), u_csr.clear_request[0]$_SDFF_PP0_/QN to u_csr.clear_seen[0]$_SDFF_PP0_/D; 1019 of 12331 endpoints miss

Since sign-off cannot see a ring, the spines are now trees that share the load out. The
core_clk spine is three straps from the root riser: one taps tiles 0, 2, 4 and 6, one taps
tiles 1, 3, 5 and 7, and one runs to the branch buffer alone. cfg_clk keeps one strap to its
branch buffer. The four straps are 0.544 um wide, at 0.752, 1.584, 2.416 and 3.248 um below
the die edge, with 0.288 um between them. The resistance to the far taps stays what the
extraction makes of a minimum-width wire, but each strap now charges only its own taps, and
the cfg_clk strap is a straight wire again.

=====================================  ==========  ==========
Figure (sign-off extraction)           before      after
=====================================  ==========  ==========
core_clk, root to tile 0, SS           77.9 ps     51.8 ps
core_clk, root to branch buffer, SS    78.4 ps     74.6 ps
cfg_clk, root to branch buffer, SS     141.4 ps    75.1 ps
cfg_clk spine resistance               6,973 ohm   4,377 ohm
Slew, g_tile[0].u_tile/core_clk, FF    0.331 ns    0.205 ns
Slew, core_clk_branch/A, SS            0.324 ns    0.228 ns
Slew, core_clk_branch/A, FF            0.335 ns    0.215 ns
Slew, cfg_clk_branch/A, SS             0.365 ns    0.200 ns
Slew, cfg_clk_branch/A, FF             0.363 ns    0.198 ns
=====================================  ==========  ==========

The delays are Elmore delays of the extracted wire alone, without the pins, and the path to
tile 0 is about 4.0 kohm in both layouts. After the fix the slews at SS from tile 7 to tile 0
are 0.097, 0.129, 0.132, 0.173, 0.155, 0.202, 0.165 and 0.214 ns, so the odd and even straps
alternate along the row.

Hold and balance
----------------

In the sign-off extraction the clock reaches the tiles in a zigzag, because the odd-tile strap
is shorter and lighter than the even-tile one, and neighbouring tiles differ by up to 22.6 ps.
The flat checks on the final layouts, timed with the parasitics of the whole sign-off runs of
both levels, still pass at both corners, but with less hold margin on the hops than before.

==============================  ===============  ==============
Flat figure                     second layout    this layout
==============================  ===============  ==============
Tiles' mean arrival, SS         324.6-339.6 ps   296.1-355.8 ps
Top core_clk registers, SS      315.6 ps         337.4 ps
Top cfg_clk registers, SS       427.6 ps         365.0 ps
core_clk insertion, SS          346.1 ps         362.3 ps
core_clk skew, SS               36.0 ps          72.7 ps
Hop hold, FF                    not recorded     12.7 ps
Return hold, FF                 not recorded     4.6 ps
Top to row hold, FF             not recorded     12.4 ps
==============================  ===============  ==============

The skew stays inside the 100 ps budget, and setup and hold pass in sign-off without a timing
ECO (setup +17.7 ps, hold +4.4 ps). The flow still models the straps at their drawn width, so
its trunk buffers balance the top's registers to the tiles as the layout will be, not as the
extraction reads it. Open: the return hops keep only 4.6 ps of hold at FF in the flat check,
and hanging the odd tiles on a strap as long as the even one should even out the zigzag; that
has not been tried.
