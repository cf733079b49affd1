Clock trees, routing and views
==============================

Every level goes from its placed database through the same stages: clock tree with repair, global route
with repair, fill and detailed route, a timing ECO, extraction and GDS. The partitions share the stage scripts in
flow/scripts. The top has a clock tree stage of its own (flow/bfc_top/cts.tcl) and otherwise uses the
shared ones.

=============  ==================  ==============================================================
Stage          Database            Work
=============  ==================  ==============================================================
cts            6_1_cts.odb         tree, SRAM or partition clock pins, repair_design, setup and hold repair,
                                   detailed placement (a partition's; the top's stage goes on to 6_cts.odb)
cts_mirror     6_cts.odb           a partition's mirroring step and the stage's reports, in a process of its own
global_route   7_grt.odb           global route, repair on routed estimates in incremental mode
route          8_0_route.odb       global route again, fill and decap, detailed route, DEF and netlist
extract        8_0_route.spef      extraction of the detailed route with the kit's rules
eco            8_route.odb         timing ECO on the extracted layout, kept only if it improves
final          9_final.spef        extraction with the kit's rules, reports at both corners
gds            8_route.gds         KLayout stream of the DEF with the kit's cells and the partitions' GDS
=============  ==================  ==============================================================

A partition's tree stage ends with its detailed placement and writes 6_1_cts.odb; the mirroring step
(optimize_mirroring) then runs in a new process on that database as read from the file
(flow/scripts/cts_mirror.tcl). Run in the tree stage's own process, the step did not repeat: on one input
database, the same to the byte, two runs of the engine mirrored 6,617 and 6,619 cells, and release 1.1's
first build 6,618; in a process of its own it gave the same database every time (run record r22).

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
port by a line of BUFx12 repeaters about every 80 um. A repeater line cannot arrive earlier than its wires
allow, so the stage then measures how late the latest partition pin is against its target (one view latency
before the top's registers' mean) and delays the top's own tree by that much, with BUFx12 stages between the
clk port and the tree's root. The other partition pins get BUFx8 delay buffers beside the pin until each
reaches its new target. The top's tree has no non-default rule: in top10 sign-off found end-of-line markers
on M4 between a leaf net with the double-spacing rule and its neighbour, where the router had reported none.
The response crossing's registers are held to the lower 40 um of the ring column, since spread into the
strip their leaves spanned 64 x 63 um and read 160 ps of clock slew at TT. In top10 pipe 3's pin was the latest; the top's registers moved from about 460 to
575 ps and every partition's registers came within 10 ps of them at the clock-tree stage.

Two steps of the top's own placement and tree keep its clock pins and scan links short. After global
placement, both stages of every synchronizer (the flops named meta_q and the flop that each one drives)
move to the cells that the second stage drives, among the other registers of their clock, and are
legalized there: in top17 u_core_reset_to_ring.meta_q was drawn toward its asynchronous source, 87 um
from its ring_clk leaf, and its clock pin read 91.5 ps at TT. After the tree, chains 10 (clk) and 11
(ring_clk) are stitched again along their clock's tree (flow/scripts/restitch.tcl): gate group by gate
group, each group's leaves and flops on a short path, and the ends near their ports on flops within 15 ps
of the mean. In top18 this halved the chains' SI wire (13,771 to 6,192 um), with 11 and 14 gate
changes, and before repair the worst hold went from -84.0 to -55.2 ps and its TNS from -5,278 to -413 ps.
Hold repair still adds about 4,200 buffers, because its 30 ps margin puts nearly every direct QN to SI link
under target, whatever the order.

That balance is made on placement estimates, and it did not survive routing. In top12 every partition lay
within 5 ps of the top's registers at the clock-tree stage, but with the extracted layout they lay from
30 ps before to 13 ps after them (pipe 1 -30.3, rebuild -12.4, pipe 0 -10.7, pipe 2 -5.8, pipe 3 +12.6 ps
at SS): the estimate missed the top's own tree by 38 ps and the repeater lines by 5 to 46 ps. Flat timing
showed the spread as -7.8 ps of hold at FF on pipe 3's key ports, whose port budget counts from the mean
arrival of all registers. Global routes tracked the extracted arrivals within about 13 ps (top12's routes
read -23 to +12 ps on the mean of SS and FF). So the stage ends with a second balance on global routes
(flow/bfc_top/balance.tcl): it routes the block globally, measures each partition's registers against the
top's at both corners, and adds BUFx8 delay buffers at the pin of each partition that is early by more than
0.6 of a buffer on the mean of the two corners, for up to three rounds, removing its own buffers again
where a partition comes out late. (At half a buffer, pipe 3 took a buffer in one round and gave it back in
the next, top13, since one buffer is 19 ps there.) The resizer's insert_buffer stops with a floating-point
exception once global routes exist, so these buffers are made in the database and legalized by the
detailed placer. A partition that is late with no buffer of this stage cannot be corrected there; it is
reported. In top14 the partitions lay from -35.9 to -3.0 ps on global routes before this balance and from
-8.2 to +7.8 ps after it (SS -10.9 to +15.4 ps, FF -8.8 to +4.8 ps), with six buffers.

