r06: the flow's own checks, and the CI flow from a clean build
==============================================================

`make flow-ci` ran from an empty build folder: synthesis of the three levels, then the pipe through global
placement and chain stitching. It took 3 min 57 s at four threads and passed. Its global placement ended
at iteration 741 with an overflow of 0.0991 and an HPWL of 158,876 um, the same figures as the pipe's own
run, so runs at a fixed thread count repeat. Synthesized cell counts in that run, SRAMs included (these are the
cell counts of the r06 rows in runs.csv):

============  ===========  ==========
Level         Cells        SLVT
============  ===========  ==========
bfc_pipe      18,561       17.7%
bfc_rebuild   16,975       19.9%
bfc_top       7,305        9.4%
============  ===========  ==========

Each check was shown to fail once on a bad input, made in a scratch folder:

=========================================  =====================================================  ====
Bad input                                  What the flow printed                                  Exit
=========================================  =====================================================  ====
SDC names a port key_readiness             [WARNING STA-0366] port 'key_readiness' not found.     1
                                           [ERROR FLW-0001] constraints: [WARNING STA-0366] ...
SDC without the res_* output delays        Warning: There are 29 unconstrained endpoints.         1
                                           [ERROR FLW-0041] check_setup found problems
Placed pipe with key_valid moved to the    MISS pin key_valid is on the south edge, not north,    1
south edge (scripts/check_floorplan.tcl)   at (33.07, 0.00)
=========================================  =====================================================  ====

The macro legality check (outside the core, off the grid, overlapping, not fixed) and the supply check
(a supply pin without a net, check_power_grid) were not given a bad input. They did fail during bring-up
in the sense of r01, where the grid check stopped on unplaced tie cells.

The routed-wire part of the layer check walks each net's wire paths. No partition has been routed yet, so
that part has not run.
