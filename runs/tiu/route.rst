Top routing
===========

The routed top keeps the clock straps exactly as drawn at the clock stage, root and branch
risers included (see the record on the clock spines in the extraction), and the router routes
every other net. On the tile's current abstract, whose pins each sit in a pocket 0.1 um clear
of obstructions, detailed routing has no marker left from its fifth iteration on and takes 7.7
s of wall time on 6 threads, and the wall-time cap of the earlier runs is gone. Global routing
reports no overflow (5 gcell edges over their adjusted capacity, all with free tracks).

=====================================  ===========  ===========  ===========
Figure                                 first        second       third
=====================================  ===========  ===========  ===========
Router markers after detailed route    24           12           0
Markers in sign-off's routing check    n/a          63           0
Detailed route, wall time              under 1 min  300 s (cap)  7.7 s
Setup WNS, SS (flow's timing)          +16.6 ps     +14.0 ps     +5.4 ps
Hold WNS, FF (flow's timing)           +10.2 ps     +10.1 ps     +11.4 ps
=====================================  ===========  ===========  ===========

Markers on the earlier abstracts
--------------------------------

Every marker of the first two layouts sat at west-edge pins of the tiles, in each copy of the
tile::

    violation type: Metal Spacing   srcs: net:_07787_ inst:g_tile\[0\].u_tile   (104.5440, 88.0960) - (104.6140, 88.1280) on Layer M6
    violation type: Short           srcs: net:_07818_ inst:g_tile\[0\].u_tile   (104.5440, 99.2640) - (104.6450, 99.2880) on Layer M4

The tile's abstract put obstructions right beside these pins (on M4 from x 0.084 to 1.33 um,
on M6 from x 0.083 to 0.755 um), and a pin 0.084 um long left the top's wire no legal end.
On the second layout the router kept making new starts and was held to 300 s, and sign-off's
routing check found 62 end-of-line keep-outs on M4 and one short on M6, every one between a
top wire and a tile instance (for example ``_04182_ and inst:g_tile[1].u_tile at 150.428
1.200 um``). The cure was in the tile's abstract, which now opens a pocket round every pin.
The third layout was built again from its floorplan on that abstract.

Vias inside the tiles' edges
----------------------------

The first whole sign-off of the third layout found two V5 cuts 24 nm from the tile's own, where
33 nm is the least spacing::

    fail rule/V5.S.1-2-3: 2 of 'Min. spacing between V5 : 33nm' at (108.04, 133.26) in tiu, (442.31, 117.84) in tiu

Both were top wires on M5 that ran inside a tile's outline along its edge (x 108.000 to
108.024 um at tile 0's west edge, 442.320 to 442.344 um at tile 7's east edge) and dropped a
via onto an M6 pin, next to the via by which the tile itself reaches that pin. The abstract
leaves its pins' pockets and parts of its edge margin open and holds no cut shapes, so the router
could not see the tile's via. The layout held 8 such VIA56, 55 VIA34 and 66 VIA23 within
0.15 um of a tile edge. The floorplan now puts obstructions on M2, M3 and M5 over the outer
1.08 um of each tile edge, and the router reaches the M4 and M6 pins on their own layer from
outside. Only four VIA67 onto tile 0's M6 pins remain there, and the tile has no V6 of its
own. Routing stays clean (no marker after detailed routing).