Timing ECO
----------

Every level ends with a timing ECO on its routed database (flow/scripts/eco.tcl), in a session of its own
that opens 8_0_route and reads the extraction stage's SPEF into both corners. It sizes up, in place, the
driver of every net with a data pin over 310 ps of transition (10 ps under the top's 320 ps limit). A
register whose clock pin reads over 60 ps at the slow corner lies far from the rest of its leaf, so a larger
leaf buffer does not help (top15: BUFx10 for BUFx8 left 67.2 ps at TT); its clock pin moves to a tree
buffer under the same clock gate or port, at less than half the distance, that arrives within 15 ps of its
own leaf, or the register itself moves beside the other registers of its leaf. A port register whose clock
arrives more than 40 ps from its clock's mean moves to a tree buffer near the mean. Where none arrives
within 20 ps of the mean nearby and the register is early, BUFx2 clock buffers go in front of its clock pin,
one at a time, until it is within 20 ps before the mean. At the top the search for port registers also
passes logic gates (ECO_PORT_LOGIC), since each key ready port comes from a pipe's reset register through an
AND gate; those registers sit by the pipes' reset pins and took two buffers each in r24. Setup (scan_en low) and
hold are then repaired, to 10 ps at the top and to 0 in the partitions, so that a partition that passes
stays as routed. Only new, resized and moved cells are legalized; every other cell is locked.

The routed database keeps every net's guides. The global router starts incremental before the edits and
routes again, at its end, only the nets that the edits made dirty, whose wires it removes. The detailed
router then runs in incremental mode: its first three iterations skip every net that still has wires, and
later ones repair markers, which can route a few neighbours again. The stage then compares each untouched
net's routing in the DEF before and after, and keeps its layout only if none lost its wires and the worse
of setup and hold improves (or the limit misses fall with both at their margins). Otherwise 8_route is a
copy of the detailed route. The signoff configurations count the ECO against 8_0_route ([frozen]: logic,
ports, pins, pin order and outline kept; cells added, moved and resized and nets rerouted reported).

Three earlier forms failed, and two traps are worth knowing:

- A second detailed route in the route stage's own session wrote back only the nets that it routed again
  (top16, top17: the DEF's routing fell from 305,774 to 76,907 lines, with 0 markers reported).
- Removing every signal net's wires and routing again moved slack by up to 33 ps on an unchanged block
  (top13).
- A session that runs extract_parasitics before its detailed route gets hundreds of thousands of markers
  (378,168 on a copy of the engine, 489,077 on top10), because the extraction rewrites the wires in memory.
  Extraction is therefore a stage of its own, and the ECO extracts its result only after saving it.
- Hold repair after remove_fillers and the incremental start stops with EST-0104 (inconsistent parasitics
  state) unless the estimates are made and the SPEF read again after the start.

Run r10 (runs/r10_eco_stage.rst) forced 296 hold buffers on a copy of the engine: 0 markers, 18,728 of the
untouched nets kept their wires exactly and 100 were routed again, and sign-off's drc, lvs, routing, slack
and frozen passed on the result.

Routing
-------

Global route derates M2 by 0.45, M3 by 0.35 and the layers above by 0.20, since M2 and M3 carry the cells'
pin access. The partitions route on M2 to M6 and the top on M2 to M7 (Requirements, Floorplan). Fill and
decap go in before detailed routing, so the router sees their shapes. Stacked SRAMs stand one row apart:
abutted, the lowest read pin of the upper SRAM (48 nm from its edge) left one M4 spacing marker per stack
against the lower SRAM's obstruction, which the router could not remove in 64 iterations.

The partitions repair on their global routes in the router's incremental mode. The top's incremental router
stopped with GRT-0183 (top04), so the top repairs on its global routes, routes again in full and repairs a
second time: after one round the nets that repair had touched were judged by placement estimates, and an
ICG enable at the east end read +38 ps after repair and -28 ps on the next route (top09).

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

The top's first routes (top04) did not complete. Its global route estimated the ring_clk nets in the
8.64 um ring column with detours of about 120 fF on 35 um nets, which read as hold misses of 1.35 to 2.9 ns on
the ring node's scan inputs. With the column at 17.28 um (top05 on) the global route has no overflow and takes
8 s, and the ring node's hold is met; the top's results are in runs/top_05_routed.rst.
