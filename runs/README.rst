====
Runs
====

Every run that decided something has a short record beside its level's table:
the failing paths or report lines, the cause, the fix that followed and the
figures before and after. ``signoff.csv`` holds the main figures of the last
recorded sign-off run, which the sign-off command compares against.

Tile
====

WNS and TNS at SS, hold at FF, overflow of global routing, DRC as the
router's markers left (or the sign-off rules failed), area of the tile's
cells without fill and taps. Records: ``tiu_tile/01_clock_tree.rst``,
``02_route.rst``, ``03_signoff.rst``, ``04_abstract.rst``. The ten-tile rows follow the
eight-tile ones.

.. include:: tiu_tile/table.rst

Top
===

The same columns for the top's own logic; the top region's utilization in
brackets. Records: ``tiu/scan.rst``, ``clock.rst``, ``spine_extraction.rst``,
``route.rst``, ``eco.rst``, ``signoff.rst`` and ``ir.rst`` for the eight-tile layouts, and
``ten_tiles.rst`` for the ten-tile layout. ``mutants.rst`` covers the mutants that survive the
testbench at both levels, and ``release.rst`` the release run.

.. include:: tiu/table.rst
   :start-line: 3

ECO top of release 1.1
======================

``tiu_eco/eco.rst`` records the functional ECO of release 1.1 on the routed 1.0 top: the plan,
the cells added and the nets routed again, and the timing before and after.

Spare cells of release 1.2
==========================

``tiu_spares/spares.rst`` records the spare stage on the routed 1.0 tile and the routed ECO top:
the neighbours that the router first moved, the spares under released wires, the long tie nets,
and the figures of the final layouts. The pictures ``tiu_tile_spares/tiu_tile_spares.png`` and
``tiu_spares/tiu_spares.png`` show the spares and their tie cells in red.

STATUS fix of release 1.3
=========================

``release_1_3.rst`` records the metal fix of release 1.3 on the routed 1.2 top: the faults as the
new tests show them, the first layout's two faults and their fix, and the sign-off runs. The
picture ``tiu_status/status_fix.png`` shows the top's west end with the seven taken spares in
yellow, the eight registers whose nets changed in white, the free spares in red and the wires of
the 19 nets routed again in cyan.

Releases, DRC draws and CI
==========================

``release.rst`` records the release run of 1.0, ``release_1_1.rst`` the release run of 1.0.1
and 1.1, ``release_1_2.rst`` the sign-off runs of release 1.2 and ``release_1_3.rst`` those of
release 1.3. ``drc_windows.rst`` records the
further DRC draws of the 1.0 top, and ``ci.rst`` the CI times side by side and in the serial order
that it keeps. ``released.sha256`` holds the checksums of the signed-off builds of 1.0 to 1.3.

Sign-off excerpts
=================

``tiu_tile/signoff_excerpt.txt``, ``tiu/signoff_excerpt.txt`` and ``tiu_eco/signoff_excerpt.txt``
keep the logs of the three release runs of 02683fc (releases 1.0.1 and 1.1): the verdict lines,
each check's notes and the figures. The layout pictures are ``tiu_tile/tiu_tile.png`` and
``tiu/tiu.png``; the ECO top's layout differs from the 1.0 top's by three cells.
``tiu_tile_spares/signoff_excerpt.txt`` and ``tiu_spares/signoff_excerpt.txt`` keep the logs of the
whole runs of the 1.2 levels, and ``tiu_status/signoff_excerpt.txt`` that of the 1.3 top.
