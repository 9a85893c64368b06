Tile clock tree and repair at both corners
==========================================

The tile's clock tree was built from the core_clk pin in the north corridor (M5), with a
BUFx12f root, LVT buffers from BUFx4 to BUFx12f, clock wires estimated on M5 and a skew bound
of 25 ps. After the tree the constraints were read again, so that the port budgets count from
the mean clock arrival at the registers. Setup and hold were then repaired with the slow and
fast corners loaded together, a setup margin of 5 ps and a hold margin of 10 ps, with scan_en
left free so that the QN to SI links of the scan chains got their hold buffers in the same pass.

Tree
----

The tree reaches 3,426 registers through 660 buffers in 7 to 8 levels::

    [INFO CTS-0901]  Latency 224.5 - 237.5 ps, skew 13.0 ps, largest slew at a register 34.5 ps, wire 9732 um
    [WARNING CTS-0927] core_clk reaches a clock gate or divider 128.5 ps before its last register.

The 23 clock gates sit about halfway down the tree, which is where their enable registers want
them. The report's skew of 161 ps is the gating check of a clock gate against the register that
drives its enable, not skew between registers.

Figures
-------

=========================  ============  ==========
Figure                     Placement     Clock tree
=========================  ============  ==========
Setup WNS, SS (ps)         +28.2 ideal   +28.7
Hold WNS, FF (ps)          +44.3 ideal   +9.7
Shift hold WNS, FF (ps)    not timed     +9.7
TNS (ps)                   0             0
Cell area (um2)            3,190         3,318
Utilization                67%           69%
=========================  ============  ==========

Hold repair found 357 endpoints under the 10 ps margin, most of them scan links between
neighbouring flops, and inserted 356 buffers. Setup repair resized cells for the margin and
swapped 4,584 cells between RVT and LVT.

Problems met
------------

The first run stopped at its report, because the timer has no per-corner form of
report_worst_slack. The stage reports now go through report_checks with -scenes.

The route stage then stopped when it read the constraints behind the tree. The clock arrival
query of the SDC is the session's first timing update there, and it prints the fast library's
link notes (STA-1122, arcs of XNOR2 and XOR2 that the slow library lacks), which the constraint
check counted as SDC warnings. The check now passes those notes by.

Not checked here
----------------

Flat timing with the top's spine, which adds its own insertion delay.
