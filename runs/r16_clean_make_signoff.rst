r16 and top22: make signoff from a clean checkout (release 1.0)
===============================================================

``make -j4 signoff NUM_CORES=4 SIGNOFF_CORES=4`` on a fresh clone, with an empty build folder under
/var/cache. The OpenROAD stages run at the thread counts pinned in the Makefile (pipe and engine 4, top 8,
B0 rounds 4, views 4); synthesis and the sign-off runs at 4.

First try: commit 702d161 (cut off)
-----------------------------------

The first clean run, of commit 702d161 on the machine of the earlier session, was cut off when that machine
was shut down during the top's sign-off runs; its outputs are lost. What it showed before then:

- The partitions built again bit for bit: 8_route.v and 8_route.def of both had the md5 sums of r15a and
  r15b, and their abstracts were the same. Their whole runs with --record passed with r15's figures (pipe
  setup +96.4 ps, hold +1.0 ps; B0 +59.4 ps; engine +54.0 ps, hold +4.0 ps; B0 +17.0 ps), and the engine's two
  release runs passed.
- The top (top21) did not build as top20b had from the same flow: the ECO's routed view read setup 47.5 ps
  and hold 2.9 ps (top20b: 31.1 ps and -16.8 ps), and its ECO made 16 new, resized or moved cells and one Vt
  swap, hold 19.6 ps, SLVT 4.66%.

Cause of the top's difference: flow/bfc_top/global_place.tcl made one placement region per pipe for the
hit and miss counters of that pipe, in the order of ``lsort -dictionary`` over the pipes' database handles.
A handle's name holds its memory address, so the order, and with it which region each pipe's counters were
bound to first and the placer's start, changed from one process to the next (top20b: pipes 0, 2, 3, 1;
top21: 3, 1, 2, 0). Commit e02edbb sorts the pipes by instance name. Everything else in the flow that
iterates over database objects goes by name or by the database's own order.

Second run: commit e02edbb
--------------------------

A new machine; clone of e02edbb at /var/cache/clean/main, build folder /var/cache/clean/build, started
00:16 UTC. The top's A0 release run ended at 05:15, and make then stopped with the error below; the B0
top's release run, begun by hand at 04:15, ended at 05:29. The runs:

========  ============  ==========================================================================
Run       Level         Result
========  ============  ==========================================================================
r16a      bfc_pipe      every sign-off figure as r15a's; the B0 round as r15a's (one BUFx2 RVT
                        to LVT, no route, 22,956 nets keep their wires)
r16b      bfc_rebuild   every sign-off figure as r15b's; the B0 round changes nothing and the
                        routed input stands
top22     bfc_top       built on r16a and r16b's views; A0 ECO and B0 round below
========  ============  ==========================================================================

runs/signoff.csv as this run rewrote it equals the committed file (from r15a and r15b) in every partition row,
to the last digit the command writes. The files themselves were not compared with r15's, whose builds
were on the earlier machine.

Top22 (A0). Placement put the counter regions in pipe order 0, 1, 2, 3 (158, 162, 162 and 162 registers).
The tree stage put the pipes' registers 2.5 to 4.9 ps after the top's (top20b: 6 to 9 ps), so fewer key
inputs needed hold help: the pre-route repair inserted 1,244 hold buffers at the tree stage and 67 at global
route, and the routed view read setup 18.5 ps and hold -8.0 ps. The ECO stage swapped 48 cells to a slower Vt
and inserted 51 hold buffers (177 nets touched, 0 router markers; of the untouched routed nets 15,622 kept
their wires exactly, 6 were routed again beside the changes, none lost its wires): setup 18.8 ps and hold
17.0 ps in its view. Routed standard cells 14,997 (top20b: 15,490), SLVT 4.36%.

Top22 (B0). The round (eco/bfc_top.tcl on a copy) read setup -18.2 ps at 888.9 ps; three rounds of Vt swaps
to faster cells (4 cells) and one new cell gave setup 19.6 ps and hold 20.1 ps in its view; 15,797
untouched nets kept their wires exactly, none was routed again or lost its wires.

