r19 and top26: release 1.1's base with spare cells, B0 on it, and revision B1 by its metal-only stage
=====================================================================================================

Release 1.1 puts spare groups into every level and makes ECO-1 (saturating counters and CLEAR_COUNTERS) as
revision B1, a metal-only change on B0's routed top. This record covers the first build of that base, made
in the project's checkout from make, at the thread counts pinned in the Makefile (partitions 4, top 8, B0
rounds 4, views 4). It is a development build and not the release: the release is one `make signoff` from a
clean clone, which was not made in this run.

How the run was made
--------------------

The flow scripts were those of commits faee5fc to 6b16bf1 (spare cells, B1's rules, the metal-only stage).
The build folder held release 1.0's databases to start with, so make began each level at its first changed
stage:

- Each partition from synthesis, since its config.mk gained SPARE_PERCENT. Both partitions ran global
  placement twice, because flow/scripts/spares.tcl was split into a partition part and a top part
  (flow/bfc_top/spares.tcl) while they routed. The partition part did not change, and the pipe's second
  global placement and placement gave the same figures as its first (HPWL 182,151.0 um, worst slack
  +78.4 ps after placement), so its later stages were marked up to date with ``make -t``; the engine ran
  all its stages again.
- The top from synthesis on the new partition views, then B0's rounds of all three levels, then B1's
  metal-only stage on B0's routed top.

Sign-off runs were started with the command lines that make uses (``signoff run signoff/NAME.toml
--record``), one at a time per configuration, since the phony sign-off targets run the partitions again.
The pipe's A0 run was made twice: an accidental ``make signoff-bfc_top`` started the pipe's run again and
emptied its folder, so its report is from the second run, on the same layout.

Spare cells
-----------

flow/scripts/spares.tcl places the groups after global placement, before the chains are stitched. A group is
a TIELOx1 and one each of NAND2, NAND4, NOR2, NOR4, AND2, AND4, two inverters, two buffers, an AOI22 and an
OAI22, and one SDFHx1 scan flop (LVT). The partitions' groups stand on the finest square grid, from 40 um
down, that gives 1.5% of the standard cells' area at global placement. The top's stand on a 40 um lattice
along the south strip and up the ring column, and the lattice groups nearest pipe p's counters, the core
dispatch and the ring node carry extra gates for ECO-1.

===========  ======  =====  ==========  ===============  ===============================
Level        Groups  Cells  Area (um2)  Share, routed    Utilization (routed, target)
===========  ======  =====  ==========  ===============  ===============================
bfc_pipe     51      714    70.6        1.76%            52.38% (52%), placed 50.65%
bfc_rebuild  29      406    40.2        1.61%            54.34% (54%)
bfc_top      22      425    39.1        **2.03%**        (macros fill the core)
===========  ======  =====  ==========  ===============  ===============================

The share is the spares' area over the level's routed standard-cell area (sign-off's cell_area_um2: 4,015.4,
2,497.7 and 1,922.5 um2). The top is 0.03 points over the plan's 2%. Its 40 um lattice along a 776 um strip
and a 154 um column gives 22 groups, and the extra gates that make each kind of ECO-1's patch available twice
at six places add 8.0 um2, on a top whose other cells take 1,883 um2. Not every extra is needed: the
dispatch's groups hold buffers and NOR2 that the patch does not use, and pipes 1 to 3 need no second AND2 or
buffer (the reset head is at pipe 0). Without them the share is 1.94% on this layout. That trim is for the
next build.

Every spare flop is on a chain after restitching (scan shift passes through every chain, below), and the
partitions' floorplan check passes with them (check-floorplan-bfc_pipe: utilization 50.65% in its window of
49 to 52%, 2,803 flops on each chain, every scan flop on a chain).

Release 1.0 against 1.1
-----------------------

Sign-off figures (whole runs with --record). Hold buffers are those of the tree stage and of global
route.

