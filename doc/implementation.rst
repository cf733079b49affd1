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
               (top: 8_0_route.odb)
eco (top)      8_route.odb         extraction, setup and hold repair, legalization, route of touched nets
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
port by a line of BUFx12 repeaters about every 80 um. A repeater line cannot arrive earlier than its wires
allow, so the stage then measures how late the latest partition pin is against its target (one view latency
before the top's registers' mean) and delays the top's own tree by that much, with BUFx12 stages between the
clk port and the tree's root. The other partition pins get BUFx8 delay buffers beside the pin until each
reaches its new target. The top's tree has no non-default rule: in top10 sign-off found end-of-line markers
on M4 between a leaf net with the double-spacing rule and its neighbour, where the router had reported none.
The response crossing's registers are held to the lower 40 um of the ring column, since spread into the
strip their leaves spanned 64 x 63 um and read 160 ps of clock slew at TT. In top10 pipe 3's pin was the latest; the top's registers moved from about 460 to
575 ps and every partition's registers came within 10 ps of them at the clock-tree stage.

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

Timing ECO at the top
---------------------

The top's route stage (flow/bfc_top/route.tcl) runs the shared detailed route, writes 8_0_route, and then
runs the timing ECO (flow/scripts/eco.tcl) in the same session, which writes 8_route. The ECO extracts the
routed layout with the final stage's rules and reads it into both corners. It then sizes up, in place, the
driver of every net with a data pin over 310 ps of transition (10 ps under the top's 320 ps limit). A
register whose clock pin reads over 60 ps at the slow corner lies far from the rest of its leaf, so a larger
leaf buffer does not help (top15: BUFx10 for BUFx8 left 67.2 ps at TT against sign-off's 60); the ECO moves
its clock pin to the nearest leaf buffer under the same clock gate, or the same port, whose output arrives
within 15 ps of its own leaf's at both corners. It then repairs setup (scan_en low) and hold with a 10 ps margin, and legalizes only the new and resized cells
(every other cell is locked). It adds no repair_design buffers: those are judged by placement estimates
until routed, and in top12 a slew repair chain on a scan input lost 54 ps once routed.

The ECO is meant to route again only the nets that it touched, in the session whose global and detailed
routers still hold every net: global_route -start_incremental before the edits, -end_incremental after
them, and a second detailed_route. Two earlier forms failed. A detailed route in a new session over the old
wires left about 488,000 markers (top10, and again with fresh guides for every net in a trial on top14's
database). Removing every signal net's wires and routing the block again (top12 to top14) moved slack by up
to 33 ps on an unchanged block: top13's re-route read +2.4 ps of setup against the routed +35.7 ps.

The in-session form fails as well. Its second detailed_route reported 0 markers, but it wrote back only
the nets that it routed again: in top16 and top17 the DEF's routing fell from 305,774 lines (8_0_route) to
76,907 (8_route), and the sign-off command's routing check then found 13,631 Min_Area markers on M2 alone.
The ECO also found none of the touched nets with wires of their own to remove, so the wires were gone
before its route. top15's ECO result came from the same form and is not to be trusted; its whole sign-off
run was stopped before the routing check. The ECO now counts the signal nets with wires before and after
and keeps its layout only if none was lost; otherwise, when nothing was changed, or when the worse of setup
and hold does not improve (nor the limit misses fall with setup and hold held), the routed input stands as
8_route. With the form as it is, the routed input always stands, so the top's figures are those of the
detailed route alone. A working ECO on the routed top (a new session with guides for every net and the old
wires kept, or a metal-only ECO as its own flow variant) is open.

What the ECO would change on top17: the clock pins of two ring_clk synchronizer first stages read over 60 ps
at SS (u_core_reset_to_ring.meta_q, placed 87 um from its leaf toward the core reset's source, and
u_rsp_crossing.u_ack_sync.meta_q); no other ring_clk leaf lay nearer, so each would move beside the other
registers of its leaf, next to its second stage, with two Vt swaps and 21 hold buffers.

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
