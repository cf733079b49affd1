Clock trees, routing and views
==============================

Every level goes from its placed database through the same stages: clock tree with repair, global route
with repair, fill and detailed route, extraction and GDS. The partitions share the stage scripts in
flow/scripts. The top has a clock tree stage of its own (flow/bfc_top/cts.tcl) and otherwise uses the
shared ones.

=============  ==================  ==============================================================
Stage          Database            Work
=============  ==================  ==============================================================
cts            6_cts.odb           tree, SRAM or partition clock pins, repair_design, setup and hold repair
global_route   7_grt.odb           global route, repair on routed estimates in incremental mode
route          8_route.odb         global route again, fill and decap, detailed route, DEF and netlist
final          9_final.spef        extraction with the kit's rules, reports at both corners
gds            8_route.gds         KLayout stream of the DEF with the kit's cells and the partitions' GDS
=============  ==================  ==============================================================

Partition clock trees
---------------------

The tree builder works from the clock port at the middle of the south edge, with BUFx4, BUFx8 and BUFx12
(LVT) and a BUFx12 root. Wire RC for the clock is set to M5's (set_wire_rc -clock -layer M5), the layer the
tree mostly uses; the platform's default is more than twice as resistive.

Nearly every register of a partition sits behind a clock gate (spill entries, key-queue entries, seeds,
holding registers). The gated subtrees are four levels deep, and the tree builder balances the few ungated
registers against them with chains of delay buffers. Register arrival at the slow corner is then about 366 ps
in the pipe and 298 ps in the rebuild engine, from the port.

The tree builder would put the SRAMs on a macro tree of their own with an unrelated arrival. The stage takes
their clock pins off the net before the tree is built and then hangs each one on an ungated tree net that
arrives at least 50 ps before its target, through a BUFx12 of its own beside that net's driver and BUFx4
delay buffers beside the SRAM. The target is 50 ps before the registers' mean arrival (design review DR-10),
which gives the SRAM inputs hold margin and the read data setup time. The arrivals are estimated from
placement, so the routed result differs (see below).

Top clock tree
--------------

Each partition's view carries the arrival of its registers behind its clock pin as min_clock_tree_path and
max_clock_tree_path arcs. The top stage reads both from the slow views and takes their middle as the
partition's latency. The partitions' clock pins are taken off the net, the tree builder builds the top's own
tree (clk from the south centre, ring_clk from the west end), and each partition pin is then fed from the clk
port by a line of BUFx12 repeaters about every 80 um and BUFx8 delay buffers beside the pin, until the pin
arrives one view latency before the top's registers' mean. Where the top's own tree is shallower than a
partition's, BUFx12 stages ahead of the tree's root delay the top's registers instead; the latest runs
needed none.

Routing
-------

Global route derates M2 by 0.45, M3 by 0.35 and the layers above by 0.20, since M2 and M3 carry the cells'
pin access. The partitions route on M2 to M6 and the top on M2 to M7 (Requirements, Floorplan). Fill and
decap go in before detailed routing, so the router sees their shapes. Stacked SRAMs stand one row apart:
abutted, the lowest read pin of the upper SRAM (48 nm from its edge) left one M4 spacing marker per stack
against the lower SRAM's obstruction, which the router could not remove in 64 iterations.

Views
-----

make abstracts writes each partition's LEF and its slow, typical and fast Liberty from the routed database
and its SPEF, one openroad session per corner. With several corners loaded, the fast view gets the slow
clock-to-output and hides hold misses at the top. The views are written from the partition's SDC without
set_driving_cell, because write_timing_model counts the clock port's driving cell into every arc.

Results of the first full pass
------------------------------

==================================  ===============  ===============
Figure                              bfc_pipe (r09a)  bfc_rebuild (r09b)
==================================  ===============  ===============
Register clock latency, SS          330 ps           258 ps
Clock skew, SS (sign-off)           66.7 ps          52.7 ps
Clock pin slew, TT (sign-off)       42.9 ps          30.3 ps
SRAM clock lead, clock-tree stage   27 to 57 ps      14 to 28 ps
Hold buffers                        5,211            1,340
Setup WNS, func, SS                 +113.1 ps        +55.9 ps
Hold WNS, FF                        +1.6 ps          +4.2 ps
Router markers                      0                0
==================================  ===============  ===============

The top's first routes did not complete. Its global route estimated the ring_clk nets in the 8.64 um ring
column with detours of about 120 fF on 35 um nets, which read as hold misses of 1.35 to 2.9 ns on the ring
node's scan inputs, and the incremental router stopped with GRT-0183 during hold repair. The top now repairs
without the incremental router and lets clock nets use M2 and M3; the detours remain, and the ring column's
tracks on M4 to M6 are the next thing to look at (a wider column or fewer grid straps over it).
