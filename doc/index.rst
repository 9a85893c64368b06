=============
TIU documents
=============

The specification describes the TIU as designed, from its schedule to its
floorplan and clocking. The interface gives everything seen at the ports and
registers, and the testbench is checked against it. The design review lists
the faults found in the plan, their fixes and the tests that cover them. The
integration notes are for the engineer who places the block in the core.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
