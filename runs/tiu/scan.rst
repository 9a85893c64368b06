Top placement with scan
=======================

The top's 3,701 flops became scan flops (SDFH of the same drive) after the floorplan and were
stitched after a first global placement: 3,636 core_clk flops in eight bands of 454 or 455,
each band leading one chain into tile 0, and the 65 cfg_clk flops as chain 8 from
``scan_in[8]`` back to ``scan_out[8]``. Every figure below is at SS with ideal clocks, the
placed tile's timing view and placement estimates.

First run
---------

The first run stitched on a placement without timing and then placed again from scratch with
timing. Setup fell from +12.5 ps without scan to -128.5 ps::

    Startpoint: u_strip_head.u_shear_p.b_y[11]$_DFF_P_
    Endpoint:   u_strip_head.u_shear_p.y_sum[32]$_DFF_P_
        2   11.3  183.2  150.8  150.8 ^ u_strip_head.u_shear_p.b_y[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1   18.2  102.3  105.3  256.1 ^ load_slew2914/Y (BUFx3_ASAP7_75t_R)
                                        -128.5   slack (VIOLATED)

The timed placer moves registers along long late paths, and the chain links tied each moved
register to its neighbour in the band. The flop above sat 5 um from the adder it feeds at the
stitch. After the second placement it sat 57 um below the buffer that then drove that adder,
with its chain neighbour beside it.
The links grew from 8,789 um to 15,977 um in all, 186 of them longer than 20 um.

Second run
----------

The chains were then ordered on a timed placement, and the placement stage only refines it
(incremental, timing-driven). The links stayed at 10,419 um, and setup came to -85.6 ps. The
worst path was an adder of the strip head driving 4.9 fF at 178 ps slew into a far endpoint::

     1    4.9  178.0  142.8  718.5 v _24820_/SN (FAx1_ASAP7_75t_L)
     1    6.1   79.2   47.4  829.7 ^ _24821_/Y (INVx1_ASAP7_75t_L)
                                   -85.6   slack (VIOLATED)

Synthesis bars the scan flops, so no repair could size the swapped flops, and the placement
stage repaired only slew and load. The scan flops of every drive (RVT and LVT) were given back
to the repairs, and one setup repair now runs before legalization.

Figures
-------

==============================  ==========  ==========  ==========  ==========
Figure                          no scan     first run   second run  third run
==============================  ==========  ==========  ==========  ==========
WNS setup (ps)                  +12.5       -128.5      -85.6       +46.2
TNS setup (ps)                  0           -1,029.7    -168.0      0
WNS hold, ideal clocks (ps)     +4.2        +14.2       +18.8       +15.8
Top region utilization          55.4%       62.5%       62.1%       62.6%
Scan link length (um)           none        15,977      10,419      10,133
Scan links over 20 um           none        186         88          86
==============================  ==========  ==========  ==========  ==========

The top RTL changed afterwards (4,145 flops, 2,650 um2 of cells before placement). The same
flow placed it at +10.1 ps WNS with no TNS and +18.9 ps hold on ideal clocks, at 62.3% of the
top region, with chains 0 to 7 of 510 top flops each and the 65 cfg_clk flops as chain 8.

The chains were walked from each scan input after placement: chains 0 to 7 hold 454 or 455 top
flops each and end on ``g_tile[0].u_tile/scan_in[c]``, chain 8 holds the 65 cfg_clk flops and
ends on ``scan_out[8]``, and all 3,701 SE pins (of the first RTL) hang on the buffered ``scan_en`` net. No scan
shift simulation has been run on the top yet.
