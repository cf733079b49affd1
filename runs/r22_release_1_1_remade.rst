r22: make signoff from a clean clone of 5d1ac30 (release 1.1, made again)
=========================================================================

A fresh clone of commit 5d1ac30 (branch r22) at /var/cache/rel22/main, beside the specification lock (the
clone's parent folder holds the lock, as the project's checkout does), with an empty build folder. One
invocation of make, ``make -j4 SIGNOFF_CORES=6 signoff``, started at 02:05 UTC on 2026-12-26 and ended at
06:28 UTC (4 h 23 min) with exit status 0. The OpenROAD stages run at the thread counts pinned in the
Makefile (pipe and engine 4, top 8, B0 rounds 4, views 4), synthesis at 4, sign-off runs at 6. For the first
80 minutes a --release run of bfc_top_b1 on r21's build (below) ran beside it at four cores. The layout
pictures of the engine and the top were drawn afterwards in the clone (make build/bfc_rebuild/8_route.png
build/bfc_top/8_route.png), which rebuilt nothing else.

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

What changed from r21
---------------------

Commit 5d1ac30 differs from f625725 (r21) in three places, and in nothing that any sign-off configuration,
constraint or RTL file reads:

- **The top's spare groups are sized per place** (flow/bfc_top/spares.tcl), the third attempt at the top's
  spare share after r19 and r21. A group away from every place that ECO-1 patches holds the smallest AOI and
  OAI (AOI21xp5, OAI21xp5 in place of AOI22xp5, OAI22xp5) and its two inverters are INVxp67 and INVx1, all
  three of one footprint; a group at a place keeps the AOI22 that each place's part of the patch takes and
  holds the small OAI, which the patch does not take; only the four groups by the counters of pipes 0 and 1,
  where the counter reset head takes an INVx2, keep INVx2. The extra gates at the places are r21's. Spare
  area at global placement: 36.9 um2 (r21: 37.7).
- **ECO-1's spare table gives each taken spare to one place** (eco/b1/bfc_top.tcl). Each part of the patch
  names its place when it is done (the dispatch's part with the response crossing and the status bit; the
  counter reset head with pipe 0's counters; each pipe's saturation; the ring node), and a repeater belongs to
  no place. A place's row counts what its own part took, against the spares within 20 um of its registers
  that no other part took; the stage prints how many kinds are short of twice. r21's table counted every take
  inside a place's box at that place, so the ring node's row read the dispatch's takes.
- **The partitions' mirroring step runs in a process of its own** (flow/scripts/cts.tcl ends with
  6_1_cts.odb after its detailed placement; flow/scripts/cts_mirror.tcl reads that database, runs
  optimize_mirroring and the stage's reports and writes 6_cts.odb). See below.

Why the engine's tree stage did not repeat
------------------------------------------

r19b and r21b, the same commit's engine flow at four threads from the same 5_place.odb, parted at the tree
stage's last step (6,618 and 6,619 cells mirrored). Two more runs of r21's cts.tcl on r21b's 5_place.odb, in
scratch folders at four threads side by side, with a write_db before and after optimize_mirroring:

======================================  ===================  ===================
                                        run a                run b
