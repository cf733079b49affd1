bfc flow classifier
===================

The bfc block is the four-pipe Bloomier exact-match flow classifier of the security gateway, built in ASAP7.
Four lookup pipes match 120-bit flow keys at one lookup per cycle each, a rebuild engine keeps the rule set
and solves the tables, and the top joins them to the host over a 32-bit ring. A0 closes at 1.08 GHz, and B0
reaches 1.125 GHz by timing ECO.

.. toctree::
   :maxdepth: 2

   spec
   interface
   pipe
   rebuild
   top
   constraints
   floorplan
   flat_timing
   integration
   protocol_models
   design_review
