Tile sign-off
=============

The routed tile went through two whole sign-off runs on the same database. The first failed on
the GDS, which the second fixed. What still fails lies outside the layout.

First run: cells off their places in the GDS
--------------------------------------------

drc and lvs both stopped at the check that holds the GDS to the database::

    fail gds/cells: 83660 cells differ between the GDS and the database: FILLER_101_10
         (FILLER_ASAP7_75t_R) is not at its place in the GDS ...

FILLER_101_10 is placed FS at (1.620, 27.810). In the GDS it stood mirrored at y = 27.81 instead
of 28.08, one row height too low, and so did every cell in a flipped row. The stream read the
DEF with the technology LEF alone, so each cell was a dummy macro of no size, and a flipped
placement could not be turned into its origin. The 30 DRC rules that failed in that run (M1
area, LIG and LISD spacing, active spacing and latch-up) all came from the overlapping rows.

The stream now reads the cells' LEF along with the technology LEF. The same instance then lies
at (1.62, 28.08), mirrored, as the DEF says.

Second and third runs
---------------------

The second run read the GDS streamed with the cells' LEF. Before the third run the
configuration gained the port budgets of the tile's constraints (func mode) and an entry for the
running hit's unread bits. The route stage was run again between the two, with the congestion
table in its log and no other change, and gave the same layout figures.

==================  ===============  ===============  ===============
Check               First run        Second run       Third run
==================  ===============  ===============  ===============
drc                 fail, 30 rules   pass             pass
lvs                 fail, gds/cells  pass             pass
slack               pass             pass             pass
structure           fail             fail             pass
sdc                 fail, 8 items    fail, 8 items    open, 2 items
mutants             fail             fail             open
record              error            recorded         recorded
==================  ===============  ===============  ===============

Main figures, equal in all three runs: setup slack +33.1 ps (SS), hold slack +9.9 ps (FF, a scan
link), clock arrival 209.6 ps at SS, 155.7 ps at TT and 124.9 ps at FF, tree skew 13.0 ps, port
register skew 6.2 ps, clock slew 24.3 ps at TT, 19,398 synthesized cells, cell area 3,305.7 um2
in a core of 4,782.5 um2, 111,950 um of wire and 17.8 mW.

What is left
------------

- sdc, input_delay/shift and output_delay/shift: the configuration's port budget names the func
  mode only. The shift constraints carry the same budgets (40 to 125 ps in, 0 to 75 ps out), so
  the entry needs the shift mode as well.
- mutants, all: 23 of 30 caught (76.7%, 85% needed). The survivors are in clock gate test
  enables, the scan return registers, reset and load-chain control and two datapath bits, which
  the testbench does not reach.

Both stand in signoff/pending. Not run here: flat timing of the tile row with the top.
