Tile routing
============

The tile was routed on M2 to M6, clock nets on M4 to M6, with the corridor's M6 blockage kept.
Global routing ran with capacity cuts of 0.5 on M2, 0.3 on M3 and 0.25 on M4 to M6, then setup
and hold were repaired on the global routes and the router finished in detail. ASAP7 has no
antenna rules, so antenna repair found nothing.

Congestion
----------

We compared the chosen cuts with a flat 0.25 on every layer, from the same clock tree database.
Both ended without overflow, and the layers stay well below capacity:

=====  ==============  ==============
Layer  Usage, 0.25     Usage, chosen
=====  ==============  ==============
M2     19.0%           27.9%
M3     36.2%           39.6%
M4     32.0%           32.3%
M5     35.3%           35.5%
M6     27.6%           27.9%
=====  ==============  ==============

Both were run from the clock tree database in a session of their own, without timing. In the
flow itself, where the route is timing driven, the chosen cuts give 30.1%, 40.2%, 30.4%, 34.8%
and 28.5% on M2 to M6, also without overflow. The tightest area is the same in all of them, at
the west pins (2.3 to 4.6 um, 30.8 to 33.1 um), at 92 to 93% of what detailed routing can fill.
The detailed router's first pass is dominated by M2 spacing at cell pins (1,352 of 1,543
markers), not by track shortage, and M2 carries a rail on every row. We keep M2 at 0.5 for that reason and M3 at 0.3 because it takes the vertical pin
access and has the highest demand. The flat setting routed to the same end (1,548 first-pass
markers, zero at the end, setup +24.1 ps against +24.2 ps), so the choice is not critical at
this utilization.

Figures
-------

===============================  ================  ============
Figure                           Global route      Routed
===============================  ================  ============
Overflow (tracks)                0                 
Router violations                                  0 (5 passes)
Setup WNS, SS (ps)               +14.1 (estimate)  +24.2
Hold WNS, FF (ps)                +11.2             +10.9
TNS (ps)                         0                 0
Cell area (um2)                  3,342             3,342
===============================  ================  ============

Hold repair on the global routes added 312 buffers at 67 endpoints that the new wires pushed
under the 10 ps margin. Routed slack comes from the router's own extraction.
