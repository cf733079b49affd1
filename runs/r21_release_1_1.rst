r21 and top27: make signoff from a clean clone of f625725 (release 1.1)
=======================================================================

A fresh clone of commit f625725 at /var/cache/rel/main, beside the specification lock (the clone's parent
folder holds the lock, as the project's checkout does), with an empty build folder. One invocation of make,
``make -j4 SIGNOFF_CORES=6 signoff``, started at 20:38 UTC on 2026-12-25 and ended at 00:23 UTC on
2026-12-26 (3 h 45 min) with exit status 0. The OpenROAD stages run at the thread counts pinned in the
Makefile (pipe and engine 4, top 8, B0 rounds 4, views 4), synthesis at 4, sign-off runs at 6. A copy of
the top's flow ran in the project's checkout at the same time (below), so the machine carried both for the
first hour.

Commit f625725 differs from r19's commits in the top's spare groups only (flow/bfc_top/spares.tcl): the extra
gates by ECO-1's places are cut to what the patch needs twice over, and pipe 0's counters get one BUFx3 more,
which r19 left one short of twice. The partitions' flows and every sign-off configuration are as in r19.

The verdict list at the end of make reads the fourteen reports::

    build/signoff/bfc_pipe                       PASS     bfc_pipe (whole run)
    build/signoff/bfc_rebuild                    PASS     bfc_rebuild (whole run)
    build/signoff/bfc_top                        PASS     bfc_top (whole run)
    build/signoff/bfc_pipe_b0                    PASS     bfc_pipe_b0 (whole run)
    build/signoff/bfc_rebuild_b0                 PASS     bfc_rebuild_b0 (whole run)
    build/signoff/bfc_top_b0                     PASS     bfc_top_b0 (whole run)
    build/signoff/bfc_top_b1                     PASS     bfc_top_b1 (whole run)
    build/release/bfc_pipe                       PASS     bfc_pipe (release)
    build/release/bfc_rebuild                    PASS     bfc_rebuild (release)
    build/release/bfc_top                        PASS     bfc_top (release)
    build/release/bfc_pipe_b0                    PASS     bfc_pipe_b0 (release)
    build/release/bfc_rebuild_b0                 PASS     bfc_rebuild_b0 (release)
    build/release/bfc_top_b0                     PASS     bfc_top_b0 (release)
    build/release/bfc_top_b1                     PASS     bfc_top_b1 (release)
    SIGNOFF VERDICTS PASS: 14 runs

Layouts
-------

The pipe's layout is r19a's to the byte (8_route.def md5 sum 71ae9d85). The engine's placement is r19b's
(5_place.def the same), at the same thread count, but the two runs part at the tree stage's last detailed
placement, which mirrored 6,619 cells here and 6,618 in r19b; from there the global route differs (71 hold
buffers inserted here, 34 in r19b). The cause was not found: that stage did not repeat exactly on the engine,
though it did on the pipe. So the engine (r21b), its views and the top (top27) are new layouts. B0's rounds
change nothing at any level (0 new, resized or moved cells, 0 Vt swaps): B0 is A0's layouts timed at 888.9 ps.

================  ==============  ==============  ==============  ====================================
Level             r19 (1.1 dev)   r21 (release)   spare cells     hold buffers in the database
                  routed cells    routed cells                    (tree stage / routed)
================  ==============  ==============  ==============  ====================================
bfc_pipe          23,190          23,190          714             1,444 / 1,640 (r19: the same)
bfc_rebuild       18,424          18,423          406             746 / 884 (r19: 746 / 885)
bfc_top           15,225          13,620          406 (r19: 425)  3,265 / 3,488 (r19: 3,452 / 5,035)
================  ==============  ==============  ==============  ====================================

Hold buffers are counted in the databases with scripts/count_hold_buffers.tcl; the resizer's messages are not
counts of cells (run record r19, Correction). The top's 1,547 fewer hold buffers than r19 come with the new
engine views: its tree stage found 2,625 endpoints below the hold margin (r19: 2,769) and made 3,265 buffers,
and its global route added 223 (r19: 1,475). The copy of this commit's top on r19's partitions (below) made
3,451 and 1,473, as r19 did, so the spare change is not the cause.

Spare cells
-----------

=============  ======  =====  ==========  ===================  =====================
Level          Groups  Cells  Area (um2)  Cell area, routed    Share
=============  ======  =====  ==========  ===================  =====================
bfc_pipe       51      714    70.6        4,015.4 um2          1.76%
bfc_rebuild    29      406    40.2        2,497.6 um2          1.61%
bfc_top        22      406    37.7        1,804.7 um2          **2.09%** (r19: 2.03%)
=============  ======  =====  ==========  ===================  =====================

The top's spare area fell from 39.1 to 37.7 um2, but its routed standard-cell area fell more (1,922.5 to
1,804.7 um2, mostly the 1,547 hold buffers above), so its share rose from 2.03% to 2.09%, over the plan's 2%.
The share is bound from below by two demands of the plan on a top with so little logic: spare groups at most
40 um apart over the 776 um strip and the 154 um ring column need 22 groups, which with one scan flop each take
29.2 um2 (1.62% of this top's cells) before any extra gate; and ECO-1's patch held twice over at each pipe's
counters needs 16 NOR4 within 20 um of each counter bank, where the lattice brings two or three, so about 52
extra NOR4 (4.6 um2) and the AND4, AND2, buffers and the dispatch's and node's gates on top. With every extra
cut to the twice rule, as this build does, the floor is about 36 um2, which is 2% of a top of 1,800 um2; the
top's cell area moves by 6% from build to build with its hold buffers. Two attempts (r19 and this one) have
missed the 2% by 0.03 and 0.09 points; the item stays open (README, open items).

ECO-1's patch at each place, taken against available within 20 um of the place's registers (metal_eco.log of
B1's stage):

=============  =========================================================================================
Place          Taken / within 20 um
=============  =========================================================================================
counters 0     NOR4 8/17, AND4 2/5, AND2 2/5, AOI22 1/3, INVx1 1/3, INVx2 1/3, BUFx2 2/5, BUFx3 2/4,
               SDFH 1/3
counters 1     NOR4 8/24, AND4 2/6, AND2 2/6, AOI22 1/3, INVx1 1/3, INVx2 1/3, BUFx2 2/6, SDFH 1/3
counters 2     NOR4 8/25, AND4 2/7, AND2 1/5, AOI22 1/4, INVx1 1/4, BUFx2 1/5
counters 3     NOR4 8/16, AND4 2/4, AND2 1/3, AOI22 1/2, INVx1 1/2, BUFx2 1/3
dispatch       AND2 4/10, AND4 4/12, NAND4 3/8, NOR4 2/6, NOR2 2/7, NAND2 1/7, AOI22 1/6, INVx1 3/9,
               BUFx2 1/6, BUFx3 4/10, SDFH 1/6
ring node      AND2 4/5, AND4 4/9, NAND4 3/5, NOR4 2/3, NOR2 2/4, NAND2 1/4, AOI22 1/3, INVx1 3/5,
               BUFx2 1/3, BUFx3 2/5, SDFH 1/3
=============  =========================================================================================

Pipe 0's BUFx3 is now held twice (2 of 4; r19: 2 of 3). The ring node's row reads four kinds short of twice
(AND2, NAND4, NOR4, INVx1): in this layout one ring-node register, answer_seq_q[2][6], stands in the south strip
at (7.2, 1.4) um, so the node's box (its registers' bounds and 20 um) reaches down over the dispatch, and the
spares that the dispatch's part of the patch took count in the node's row too. The node's own part of the
patch (the twelve spares taken beside u_ring_node registers: AND4 4, NAND4 2, NOR4 1, NOR2 1, NAND2 1, AOI22 1,
INVx1 1, BUFx2 1) is held at least twice in every kind within that box (9, 5, 3, 4, 4, 3, 5 and 3). The
table's measure, one box per place with overlaps counted in both, is the patch script's; a measure that gives
each taken spare to one place is not written yet (open item).

B1 by the metal-only stage
--------------------------

::

    metal_eco: 89 spares taken, 265 nets changed, wires of 178 removed
    metal_eco: 53940 cells at the start, 53940 now, 0 differ
    metal_eco: the detailed route ended with 0 markers
    metal_eco: of 13881 untouched routed nets, 13833 kept their wires exactly, 48 were routed again beside
    the change and 0 lost their wires

The counters' paths, func at the slow corner, clk at 888.9 ps, each top on its own SPEF and B0's views
(scripts/counter_paths.tcl: scratch STA, without sign-off's derates and uncertainty, for comparison only):

======================================================  ==========  ==========
Path                                                    B0          B1
======================================================  ==========  ==========
worst path into any counter register or its clock gate  +165.7 ps   +165.1 ps
worst valid_q D (the new lookahead)                     +273.5 ps   +199.8 ps
                                                        (pipe 0)    (pipe 2)
worst hold at a counter register (fast corner)          +19.0 ps    +19.3 ps
======================================================  ==========  ==========

The step path is the same path (g_counters[3] return_out_select[2] to g_counters[2] return_out_data[42]) with
0.6 ps between B0 and B1 (review R3-2).

Sign-off
--------

Whole runs with --record, then with --release, in build/signoff/NAME and build/release/NAME of the clone
(runs/signoff/r21_NAME_summary.txt and r21_NAME_release.txt are excerpts written by scripts/signoff_excerpt.py
from each run's report; runs/signoff.csv is as the recorded runs rewrote it):

==============  ==============================  ==============================  =========================
Configuration   Whole run, --record             --release                       Setup, hold
==============  ==============================  ==============================  =========================
bfc_pipe        SIGNOFF PASS, 29 pass, 5 n/a    SIGNOFF PASS, 30 pass, 4 n/a    +94.9 ps, +3.7 ps
bfc_rebuild     SIGNOFF PASS, 29 pass, 5 n/a    SIGNOFF PASS, 30 pass, 4 n/a    +51.1 ps, +1.6 ps
bfc_top         SIGNOFF PASS, 30 pass, 4 n/a    SIGNOFF PASS, 31 pass, 3 n/a    +61.0 ps, +2.9 ps
bfc_pipe_b0     SIGNOFF PASS, 29 pass, 5 n/a    SIGNOFF PASS, 30 pass, 4 n/a    +57.9 ps, +3.7 ps
bfc_rebuild_b0  SIGNOFF PASS, 29 pass, 5 n/a    SIGNOFF PASS, 30 pass, 4 n/a    +14.1 ps, +1.6 ps
bfc_top_b0      SIGNOFF PASS, 30 pass, 4 n/a    SIGNOFF PASS, 31 pass, 3 n/a    +24.0 ps, +2.9 ps
bfc_top_b1      SIGNOFF PASS, 30 pass, 4 n/a    SIGNOFF PASS, 31 pass, 3 n/a    +22.4 ps, +3.0 ps
==============  ==============================  ==============================  =========================

Lock passes in all fourteen runs. The not-applicable items are antenna (the kit has no antenna rules), rebuilt
and faults (none listed), levels at the partitions, and record in a recorded run. Mutants: pipe 30 of 30 and
19 of 20 (survivor 107), engine 29 of 30 and 18 of 20 (survivors 6, 90, 112), top and B1 27 of 30 and 20 of 20
(survivors 3, 18, 21), the same survivors that tb/README.rst argues. Coverage above 99% of lines and branches
at every level. Power A0 / B0: pipe 68.58 / 70.30 mW, engine 55.95 / 57.09 mW, top 333.59 / 341.72 mW, B1
341.73 mW; IR drop alone A0 / B0: pipe 0.70 / 0.73%, engine 0.96 / 1.00%, top 0.73 / 0.75%.

The top's worst hold in sign-off (+2.9 ps, FF) and flat (+2.0 ps, FF) is a key input port into pipe 0's first
register (key0_data[102] to u_pipe0 l0_key_q[102]), which rests on the minimum input delay of 0 (doc
integration notes). The engine's worst hold (+1.6 ps, FF) is inside the engine, from the spare flop
spare_26_flop to the scan-in of u_peel_state1.pending_addr[3], its successor on the chain.

Project checks
--------------

=====================  ==========================================  ==========================================
Check                  A0                                          B0 / B1
=====================  ==========================================  ==========================================
flat timing            FLAT PASS: func SS setup +51.0 ps (inside   B0 FLAT PASS +14.0 ps (inside the engine),
                       the engine), FF hold +2.0 ps (key port      hold +2.0 ps; B1 FLAT PASS +14.0 ps, hold
                       into pipe 0); shift passes                  +2.1 ps (runs/signoff/flat_timing_*top27)
scan shift             every chain of the three levels shifts      the same at B0 and at B1
four-state run         FOURSTATE PASS                              B1's RTL: FOURSTATE PASS
SLVT                   pipe 12.03%, engine 17.01%, top 5.07%       the same; B1 top 5.07%
utilization            52.38% (52%), 54.34% (54%)                  outlines frozen
channels               2.214, 2.376 um; south strip 9.72 um        outlines frozen
IR sums                worst 1.660% (VSS, engine and top)          B0 and B1 1.719% (VSS, engine and top)
ECO budget                                                         0 added or moved at every level (0.000%)
grid unchanged                                                     46,228, 37,294 and 50,727 shapes the same
counters' unit bench                                               on B1's routed netlist: BENCH PASS
hand-off                                                           A0, B0 and B1 views and manifests written
=====================  ==========================================  ==========================================

The top copy in the project's checkout
--------------------------------------

While the partitions of the clone were built, the project's checkout (which held r19's databases) ran the top
from global placement to B1 on r19's partitions with this commit's spares (``make b1``), to see the new
groups and the patch before the clone reached them: spare area 37.7 um2 at global placement, every kind at
every place held twice in B1's table (the ring node's box did not reach the strip there), 0 markers, and
setup +10.5 ps and hold +20.0 ps at B0 in a ``--only timing`` run. That copy is not a release result.

Open after r21
--------------

- The top's spare share is 2.09% (37.7 of 1,804.7 um2), over the plan's 2% (above).
- The ring node's row in the patch's spare table counts the dispatch's takes where the two boxes overlap.
- flow/scripts/eco.tcl lacks the metal-only stage's handling of the tree's tapered vias (r20).
