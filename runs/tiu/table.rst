Top runs
========

Each row is one run of the top at SS. Placement rows time ideal clocks on placement estimates
with the placed tile's view. Later rows time propagated clocks with the tile's views at SS and
FF, and the sign-off rows time the sign-off extraction. Hold is the worse of SS and FF (ideal
clocks at placement). Overflow is that of global routing, DRC the router's markers left, and
area the top's own cells without fillers and taps, with the top region's utilization.

First top RTL (3,701 flops):

=======================================  ========  =========  ========  ========  =====  ===================
Stage                                    WNS (ps)  TNS (ps)   hold      overflow  DRC    area
=======================================  ========  =========  ========  ========  =====  ===================
placed, no scan                          +12.5     0          +4.2      n/a       n/a    2,570 um2 (55.4%)
placed, scan stitched on untimed place   -128.5    -1,029.7   +14.2     n/a       n/a    2,902 um2 (62.5%)
placed, scan on timed place              -85.6     -168.0     +18.8     n/a       n/a    2,881 um2 (62.1%)
placed, scan flops sized, setup repair   +46.2     0          +15.8     n/a       n/a    2,907 um2 (62.6%)
tree, spines at drawn width              +23.7     0          +10.7     n/a       n/a    3,117 um2 (67.1%)
routed                                   +16.6     0          +10.2     0         24     3,127 um2 (67.3%)
sign-off extraction of that layout       +17.6     0          -2.2      n/a       n/a    3,120 um2
tree and route, spines as extracted      n/a       n/a        n/a       439% pk   n/a    not routed
=======================================  ========  =========  ========  ========  =====  ===================

Second top RTL (4,145 flops):

=======================================  ========  =========  ========  ========  =====  ===================
Stage                                    WNS (ps)  TNS (ps)   hold      overflow  DRC    area
=======================================  ========  =========  ========  ========  =====  ===================
placed                                   +10.1     0          +18.9     n/a       n/a    3,189 um2 (62.3%)
routed, detailed route held to 300 s     +5.3      0          +11.2     0         12     n/a
sign-off extraction of that layout       -0.7      -0.7       -1.5      n/a       n/a    n/a
timing ECO on sign-off parasitics        +11.7     0          +3.1      n/a       9      n/a
sign-off extraction after the ECO        +11.5     0          +3.0      n/a       n/a    n/a
placed on the tile's pocketed abstract   +18.0     0          +18.7     n/a       n/a    3,182 um2 (62.1%)
tree, shared straps with drawn ends      +7.4      0          +10.4     n/a       n/a    3,423 um2 (66.8%)
routed, no wall-time cap                 +5.4      0          +11.4     0         0      3,438 um2 (67.1%)
sign-off extraction of that layout       +17.4     0          +4.4      n/a       0      n/a
placed, tile edges kept out, SRAM grid   +26.5     0          +18.8     n/a       n/a    3,201 um2 (62.5%)
tree                                     +9.3      0          +10.6     n/a       n/a    3,441 um2 (67.2%)
routed                                   +4.7      0          +12.3     0         0      3,472 um2 (67.8%)
sign-off extraction of that layout       +17.7     0          +4.4      n/a       0      n/a
=======================================  ========  =========  ========  ========  =====  ===================

Third top RTL (66-vertex clusters and the one-hot window select, 18,490 cells), with the M8
and M9 straps at half the pitch:

=======================================  ========  =========  ========  ========  =====  ===================
Stage                                    WNS (ps)  TNS (ps)   hold      overflow  DRC    area
=======================================  ========  =========  ========  ========  =====  ===================
routed, before the one-hot select        -15.7     n/a        +12.2     0         0      n/a
sign-off extraction of that layout       +38.9     0          +3.7      n/a       n/a    n/a
placed                                   +44.9     0          +18.7     n/a       n/a    3,310 um2 (63.2%)
tree                                     +14.3     0          +10.2     n/a       n/a    3,560 um2 (67.9%)
routed                                   +6.3      0          +10.6     0         0      3,570 um2 (68.1%)
sign-off extraction of that layout       +23.0     0          +3.7      n/a       n/a    n/a
=======================================  ========  =========  ========  ========  =====  ===================

From "placed on the tile's pocketed abstract" on, the layout is built again from its floorplan
on the tile's new abstract, with the clock straps that share the load out (see the record on
the spines in the extraction), and needs no timing ECO. The last four rows add the keep-outs
at the tile edges (see the routing record) and the denser grid over the SRAMs (see the
sign-off record).

The third RTL's first two rows are the layout of 2bf5d0e and the others that of 839bd29, each
built from a clean build folder, and their sign-off rows come from the slack and electrical
checks alone (``--only slack,electrical``). The flow's estimate at routing was 55 ps below the
extraction on the first of them, where a high-fanout select ran through five buffer levels.

Ten tiles (RTL of b009682, 19,265 synthesized cells), from a clean build folder:

=======================================  ========  =========  ========  ========  =====  ===================
Stage                                    WNS (ps)  TNS (ps)   hold      overflow  DRC    area
=======================================  ========  =========  ========  ========  =====  ===================
tree, SRAM leaves on the nearest leaf    +11.0     0          +11.3     n/a       n/a    3,656 um2 (67.7%)
routed                                   +5.2      0          +10.0     0         0      3,670 um2 (68.0%)
sign-off extraction of that layout       +12.5     0          +6.5      n/a       n/a    n/a
tree, SRAM leaves one level up           +7.7      0          +10.7     n/a       n/a    3,620 um2 (67.0%)
routed                                   +5.8      0          +10.5     0         0      3,634 um2 (67.3%)
sign-off extraction of that layout       n/a       n/a        n/a       n/a       n/a    n/a
placed, tile links kept from repair      +39.7     0          -2.7      n/a       n/a    3,421 um2 (63.3%)
tree                                     +27.9     0          +12.3     n/a       n/a    3,613 um2 (66.9%)
routed                                   +23.4     0          +12.1     0         0      3,625 um2 (67.1%)
sign-off extraction of that layout       +33.3     0          +3.9      n/a       0      3,626 um2
=======================================  ========  =========  ========  ========  =====  ===================

The second layout's quick sign-off stopped at the slew limit on a repair buffer in a scan hop
(see the ten-tile record), so its slack was not read. The last row is the whole sign-off run of
3494ac5's layout, which failed only LVS on the middle channel's unfilled rows. Global routing
left up to 34 tracks over the adjusted capacity on about 30 gcell edges, all within the free
tracks, and detailed routing ended with no marker.

