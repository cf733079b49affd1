top04: first clock tree and routes of the top
=============================================

The top was built on the routed partitions' views (pipe r09a, engine r08c) through placement and its clock
tree with make. Its global-route stage failed twice, and a diagnostic detailed route was then made by hand
from the clock-tree database, without the global-route repair. That database is not a make result.

Clock tree (slow corner, stage's own estimate)::

    clock tree: bfc_pipe registers at 203.7 to 302.2 ps behind its clock pin
    clock tree: bfc_rebuild registers at 168.9 to 271.6 ps behind its clock pin
    clock tree: 0 delay buffers ahead of the root, registers' mean arrival 455.8 ps
    clock tree: u_pipe0 pin at 222.1 ps, its registers at 475.1 ps, top registers at 455.8 ps
    clock tree: u_pipe3 pin at 273.7 ps, its registers at 526.7 ps, top registers at 455.8 ps
    clock tree: u_rebuild pin at 273.0 ps, its registers at 493.3 ps, top registers at 455.8 ps

With placement estimates and scan_en held low the clock-tree database had no violated path in its setup
and hold reports.

Global route
------------

* With clock routes on M4 to M7, the router's estimate sent 35 um ring_clk nets in the ring column on
  detours of about 120 fF. Two BUFx12 stages then took 692 and 704 ps, and hold on the ring node's scan
  inputs read -1,353 ps (u_ring_node.cmd_word[2]/SI). The incremental router stopped during hold repair::

      [ERROR GRT-0183] Net clknet_0_u_cmd_crossing.g_key_word\[2\].u_key_gate.gated_clk: heap underflow during 3D maze routing.

* With clock routes allowed on M2 and M3 the router ended with three overflows (GRT-0116) and hold read
  -2,855 ps. The stages now allow a few overflows and repair without the incremental router.

Diagnostic route
----------------

The detailed route from the clock-tree database finished with no markers. Extracted, at the slow corner with
scan_en free: setup -1,343.7 ps, hold -1,456.3 ps, 92% utilization. The worst functional paths run from the
command crossing's key register to u_rebuild (1.7 ns of wire on core_key[64]), from the counters to the
response crossing, and from the ring node to ring_out_data.

The west end is the cause: the ring column (8.64 um) holds the ring node and both crossings, and their nets to
the engine and the clock nets compete for the few tracks left by the grid. The next run widens the column or
moves the crossings beside the engine, and repeats the global-route repair before any detailed route.
