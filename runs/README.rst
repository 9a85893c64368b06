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

Releases, DRC draws and CI
==========================

``release.rst`` records the release run of 1.0 and ``release_1_1.rst`` the release run of 1.0.1
and 1.1. ``drc_windows.rst`` records the further DRC draws of the 1.0 top, and ``ci.rst`` the CI
times before and after its lanes ran side by side.

Sign-off excerpts
=================

``tiu_tile/signoff_excerpt.txt``, ``tiu/signoff_excerpt.txt`` and ``tiu_eco/signoff_excerpt.txt``
keep the logs of the three release runs of 02683fc (releases 1.0.1 and 1.1): the verdict lines,
each check's notes and the figures. The layout pictures are ``tiu_tile/tiu_tile.png`` and
``tiu/tiu.png``; the ECO top's layout differs from the 1.0 top's by three cells.
