Tile abstract: pins covered by obstructions
===========================================

The top's router reported 62 end-of-line keep-out markers on M4 and a short on M6, all at tile
pins. The abstract written from the routed tile explains them. The writer merges the wires that
reach the edge pins into one obstruction along each edge, and that obstruction covers the pins::

    LAYER M4 ;
     RECT  0.037 1.2 0.084 117.24 ;      (west edge, over every M4 pin from y 1.2 to 117.24)

Smaller bloat factors did not help: even with exact shapes the wire over each pin is written
as an obstruction on top of the pin, and the option that blocks whole layers closes the pins
and the corridor too.

The abstract now goes through a short KLayout step that cuts a pocket of 0.1 um around every
pin shape out of the obstructions on the pin's layer. The metal hidden in the pockets is the
pin's own wire, or metal that the tile's router already kept clear of the pin.

==========================================  ===========  =========
Check on the abstract                       Before       After
==========================================  ===========  =========
Obstruction area over M4 pins (nm2)         753,984      0
Obstruction area within 50 nm of M4 pins    5,566,952    0
Obstruction area over M6 pins (nm2)         517,164,160  0
M6 obstruction in the corridor              0            0
==========================================  ===========  =========

The M6 figure is mostly the supply straps, which are pins of the abstract too. Not checked
here: the top's route on the new abstract, which has to run again.