==================  ==================  ==================  ==================  ==================
Level               Cells, 1.0 / 1.1    Spare cells         Setup A0 / B0       Hold A0 / B0
==================  ==================  ==================  ==================  ==================
bfc_pipe 1.0        22,465              0                   +96.4 / +59.4 ps    +1.0 / +1.0 ps
bfc_pipe 1.1        23,190              714                 +94.9 / +57.9 ps    +3.7 / +3.7 ps
bfc_rebuild 1.0     17,590              0                   +54.0 / +17.0 ps    +4.0 / +4.0 ps
bfc_rebuild 1.1     18,424              406                 +45.7 / +29.2 ps    +5.3 / +5.3 ps
bfc_top 1.0         14,411              0                   +28.4 / +17.3 ps    +5.2 / +5.2 ps
bfc_top 1.1         15,225              425                 +65.8 / +28.8 ps    +19.4 / +20.0 ps
==================  ==================  ==================  ==================  ==================

==================  ======================  ======================  ============================
Level               Power A0 / B0 (mW)      Hold buffers            IR drop alone, A0 / B0
==================  ======================  ======================  ============================
bfc_pipe 1.0        68.34 / 70.05           1,212 + 447             0.44% / -
bfc_pipe 1.1        68.58 / 70.30           1,444 + 196             0.70% / 0.73%
bfc_rebuild 1.0     55.84 / 56.97           443 + 25                0.97% / -
bfc_rebuild 1.1     55.94 / 57.08           746 + 34                0.98% / 1.02%
bfc_top 1.0         332.80 / 340.90         762 + 66                0.73% / -
bfc_top 1.1         333.98 / 342.13         3,452 + 272             0.73% / 0.75%
==================  ======================  ======================  ============================

The top's tree stage inserted 3,452 hold buffers against 762 in top25. It found about the same number of
endpoints below the hold margin (2,769 against 2,753), with a smaller worst miss (-56.1 against -199.3 ps),
but fixed them one by one: 2,150 of the buffers sit on scan-in pins, most of them in the spine taps, the
counters, the ring node and the command crossing, and 554 more in chains of hold buffers. We have not found
why the repair that placed 762 buffers for top25 places four times as many here. The buffers cost 0.2% of
the top's area and are within every limit, but they are listed as open.

Correction (run r21): the hold-buffer figures in this section and in the table above are the resizer's own
messages (RSZ-0032, "Inserted N hold buffers"), which are not counts of cells. Counted in the databases
(scripts/count_hold_buffers.tcl, cells whose names begin with "hold"):

==========================  ====================  ====================
Top database                top25 (release 1.0)   r19 (release 1.1)
==========================  ====================  ====================
tree stage (6_cts)          3,699 (message: 762)  3,452 (message: 3,452)
after global route (7_grt)  4,534 (message: +66)  4,927 (message: +272)
B0, routed (8_route)        4,536                 5,035
==========================  ====================  ====================

So 1.1's tree stage made 7% fewer hold buffers than 1.0's, not four times as many; 1.0's message counted
fewer cells than it made where the repair built chains of buffers (903 of its 3,699 drive another hold
buffer, against 554 in r19). 1.1's global route adds more (+1,475 against +835), and the routed B0 top holds
11% more (5,035 against 4,536): 168 more before partition pins, 168 before other cells, 172 more in
chains and 41 before scan-in pins. The partitions' figures above are
messages too: r19's pipe database holds what its messages say (1,444 and 1,640), the engine's 746 and 884
where the messages say 746 and 34 more; release 1.0's partition databases are gone and were not counted.

B0
--

B0's rounds (eco/) on the new base: the pipe needs nothing at 888.9 ps, the engine swaps two cells to a faster
Vt (routed view -9.0 ps, then +20.3 ps), and the top adds or resizes 3 cells (routed view +28.8 ps setup,
+20.0 ps hold). No round routes more than the nets it touches.

B1 by the metal-only stage
--------------------------

flow/scripts/metal_eco.tcl on B0's routed top with eco/b1/bfc_top.tcl (run record r20 gives the stage and
its demonstration on the partitions)::

    metal_eco: 88 spares taken, 265 nets changed, wires of 179 removed
    metal_eco: 56881 cells at the start, 56881 now, 0 differ
    metal_eco: the detailed route ended with 0 markers
    metal_eco: of 15470 untouched routed nets, 15409 kept their wires exactly, 61 were routed again beside
    the change and 0 lost their wires