Sign-off
--------

Whole runs with --record, then with --release, in build/signoff/NAME and build/release/NAME
(``runs/signoff/*_summary.txt`` and ``*_release.txt`` are excerpts written by scripts/signoff_excerpt.py from
each run's report):

==============  ==============================  ==============================  =========================
Configuration   Whole run, --record             --release                       Figures (setup, hold)
==============  ==============================  ==============================  =========================
bfc_pipe        SIGNOFF PASS, 28 pass, 6 n/a    SIGNOFF PASS, 29 pass, 5 n/a    +96.4 ps, +1.0 ps
bfc_rebuild     SIGNOFF PASS, 28 pass, 6 n/a    SIGNOFF PASS, 29 pass, 5 n/a    +54.0 ps, +4.0 ps
bfc_top         SIGNOFF PASS, 29 pass, 5 n/a    SIGNOFF PASS, 30 pass, 4 n/a    +55.1 ps, +17.0 ps
bfc_pipe_b0     SIGNOFF PASS, 28 pass, 6 n/a    SIGNOFF PASS, 29 pass, 5 n/a    +59.4 ps, +1.0 ps
bfc_rebuild_b0  SIGNOFF PASS, 28 pass, 6 n/a    SIGNOFF PASS, 29 pass, 5 n/a    +17.0 ps, +4.0 ps
bfc_top_b0      SIGNOFF PASS, 29 pass, 5 n/a    SIGNOFF PASS, 30 pass, 4 n/a    +27.7 ps, +20.2 ps
==============  ==============================  ==============================  =========================

The not-applicable items are lock (below), antenna (the kit has no antenna rules), rebuilt and faults (none
listed), levels at the partitions, and record in a recorded run (a release compares its figures with the
record). The top's worst setup path in the A0 views is scan_in[6] to u_pipe3/scan_in[0] (+55.1 ps); in
B0's it is u_core_reset_sync.rst_n_out to g_spine[3].u_tap.u_token_gate.u_icg/ENA (+27.7 ps). The top's
A0 figures: 14,997 routed standard cells, 51 cells added and 48 resized by the ECO stage, 147 nets routed
again, power 332.9 mW, IR 0.73%. B0: 1 cell added, 4 resized, 0 moved (0.007% of 14,997).

The lock check reads as not applicable in these runs because the clone had no specification lock folder
beside it; ``signoff lock`` and ``signoff run --only lock`` of every configuration on the same commit, in
the project's own checkout, pass (LOCK PASS; lock 2 of 2 at each A0 level, 1 of 1 at each B0 level).

Project checks
--------------

``make signoff`` stopped at its A0 project checks: flat timing failed (FLAT FAIL), so make did not start
the B0 checks, the hand-off views or the verdict list, and ended with an error once the top's A0 release
run had finished. Those steps were then run by hand in the same clone, on the same databases:
``make -k project-checks-b0 handoff``, ``signoff run signoff/bfc_top_b0.toml --release`` and
scripts/signoff_verdicts.py over the twelve reports.

==========================  ======================================  ======================================
Check                       A0                                      B0
==========================  ======================================  ======================================
flat timing                 **FLAT FAIL**: func SS setup -4.4 ps,   FLAT PASS: func SS setup +0.4 ps (the
                            scan_in[6] to u_pipe3 token_rule[3]/SI  same path), func FF hold +1.0 ps;
                            (views +55.1 ps, difference -59.5 ps);  views to flat -27.3 ps setup, -7.7 ps
                            func FF hold +1.0 ps; shift passes      hold at FF
scan shift                  SCAN PASS, every chain of the three     SCAN PASS on B0's netlists
                            levels; self-test fails both faulty
                            netlists as it should
four-state run              FOURSTATE PASS                          same RTL
SLVT                        12.33%, 17.77%, 4.36%                   12.33%, 17.77%, 4.39%
utilization, channels       52.04%, 53.98%; channels pass           outlines frozen
IR sum                      worst 1.665% (VSS, engine and top),     worst 1.724% (VSS), at most 2.0%
                            at most 1.85%
nested drc stand-in         nothing stands in (drc fails no item)
ECO budget, grid            -                                       0.000%, 0.000%, 0.007%; grids the same
                                                                    (46,228, 37,294 and 50,727 shapes)
hand-off                    build/handoff/A0 (MANIFEST.txt, 36      build/handoff/B0 (MANIFEST.txt, 36
                            files)                                  files)
==========================  ======================================  ======================================

The A0 flat miss, read from the flat session with slews (func, SS): scan_in[6] enters at the west edge and
runs through the top's input buffer and six BUFx3 repeaters (place4569 to place4564) to u_pipe3's
scan_in[0] pin at the east end. place4564 drives 31.1 fF with a 143.4 ps output slew; inside the pipe the
wire from the pin to the first hold buffer (hold5342) adds 36.9 ps and reaches it at 175.2 ps, and that
buffer takes 62.0 ps against about 26 ps for each of the four after it. The pipe's view (write_timing_model,
from the partition's SDC without its driving cell) states scan_in[0]'s setup as one scalar, -107.5 ps at
SS, found with an ideal edge at the pin and no driver resistance into the pipe's own wire, so the top's
sign-off on the views reads +55.1 ps on this path where the flat netlist reads -4.4 ps. The A0 ECO stage
works on the views and had no miss to repair there. B0's top round, repairing setup on the views up to its margin (worst -18.2 ps
before it), swapped three of those repeaters (place4564, place4567, place4568) to SLVT, and the same path passes flat at B0 by
0.4 ps.

Every partition input driven over a long route is exposed to the same error; the delta column of the
flat summaries (worst crossing or top path less the views' worst) reads -59.5 ps at A0 and -27.3 ps at B0
in func SS setup. Other pins were not measured one by one. Top20b's flat timing had passed
(worst crossing +25.8 ps) with views built the same way; its placement came from the address-ordered
regions, and which path was its worst crossing is not kept in its summary.
Ways to remove the cause, none tried in this session: characterize the partitions' input constraints at
the transition and load that the top gives each pin (a slew-indexed view instead of a scalar), or bound
the transition and the driver's reach at every partition input in the top's repair and ECO stages, or put
each partition input's first buffer at its pin. Any of them changes the top's build and needs the whole
release run again.

One try of the second way, top23 (stopped, not committed): on a copy of this build, every input pin of both
partitions' views except clk was given a max_transition of 50 ps (the views edited by hand, outside the
repository) and the top built again from synthesis. The placement's repair found 983 slew violations and
inserted 2,080 buffers (top22: 1,237); the tree stage's hold repair inserted 3,274 hold buffers (top22:
1,244) and did not print the partitions' clock balance lines that top22's did; global route's hold repair
then found 681 endpoints, worst -2.3 ps at u_core_dispatch.busy_q/D, and had not finished its first
iteration after 30 minutes. The run was stopped there, and why the tree stage and the hold repair went
so differently was not read; this one try does not show whether such a limit can work.

The verdict list (scripts/signoff_verdicts.py over the twelve folders, run by hand)::

  SIGNOFF VERDICTS PASS: 12 runs

Times: synthesis and the partitions to their routed, extracted layouts 00:16 to about 01:50 (the pipe's
route about 80 minutes at 4 threads); the partitions' whole runs 01:49 to 02:45 and their release runs to
03:22; the top's flow waited for a free job slot until about 02:25 (make -j4 ran four sign-off runs first)
and was routed with its ECO by 02:56; the top's whole runs ended at 04:00 (A0) and 04:12 (B0), its release
runs at 05:15 and 05:29. A clean `make signoff` takes about 5 hours 15 minutes on this machine.

CI
--

.ci/run on another clone of e02edbb, with HOME empty and at nice 19 beside this run's partition routes:
11 of 11 steps passed in 1,193 s (19.9 min).
