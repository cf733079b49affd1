r02: pipe cell count against SPILL_N
====================================

The plan sets SPILL_N from the first placed pipe, to the value that brings it nearest 21,000 cells. We ran
the pipe to placement with 8 and 20 entries, each from a copy of the package under build/, beside the run at
16 (r01). Die 150.12 um square, setup margin 20 ps.

==========  =============  ==============  =======  ================  ============  =========  ========
SPILL_N     Synthesized    Placed cells    Flops    Placed cell area  Utilization   WNS, SS    WNS, B0
==========  =============  ==============  =======  ================  ============  =========  ========
8           14,662         15,172          3,959    2,630 um2         47.78%        +118.1 ps  +81.1 ps
16 (r01)    17,396         17,902          5,023    3,241 um2         50.57%        +151.4 ps  +114.4 ps
20          18,590         19,292          5,555    3,543 um2         51.95%        +176.0 ps  +139.0 ps
==========  =============  ==============  =======  ================  ============  =========  ========

Synthesized counts include the ten SRAMs; placed counts leave out SRAMs and taps. From 8 to 20 each entry
adds 343 placed cells and 76 um2 of placed cell area. Reaching 21,000 would take 25 entries, beyond the
accepted range of 8 to 20, so 20 brings the pipe nearest. The package was set to 20 after this run.

The run at 16 was synthesized from an earlier state of the pipe's RTL than the other two (the key-table
queue changed in between), so the per-entry figure comes from 8 and 20 alone. With 20 entries the placed
pipe fills 51.95% of this core before the clock tree and hold buffers, too much for the 52% target on the
routed design, which r04 answers with a larger outline.
