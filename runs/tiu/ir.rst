IR drop at the register files
=============================

The top's whole run on the layout of 5020ad4 dropped 2.43% on VDD and 1.57% on VSS against
the top's share of 1.5%, both at the 64x64 register files. The record of that run put the
cause in the M4 supply bars of the macros. The currents that the sign-off analysis wrote out
for VDD show otherwise: the largest ones run along one M8 strap and down single via stacks
next to the register files, with nothing comparable in the M5 and M6 straps over them::

    M8,96.7340,102.6680,M8,101.4590,102.7130,6.719e-03
    M7,37.1000,100.9300,M7,37.1000,101.4200,5.980e-03
    M7,80.3000,100.9300,M7,80.3000,101.4200,5.976e-03
    M8,59.6270,102.8270,M8,63.8660,102.6680,5.800e-03

M8 and M9 were 1.6 um straps every 21.6 um. With M8 at the sign-off's 0.401 ohm a square,
the 6.7 mA of ``u_ray_sram1`` alone lose about 8 mV in the 5 um of M8 between the M9 strap and
the M7 strap above the macro. M8 and M9 carry no signals at either level, so a denser grid
there costs no routing.

What-if
-------

We repeated the sign-off's VDD analysis by hand on a copy of its database of that layout,
with the grid ripped up and built again from the flow's grid script with other settings.
Nothing else changed.

==============================  =============
M8 and M9 straps                VDD drop
==============================  =============
1.6 um every 21.6 um (as built)  2.44%
2.0 um every 21.6 um            2.19%
1.6 um every 10.8 um            1.05%
2.0 um every 10.8 um            0.94%
==============================  =============

The pitch is now 10.8 um, at the width that has passed the deck. The VSS analysis of the
what-if did not run, because the rebuilt grid left the M1 rails at the south edge without
vias (an effect of building a grid over a routed design), so VSS rests on the sign-off run
below.

Result
------

The sign-off's ir check alone (``--only ir``) on the layout of 839bd29, the first with the
new pitch:

==========  ==================  ==================
Rail        5020ad4             839bd29
==========  ==================  ==================
VDD         2.43% (17.0 mV)     1.04% (7.3 mV)
VSS         1.57% (11.0 mV)     0.88% (6.2 mV)
==========  ==================  ==================

The worst points are still register files (``u_vertex_buf0`` for VDD, ``u_hit_sram`` for VSS).
The supply is still taken at every M9 strap, which the integration notes ask the integrator's
grid to feed. Sparser feed points were not analysed.