The stage took 6 min 23 s at 8 threads. The patch reports, for each place it touches, the spares it took and
all spares within 20 um of that place's registers (review R3-1; the counts include repeaters from the strip
that pass through a place):

=============  =========================================================================================
Place          Taken / within 20 um
=============  =========================================================================================
counters 0     NOR4 8/17, AND4 2/5, AND2 2/5, AOI22 1/3, INVx1 1/3, INVx2 1/3, BUFx2 2/5, BUFx3 2/3,
               SDFH 1/3
counters 1     NOR4 8/21, AND4 2/5, AND2 2/5, AOI22 1/3, INVx1 1/3, INVx2 1/3, BUFx2 2/5, SDFH 1/2
counters 2     NOR4 8/25, AND4 2/7, AND2 1/7, AOI22 1/4, INVx1 1/4, BUFx2 1/7
counters 3     NOR4 8/16, AND4 2/4, AND2 1/4, AOI22 1/2, INVx1 1/2, BUFx2 1/4
dispatch       AND2 4/12, AND4 4/13, NAND4 3/9, NOR4 2/7, NOR2 2/11, NAND2 1/7, AOI22 1/7, INVx1 3/11,
               BUFx3 4/10, SDFH 1/6
ring node      AND4 4/9, NAND4 2/5, NOR4 1/3, NOR2 1/3, NAND2 1/3, AOI22 1/3, INVx1 1/3
=============  =========================================================================================

Every kind is there at least twice over except BUFx3 at pipe 0's counters, where two repeaters of the clear
pulse's path to the reset head pass by (2 taken, 3 within 20 um).

The counters' paths, func at the slow corner, clk at 888.9 ps, each top on its own SPEF and B0's views
(scratch STA, without sign-off's derates and uncertainty, so for comparison only):

======================================================  ==========  ==========
Path                                                    B0          B1
======================================================  ==========  ==========
worst path into any counter register or its clock gate  +123.4 ps   +123.5 ps
valid_q D of pipe 2 (the new lookahead)                 +329.0 ps   +147.7 ps
valid_q D of pipe 0                                     +334.5 ps   +245.0 ps
worst hold at a counter register (fast corner)          +16.9 ps    +15.3 ps
======================================================  ==========  ==========

The step path is unchanged, as the patch intends (review R3-2): the saturation decision goes into valid_q's D,
whose slack falls but stays well above the counter's worst path.

B1's own checks: the counters' unit bench on B1's routed netlist passes (counters-netlist-b1, with the clear
given at the spare flop that now heads the counters' reset chain; forcing the first inverter after it, as
the first version of the bench did, cleared only part of pipe 0's counters, since the head also reaches them
by other branches), scan shift passes through every chain, and the four-state run passes on B1's RTL.

Sign-off
--------

Whole runs with --record, in build/signoff/NAME, run in the project's checkout with the specification lock
beside it, so lock is compared (runs/signoff/r19_*_summary.txt are excerpts written by
scripts/signoff_excerpt.py):

==============  ========================================================  ========================
Configuration   Whole run                                                 Setup, hold
==============  ========================================================  ========================
bfc_pipe        SIGNOFF PASS, 29 pass, 5 n/a                              +94.9 ps, +3.7 ps
bfc_rebuild     SIGNOFF PASS, 29 pass, 5 n/a                              +45.7 ps, +5.3 ps
bfc_top         SIGNOFF PASS, 30 pass, 4 n/a (second run)                 +65.8 ps, +19.4 ps
bfc_pipe_b0     SIGNOFF PASS, 29 pass, 5 n/a                              +57.9 ps, +3.7 ps
bfc_rebuild_b0  SIGNOFF PASS, 29 pass, 5 n/a                              +29.2 ps, +5.3 ps
bfc_top_b0      SIGNOFF PASS, 30 pass, 4 n/a                              +28.8 ps, +20.0 ps
bfc_top_b1      SIGNOFF FAIL: power and ir could not run, 28 pass, 4 n/a  +26.7 ps, +18.9 ps
==============  ========================================================  ========================