======================================  ===================  ===================
database before optimize_mirroring      md5 e03a525a         md5 e03a525a
cells mirrored                          6,617                6,619
6_cts.odb                               md5 8b26e2da         md5 ad52e164 (r21b's)
======================================  ===================  ===================

So the database entering the step was the same to the byte, and the step itself parted, inside the tree
stage's process. optimize_mirroring run in a new process on run a's database as read from the file mirrored
6,617 cells and wrote the same database (md5 f432ea04) in four runs, at one thread and at four. The step's
result depends on the state that the process had built up before it, not on its input or the thread count.
The OpenROAD project merged a change titled "dpl: make optimize_mirroring deterministic" (pull request
10573, June 2026); the installed OpenROAD (26Q2) behaves as above and is used as it is.

With the step in a process of its own (commit 5d1ac30's cts.tcl and cts_mirror.tcl), two scratch runs from
r21's 5_place.odb of each partition gave:

==============  ====================  ====================  =============================================
Partition       6_1_cts.odb           6_cts.odb             against r21
==============  ====================  ====================  =============================================
bfc_rebuild     e03a525a, e03a525a    8b26e2da, 8b26e2da    6,617 mirrored (r21b 6,619): a new layout
bfc_pipe        57b88b86, 57b88b86    7e08615f, 7e08615f    7,711 mirrored: r21a's 6_cts.odb to the byte
==============  ====================  ====================  =============================================

The other three optimize_mirroring calls (the partitions' and the top's placement, the top's tree stage)
stay in their stages' processes: they repeated in every pair of runs compared (the partitions' 5_place.odb
in r19 and r21, and two scratch runs of r21's top tree stage at eight threads, which wrote r21's 6_cts.odb,
md5 fe4871fd, both times).

The engine's new tree stage was taken on through route in a scratch worktree before the release (global
route, detailed route, the timing ECO, final): setup +49.8 ps and hold +3.8 ps at the stage's own report
(r21b: +50.2 and +1.6 ps), and the ECO found nothing to change.

The top's new spares before the release
---------------------------------------

A scratch worktree of 5d1ac30 on r21's partitions (their databases and views copied, the top rebuilt from
global placement to B1 at the pinned eight threads) gave, before the clone reached the top: spare area 36.95 of
1,803.0 um2 of routed standard cells at A0 (2.049%, the same measure as sign-off's cell_area_um2, which it
matches on r21's top: 37.69 of 1,804.7 um2), and in B1's metal-only stage 89 spares taken, 0 kinds short of
twice at their place in the new table, 0 cells differing, 0 markers. That copy is not a release result.

Layouts
-------

The pipe's layout is r21a's to the byte (6_cts.odb md5 7e08615f, 8_route.def md5 71ae9d85): its mirroring
step gives the same result in a process of its own as in the tree stage's. The engine (r22b) is a new layout
from its tree stage's mirroring step on (6,617 cells mirrored), and the same to the byte as the scratch
worktree's run before the release (6_cts.odb md5 8b26e2da, 8_route.def md5 de4f9d7d): the four runs of the
new stage on this input (two scratch runs, the worktree and the release) gave one database, and the two
routes one layout. The top (top28) is new, with the new spares and the new engine's views. B0's rounds
changed nothing in the partitions; at the top they swapped one buffer to a slower Vt for hold and added
three hold buffers, eight nets touched, routed with 0 markers
and every untouched wire kept (r21: no change).

================  ==============  ==============  ==============  ====================================
Level             r21             r22             spare cells     hold buffers in the database
                  routed cells    routed cells                    (tree stage / routed), r21 in brackets
================  ==============  ==============  ==============  ====================================
bfc_pipe          23,190          23,190          714             1,444 / 1,640 (the same)
bfc_rebuild       18,423          18,316          406             746 / 775 (746 / 884)
bfc_top           13,620          13,854          406             3,223 / 3,722 (3,265 / 3,488)
================  ==============  ==============  ==============  ====================================

Hold buffers are counted in the databases with scripts/count_hold_buffers.tcl.

Spare cells
-----------

=============  ======  =====  ==========  ===================  ==========================================
Level          Groups  Cells  Area (um2)  Cell area, routed    Share
=============  ======  =====  ==========  ===================  ==========================================
bfc_pipe       51      714    70.6        4,015.4 um2          1.76%
bfc_rebuild    29      406    40.2        2,490.0 um2          1.61%
bfc_top        22      406    36.95       1,822.7 um2          **2.03%** (r21: 2.09%, r19: 2.03%)
=============  ======  =====  ==========  ===================  ==========================================

Cell area is sign-off's cell_area_um2 of each A0 whole run; the spare area is the sum of the spare cells'
areas in the routed database (scratch count; on r21's top it gives 37.69 of 1,804.7 um2, the figures
recorded there). The third attempt cut the top's spare area by 0.74 um2, as computed before the run, and
the top's cell area rose by 18 um2 with the new engine's views (42 fewer hold buffers at the tree stage,
234 more at routing), so the share fell from 2.09% to 2.03%, still over the plan's 2%. Three different
attempts have now missed: r19's mix, r21's extras cut to twice the patch at each place, and r22's variants
sized per place. What binds, as computed from the cells' footprints: a group of the smallest mix that the
plan's list allows (TIELOx1, NAND2, NAND4, NOR2, NOR4, AND2, AND4, two inverters of one footprint, BUFx2,
BUFx3, AOI21, OAI21, SDFHx1) takes 1.283 um2, of which the scan flop 0.365; the 22 groups that a lattice
40 um apart needs over the 776 um strip and the 154 um column take 28.2 um2 (1.55% of this top); and twice
ECO-1's patch at each pipe's counters, where the patch takes eight NOR4 and two AND4 and the lattice brings
two or three groups, needs 56 extra NOR4 and 8 extra AND4 (5.7 um2). With the dispatch's and the node's
extras, the floor is about 36 um2, 2% of a top of 1,800 um2; the top's cell area has moved between 1,805 and
1,923 um2 from build to build with its hold buffers. The item stays pending (signoff/pending,
plan:bfc_top_spare_share), with this figure.

