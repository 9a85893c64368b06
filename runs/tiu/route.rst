Top routing
===========

The routed top keeps the spines as drawn between the taps, and the router adds the short ways
from the root buffers and the branch buffers to the spine ends. Global routing reports no
overflow (32 gcell edges over their adjusted capacity, all with free tracks), and detailed
routing takes under a minute on 6 threads.

Markers
-------

Every marker left sits at the same few west-edge pins of the tiles, in each copy of the tile::

    violation type: Metal Spacing   srcs: net:_07787_ inst:g_tile\[0\].u_tile   (104.5440, 88.0960) - (104.6140, 88.1280) on Layer M6
    violation type: Short           srcs: net:_07818_ inst:g_tile\[0\].u_tile   (104.5440, 99.2640) - (104.6450, 99.2880) on Layer M4
    violation type: Short           srcs: net:_07826_ inst:g_tile\[0\].u_tile   (104.5440, 102.0480) - (104.6450, 102.0720) on Layer M4

The pins are ``ray_in[74]`` (M6, y 88.128 to 88.16 um), ``ray_in[105]`` (M4, y 99.264) and
``ray_in[113]`` (M4, y 102.048), and the router also warns that ``scan_return_out[2]`` (M4,
y 88.044) is reached by no wire that ends half a width inside it. The tile's abstract puts
obstructions right beside these pins (M4 from x 0.084 to 0.101 and to 1.33 um, M6 from
x 0.083 to 0.755 um at y 87.309 to 88.16), and a pin 0.084 um long leaves the top's wire no
legal end. The first routed layout left 24 such markers, 3 in each tile. After the tile's
abstract was rebuilt, the next layout left 7: 5 spacing markers at ``ray_in[74]`` and 2 M7
shorts where the way out of that pin crossed ``hit_in[15]`` at the west edges of tiles 2
and 4. The cure is in the tile's abstract (pins clear of obstructions by a wire end),
not at the top.

On the next top RTL (4,145 flops) the router did not close these places and kept making new
starts: after 20 iterations and 10 minutes it still held 9 spacing markers on M6 and 10 shorts
on M7. Detailed routing is now held to 300 s of wall time, and it leaves what it could not
mend for the report.

Figures of the routed layout at both corners, spines modelled at their drawn width:

=====================  ==========  ==========
Figure                 first       second
=====================  ==========  ==========
Setup WNS, SS          +16.6 ps    +14.0 ps
Hold WNS, SS           +33.8 ps    +34.9 ps
Hold WNS, FF           +10.2 ps    +10.1 ps
Router markers         24          7
=====================  ==========  ==========

Sign-off's routing check on the layout after the ECO finds 63 markers, every one between a
top wire and a tile instance: 62 end-of-line keep-outs on M4 (for example
``_04182_ and inst:g_tile[1].u_tile at 150.428 1.200 um``, where the tile's west-edge
obstruction on M4 begins) and 1 short on M6 at ``g_tile[0]`` (108.072, 112.208) um. Opens,
shorts between nets and wires outside the die pass.
