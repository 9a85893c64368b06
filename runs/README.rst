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

Sign-off excerpts
=================

``tiu_tile/signoff_excerpt.txt`` and ``tiu/signoff_excerpt.txt`` keep the
verdict lines, the failing items and the figures of the last runs. The
layout pictures are ``tiu_tile/tiu_tile.png`` and ``tiu/tiu.png``.
