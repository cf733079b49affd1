r04: outlines from the first placed runs
========================================

With SPILL_N at 20 and the rebuild engine's netlist of the day, both partitions were sized again by the rule
in the floorplan document: 1.12 times the scan netlist's cell area, plus taps and SRAMs, over the target.
The setup margin went to 50 ps at the same time (r03).

==========================  ===================  ===================  ===================
Figure                      bfc_pipe, r04a       bfc_rebuild, r04b    bfc_rebuild, r04c
==========================  ===================  ===================  ===================
Die                         152.28 x 152.28      137.70 x 152.28      139.32 x 152.28
Core area                   22,536 um2           20,347 um2           20,591 um2
Scan netlist cell area      3,471 um2            2,317 um2            2,317 um2
Placed cell area            3,541 um2            2,325 um2            2,338 um2
Utilization, placed         50.48%               53.27%               52.71%
Expected routed (+12%)      52.0%                54.6%                54.0%
Setup WNS, SS               +190.7 ps            +52.4 ps             +58.2 ps
Setup WNS, SS, B0           +153.7 ps            +15.4 ps             +21.2 ps
==========================  ===================  ===================  ===================

The pipe at SPILL_N = 20 on the first 150.12 um die had placed at 51.95% (r02), which leaves no room for the
clock tree and the hold buffers, so its die grew to 152.28 um. The rebuild engine was first given a die of
the pipe's height and the width that its earlier netlist needed. Its RTL then grew by 166 flops, and the
placed core came out at 53.27%, which points to 54.6% after routing. One more column of sites (1.62 um)
brought the expectation back to 54.0%.

The growth from placement to routing is an estimate until a partition is routed. The floorplan check allows
a placed design 0 to 3 points below the target, and both are inside that window.
