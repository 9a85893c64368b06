DRC windows of the top
======================

The sign-off command runs the kit's DRC deck on windows of 10 um. A die of more than 36 windows is
checked on 36 of them or a fifth, whichever is more, so the release run of the 1.0 top checked 156
of its 780 windows, and the tile's run 36 of its 60. ``--seed`` draws other windows. To see more
of the top, the drc check alone ran on the routed 1.0 top with further seeds, each in a folder of
its own, on the layout that the release builds (commit aeca2aa and later, the same as 1.0)::

    signoff run signoff/tiu.toml -j 3 --only drc --seed N --out build/signoff/drc_seedN

``scripts/drc_windows.py`` maps each window GDS that a run kept to the die's grid of 52 columns
and 15 rows (about 9.9 by 9.8 um), counts the windows that each run adds, and draws the part of
the die that the runs cover together. It exits 1 while any window is left, and with ``FAIL`` and
status 2 on an input that it can't map; on the tile's run folder, whose windows lie on another
grid, it stopped with ``FAIL ... window (19, 13) drawn twice in one run``.

Result
------

Every run passed, with no violation outside the rules that stock blocks break too:

====  ==========  =======  =====  =======  ==========  =============  =========
Seed  Verdict     Windows  New    Covered  Violations  Stock markers  Wall time
====  ==========  =======  =====  =======  ==========  =============  =========
1     drc PASS    156      156    156      0           187,104        3,452 s
2     drc PASS    156      66     222      0           189,882        2,876 s
3     drc PASS    156      46     268      0           193,053        2,872 s
4     drc PASS    156      40     308      0           190,811        3,320 s
5     drc PASS    156      40     348      0           190,187        3,079 s
7     drc PASS    156      38     386      0           192,792        3,516 s
====  ==========  =======  =====  =======  ==========  =============  =========

The six seeds cover 386 of the 780 windows (49.5%). Seed 6 was not run. The runs shared the
machine with other work at three jobs each, so the wall times are long. The map of covered
windows, west end on the left, north at the top (``#`` covered)::

    row 14 ###########......#..#.....#..##..##...#..#.....#.#.#
    row 13 ############......##.#.#.###.####...........#.#..#.#
    row 12 ###########..#.....#.#..##.....##.....##.#.#.#.####.
    row 11 ###########...#.####.....#.#..###..#####.#...#..#...
    row 10 ############...#####....##......#.##.#.#..##.#.#...#
    row  9 ###########.#..#.#.#.#....#..#.#.#.#..#..#....#...#.
    row  8 ####..###########.#.###...#.##.#.##.##........##..#.
    row  7 ###########....#..........##...#.....##...#..###...#
    row  6 ####..##.####.#........##..#..#..###......#.#....##.
    row  5 ######.#.##.##......#..###..#.##....####.#.##.....#.
    row  4 ####..#####....##..#......###..##.#.#...#...###..#..
    row  3 ####..##.###.##.#..#.#..###.#...##.#.##..........###
    row  2 ########.###....#.....#.#....#...###.##..#####..##.#
    row  1 #.######.###..##.#....#.#...#.##.#.#......#...#.#.#.
    row  0 ########.##.......#..#...##.#..###.#.#...#..#..##...

The draw is not uniform. The west end, where the SRAMs and the feeder logic sit, is nearly
covered after three seeds, while each further seed adds about 40 windows over the tile row, and
fewer with every seed. At that rate the rest of the die needs far more seeds than a run of about
50 minutes each allows, so the record stops here, with the tile row about one third covered.

What was not checked
--------------------

394 windows of the top, most of them over the tile row, were never drawn. The ten tiles are
instances of one tile layout, whose own sign-off run checked 36 of its 60 windows, so a window
over a tile not drawn at the top still had its tile-level shapes checked where the tile's run
drew them, but not the top's wires over it or the abutment of the tiles' halos. The SRAMs are
black boxes with their LEF pins only.