bfc_top_b1's configuration gave power.workload as "test=workload +period_ns=0.8889 +revision=B1", which is
neither a run's name (B1's runs are named test=workload,revision=B1 and so on) nor plusargs alone, so power and
ir stopped with an error. It now reads "+test=workload +revision=B1 +period_ns=0.8889", and a run of
``--only power,ir`` with its own --out (build/signoff_b1_power) gives power PASS (342.13 mW) and ir PASS (0.75%). The whole run was not
made again in this build. Every other item of B1 passes, among them equiv (B1's netlist against B1's
synthesized RTL), rtl, frozen with base_layers (0 cells added, resized, moved or removed; 330 nets routed
again), drc, lvs, routing, electrical, bench (twelve runs with +revision=B1), coverage and mutants on B1's RTL
(27 of 30 and 20 of 20; survivors 3, 18 and 21, the top's argued ones).

The first bfc_top_b1 run, on the first B1 layout, failed design (13 bench runs, at most 12) and electrical
(360 ps of slew at the ring node's weak NOR4 and its two loads, against 320 ps). The clear run now also plays
clear_busy, and the NOR4 drives its loads through a spare buffer; the layout above is the second.

The first whole run of bfc_top failed levels alone: it started while neither partition had a report of its
own on the current GDS (the pipe's folder had just been emptied, the engine's run had not been made), and
the check looks at them at the run's start. It was made again after both partition runs had passed.


Release runs (``--release``) were not made in this build.

Project checks
--------------

==========================  ==================================  ==================================  ==================================
Check                       A0                                  B0                                  B1
==========================  ==================================  ==================================  ==================================
flat timing                 FLAT PASS: func SS setup +45.7 ps   FLAT PASS: +23.5 ps (crossing);     FLAT PASS: +21.4 ps (crossing;
                            (in the engine; crossing +60.5 ps,  func FF hold +3.7 ps                views +26.7 ps, delta -5.3 ps);
                            views +65.8 ps); func FF hold                                           func FF hold +3.7 ps
                            +3.7 ps (inside a pipe)
scan shift                  SCAN PASS, every chain              SCAN PASS                           SCAN PASS
four-state run              FOURSTATE PASS (CI)                 same RTL                            FOURSTATE PASS on B1's RTL
SLVT                        12.03%, 17.02%, 4.35%               the same                            4.35%
utilization, channels       52.38%, 54.34%; channels pass       outlines frozen                     outlines frozen
IR sum                      worst 1.676% (VSS, engine and top)  worst 1.735% (VSS, engine and top)  worst 1.735% (VSS, engine and top),
                                                                                                    from the --only power,ir run
ECO budget, grid            -                                   0.000%, 0.000%, 0.020%; grids the   frozen base_layers (0 cells)
                                                                same (46,228, 37,294, 50,727
                                                                shapes)
counters' unit bench        -                                   -                                   BENCH PASS on B1's RTL and routed
                                                                                                    netlist; self-test PASS
hand-off                    build/handoff/A0                    build/handoff/B0                    build/handoff/B1 (the top's views
                                                                                                    on B0's partition views)
==========================  ==================================  ==================================  ==================================


What failed or went unchecked
-----------------------------

- The top's spare share is 2.03%, over the plan's 2% (above).
- The top's tree stage inserted 3,452 hold buffers against 762 for top25, for a cause not yet found.
  (Closed by run r21: a miscount, see Correction above.)
- This is not the release: the one-invocation `make signoff` from a clean clone beside the specification
  lock, with release runs of all seven configurations, was not made.
- The engine's rtl check paired e_rule, h1_rule and h1_kind, which synthesis merges, in 1.0 but not on this
  layout (24 registers without a partner). The configurations now list them under [[retimed]], and the
  engine's runs pass with what they feed resting on random runs.
