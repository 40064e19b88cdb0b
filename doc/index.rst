Alrakis-TCU
===========

The transaction checkpoint unit keeps the rollback state of hardware
transactions for one core of two threads, on ASAP7 at 800 MHz. Start with the
design plan for the structure, floorplan and clocking, and use the interface
specification to build or check anything that connects to the unit.

.. toctree::
   :maxdepth: 2
   :glob:

   plan
   interface
   design_review
   models
   integration*
