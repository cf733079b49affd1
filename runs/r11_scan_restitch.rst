r11: scan chains stitched along the clock tree
==============================================

The partitions' two chains are stitched by position after global placement, in vertical strips. Once the
tree is built, neighbours in a strip often hang on leaves of different clock gates, and hold repair then
buffers the link. On the pipe (r09a) 3,674 of the 4,935 hold buffers of the tree stage sat on SI pins.

flow/scripts/restitch.tcl stitches the chains again after the tree and before repair: each chain takes whole
gate groups and ungated leaves from west to east, runs through each gated group once, orders leaves and
flops by nearest neighbour and 2-opt, and ends on the flops nearest its scan pins whose clock lies within
15 ps of the mean at both corners (never a synchronizer's first stage). The trial ran on copies of the
partitions' placed databases (commit 1e4567a's flow), through the detailed route, without the ECO stage.
The routed figures come from an extraction and STA of 8_0_route with the flow's SDC (scan_en free).

====================================  ============  ============  ============  ============
Figure                                pipe before   pipe after    engine before engine after
====================================  ============  ============  ============  ============
Gate changes along the chains         n/a           14 and 19     n/a           5 and 5
SI wire                               20.4 mm       15.5 mm       7.5 mm        5.2 mm
Hold buffers at the tree stage        4,935         1,425         1,214         444
Hold buffers, routed                  5,211         1,595         1,340         454
Cells, routed                         25,960        22,346        18,516        17,626
Setup / hold WNS, routed (ps)         83.6 / -2.4   90.1 / +1.0   55.9 / +2.8   58.6 / +0.7
Standard-cell area                    4,194.8 um2   3,931.5 um2   2,492.2 um2   2,427.2 um2
Utilization, routed                   51.89%        50.75%        53.46%        53.14%
====================================  ============  ============  ============  ============

Both detailed routes ended with 0 markers, the chain checks of check_floorplan.tcl passed, and
scripts/scan_shift.sh shifted through both chains of each re-stitched partition. About 1,170 of the pipe's
remaining tree-stage hold buffers sit on input ports (key_data, upd_key, upd_word and others), whose
minimum input delay of 0 counts from the mean arrival; the order of the chains cannot help those.

The pipe's utilization then falls outside the point that its outline allows (52%, 51 to 53). Its core would
have to be about 3.7 um narrower (about 150.7 um) to come back to 52%, which changes the pipe's outline
and with it the top's die. The re-stitch is therefore in the flow behind SCAN_RESTITCH = 1, off by default,
until both outlines are derived again from re-stitched runs. The top uses the same script on its own
chains 10 and 11 (top18, see top_06_eco.rst).

Register skew
-------------

The pipe's 66.7 ps of register skew (65.0 ps in our STA) comes from the clock gates, not the leaves. The
tree builder puts the 31 gates on its macro tree (CTS-0011), clusters up to four of them within 168 um
(CTS-0029) and balances with whole delay buffers. Key-queue gates 4 to 6 share a cluster with spill gate 18,
about 50 um away, get no delay buffer, and their registers arrive about 41 ps before the mean (332 against
373 ps at SS); table, seed and some spill groups arrive up to about 15 ps late.

===========================================  =====================================
Tree setting (copies of the pipe)            Register latency spread, tree estimate
===========================================  =====================================
Current settings                             60.3 ps
-balance_levels                              60.3 ps (the same tree)
Leaves of 30 um and 16 sinks                 60.3 ps
-macro_clustering_max_diameter 20            43.2 ps
===========================================  =====================================

The last also cut the mean latency from 370 to 318 ps, but setup at the tree stage fell to +47.8 ps and
hold buffers rose to 1,456; it was not routed. -macro_clustering_size 1 crashed the tool (segmentation
fault). Not adopted yet.
