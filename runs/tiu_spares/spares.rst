Spare stage of release 1.2
==========================

The spare stage (``flow/spares``) adds the spare groups of the specification's section Release
1.2 spare cells to the routed 1.0 tile and to the routed ECO top. Its first layouts were judged
by frozen-only sign-off runs (``--only frozen``) and by the router's check on the final layout.
Each fault below was found that way or in the first whole runs, and each fix went into the next
layout.

Neighbours routed again
-----------------------

The first stage placed the spares with the legalizer and routed the tie nets with the router on
the whole routed tile, with every released net marked dont-touch. The frozen check counted
54 nets routed again for 24 tie nets, so the router had moved 30 released nets to make way::

    figures: cells_added=192 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=54

The router takes routed nets as movable whatever their flags. The route stage now runs in a
scratch session in which every released signal net's wire is special wiring of the same shapes,
and the nets without wires are special as they are. Only the tie nets are routed, and their
wiring is copied into the placed DEF (``splice_def.py``), whose other nets keep their released
text. The frozen check then counted exactly the tie nets.

Spares under released wires
---------------------------

With the released wires fixed, the route closed to 0 violations in its iterations and then
reported 55 on its final check: 33 shorts, 12 end-of-line keep-outs, 5 end-of-line spacings,
3 corner spacings and 2 metal spacings, all on M2, between released wires and the M2 metal of
spare flip-flops and XORs or the tie nets at their pins::

    violation type: Corner Spacing
        srcs: net:_08345_ inst:spare_g009_flop_0
        bbox = (9.5630, 109.7460) - (9.5740, 109.7640) on Layer M2

The spares had gone into filler sites under released M2 wires. A first rule kept whole
footprints clear of M2 wires; the tile closed, but in the top the flip-flops found no site within
48 um of the west edge and the route still left pins without access (``DRT-0073`` on an AO22 and
two OAI21 inputs). The rule now tests geometry: the cell's own M2 metal must clear the released
M2 rectangles by 0.072 um along the track and a whole track across it, and every signal pin
must keep an M2 track on which a via landing clears them alike. The router's final check then
found no marker on either level, and a further search window of up to 96 um lets the top's
further group find sites.

Long tie nets
-------------

The first whole run of the top (started 14:56) failed its electrical check on the tie nets of
its spread groups::

    fail slew/func/FF: 15 pins over; worst spare_g027_nor2_1/A 0.3483 ns (at most 0.32)

One TIELOx1 drove 147 um of wire to spares up to 65 um away in the west column. A spare farther
than 10 um from every tie cell of its level in its group now gets a tie cell of its own beside
it, and a group tie cell left without loads goes. The tile, whose spares lie within 9 um of
their tie cells, is unchanged. The run was stopped and started again on the new top.

====================================  ================  ================
Figure                                Top before        Top after
====================================  ================  ================
tie cells                             54                76
cells added, nets routed              432, 54           454, 76
longest tie net                       147 um            18 um
slew check                            15 pins over      13 of 13 items
====================================  ================  ================

Review of the plan
------------------

The design review of the plan (rows 29 to 35) found that the distance rule had taken a BUFx2 as
the driver of the leg back from a spare, while most spares were x1 cells. Every spare is now an
x2 cell or stronger, and the rule takes the slower edge of the weakest spare (3.57 ps/fF). It
also found tie nets on M5 to M7 in the top, and the tie nets now keep to M2 to M4, and that
spare outputs had no landing rule, which now covers every signal pin.

Result
------

Both levels, built by ``make spares-gds`` in a clean clone with the spare stage of b2cea93 and in
the working build,
give the same final DEFs (tile ``18637e80``, top ``a05ce46f``, first 32 bits of the sha256). The
frozen-only runs of those layouts give::

    tiu_tile_spares  figures: cells_added=192 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24
    tiu_spares       figures: cells_added=454 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=76

``make check-spares CHECK_LEVEL=tiu_spares`` passes on both::

    FIGURE spare_reach_um 23.085 (output741 to kind flop)
    FIGURE spare_share_pct 0.811
    FIGURE spare_reach_um 32.724 (input2800 to kind buf2)
    FIGURE spare_share_pct 1.659

and ``make check-spares-fails`` sees it fail on each of its four damaged tiles.

The 1.2 tile's timing views differ from 1.0's by at most 1.94 ps (a hold constraint of
``return_in[35]`` at SS at the table's largest slew), and 245 of the 124,232 SS values move by
more than 1% or 0.5 ps (``make spares-compare-views``), so the 1.2 top is judged on the 1.2 views,
as its configuration does.