ECO-1's patch at each place (metal_eco.log of B1's stage): what the place's own part took, against the
spares within 20 um of its registers that no other part took (a repeater is no place's):

=============  =========================================================================================
Place          Taken / held
=============  =========================================================================================
counters 0     NOR4 8/16, AND4 2/4, AND2 2/4, AOI22 1/2, INVx1 1/3, INVx2 1/2, BUFx2 2/5, SDFH 1/3
counters 1     NOR4 8/24, AND4 2/6, AND2 1/5, AOI22 1/3, INVx1 1/3, BUFx2 1/5
counters 2     NOR4 8/25, AND4 2/7, AND2 1/5, AOI22 1/3, INVx1 1/4, BUFx2 1/5
counters 3     NOR4 8/16, AND4 2/4, AND2 1/3, AOI22 1/2, INVx1 1/2, BUFx2 1/3
dispatch       AND2 4/9, BUFx3 2/8, INVx1 2/7, NAND4 1/5, NOR2 1/5, NOR4 1/4, SDFH 1/5
ring node      AND4 4/9, NAND4 2/5, AOI22 1/2, BUFx2 1/3, INVx1 1/4, NAND2 1/4, NOR2 1/3, NOR4 1/3
repeaters      BUFx3 5 (the clear pulse and the engine's reset along the strip)
=============  =========================================================================================

Every kind at every place is held at least twice (the stage prints "0 kinds short of twice"). The ring
node's row no longer counts the dispatch's takes, which r21's measure did.

B1 by the metal-only stage
--------------------------

::

    metal_eco: 54187 cells at the start, 54187 now, 0 differ
    metal_eco: 89 spares taken, 266 nets changed, wires of 179 removed
    metal_eco: the detailed route ended with 0 markers
    metal_eco: of 14114 untouched routed nets, 14051 kept their wires exactly, 63 were routed again beside
    the change and 0 lost their wires

The counters' paths, func at the slow corner, clk at 888.9 ps, each top on its own SPEF and B0's views
(scripts/counter_paths.tcl, which now also gives the worst path other than valid_q's D: scratch STA, without
sign-off's derates and uncertainty, for comparison only):

======================================================  ==========  ==========
Path                                                    B0          B1
======================================================  ==========  ==========
worst path into any counter register or its clock gate  +169.4 ps   +136.2 ps (valid_q D, pipe 2)
worst path other than valid_q D (the step path)         +169.4 ps   +168.3 ps
worst valid_q D (the new lookahead)                     +367.8 ps   +136.2 ps
                                                        (pipe 0)    (pipe 2)
worst hold at a counter register (fast corner)          +18.7 ps    +18.4 ps
======================================================  ==========  ==========

The step path is the same path in B0 and B1 (g_counters[2] return_out_select[0] to g_counters[1]
return_out_data[11]), 1.1 ps apart (review R3-2). In this layout the lookahead into pipe 2's valid_q, from
u_pipe2's res_hit through the patch's buffer and four gates, is B1's worst counter path (r21: +199.8 ps).

Sign-off
--------

Whole runs with --record, then with --release, in build/signoff/NAME and build/release/NAME of the clone
(runs/signoff/r22_NAME_summary.txt and r22_NAME_release.txt are excerpts written by scripts/signoff_excerpt.py
from each run's report; runs/signoff.csv is as the recorded runs rewrote it):

==============  ==============================  ==============================  =========================
Configuration   Whole run, --record             --release                       Setup, hold
==============  ==============================  ==============================  =========================
bfc_pipe        SIGNOFF PASS, 29 pass, 5 n/a    SIGNOFF PASS, 30 pass, 4 n/a    +94.9 ps, +3.7 ps
bfc_rebuild     SIGNOFF PASS, 29 pass, 5 n/a    SIGNOFF PASS, 30 pass, 4 n/a    +53.6 ps, +3.8 ps
bfc_top         SIGNOFF PASS, 30 pass, 4 n/a    SIGNOFF PASS, 31 pass, 3 n/a    +71.0 ps, +12.1 ps
bfc_pipe_b0     SIGNOFF PASS, 29 pass, 5 n/a    SIGNOFF PASS, 30 pass, 4 n/a    +57.9 ps, +3.7 ps
bfc_rebuild_b0  SIGNOFF PASS, 29 pass, 5 n/a    SIGNOFF PASS, 30 pass, 4 n/a    +16.6 ps, +3.8 ps
bfc_top_b0      SIGNOFF PASS, 30 pass, 4 n/a    SIGNOFF PASS, 31 pass, 3 n/a    +34.0 ps, +12.1 ps
bfc_top_b1      SIGNOFF PASS, 30 pass, 4 n/a    SIGNOFF PASS, 31 pass, 3 n/a    +33.5 ps, +12.2 ps
==============  ==============================  ==============================  =========================

Lock passes in all fourteen runs. The not-applicable items are antenna (the kit has no antenna rules), rebuilt
and faults (none listed), levels at the partitions, and record in a recorded run. Mutants: pipe 30 of 30 and
19 of 20 (survivor 107); engine 28 of 30 and 18 of 20 in the whole run (survivors 6, 12, 90, 112) and 29 of 30
in the release run, which set mutant 12 aside by the command's rule, as both of r21's runs did; top and B1
27 of 30 and 20 of 20 (survivors 3, 18, 21). tb/README.rst argues every one of these survivors. Coverage above
99% of lines and branches at every level. Power A0 / B0: pipe 68.58 / 70.30 mW, engine 55.95 / 57.09 mW, top
333.58 / 341.71 mW, B1 341.71 mW; IR drop alone A0 / B0: pipe 0.70 / 0.73%, engine 0.99 / 1.03%, top 0.73 /
0.75%.

The worst holds are inside the partitions at FF: the pipe's +3.7 ps (l3_key_q[11] to the scan-in of
l5_bank_q[3], as in r21) and the engine's +3.8 ps (spare flop spare_26_flop to the scan-in of its successor
on the chain; r21b: +1.6 ps on the same path). The top's worst hold is +12.1 ps (key3_tag[2] into u_pipe3;
r21: +2.9 ps on key0_data[102] into u_pipe0).

A --release run of bfc_top_b1 on r21's build (its clone, /var/cache/rel/main) with the row
plan:bfc_top_spare_share in signoff/pending gave SIGNOFF PASS (31 passed), so the row, which names no
configuration's check, leaves the verdicts as they were; the row was then taken out of that clone again.

Project checks
--------------

=====================  ==========================================  ==========================================
Check                  A0                                          B0 / B1
=====================  ==========================================  ==========================================
flat timing            FLAT PASS: func SS setup +53.6 ps (inside   B0 FLAT PASS +16.6 ps (inside the engine),
                       the engine), FF hold +3.7 ps (inside a      hold +3.7 ps; B1 FLAT PASS +16.6 ps, hold
                       partition); shift passes                    +3.7 ps (runs/signoff/flat_timing_*top28)
scan shift             every chain of the three levels shifts      the same at B0 and at B1
four-state run         FOURSTATE PASS                              B1's RTL: FOURSTATE PASS
SLVT                   pipe 12.03%, engine 17.11%, top 4.99%       the same; B1 top 4.99%
utilization            52.38% (52%), 54.30% (54%)                  outlines frozen
channels               2.214, 2.376 um; south strip 9.72 um        outlines frozen
IR sums                worst 1.686% (VSS, engine and top)          B0 and B1 1.746% (VSS, engine and top)
ECO budget                                                         pipe and engine 0; top 3 added (0.022%)
grid unchanged                                                     46,228, 37,294 and 50,727 shapes the same
counters' unit bench                                               on B1's routed netlist: BENCH PASS
hand-off                                                           A0, B0 and B1 views and manifests written
=====================  ==========================================  ==========================================

Open after r22
--------------

- The top's spare share is 2.03% (36.95 of 1,822.7 um2), over the plan's 2% after three attempts: pending
  (signoff/pending, plan:bfc_top_spare_share).
- flow/scripts/eco.tcl lacks the metal-only stage's handling of the tree's tapered vias (r20).
- The mutants check set the engine's mutant 12 aside in one run and not in the other, on the same inputs.


