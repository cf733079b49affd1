r15 and top20: the partitions again by make, the top on their views, B0 rounds
==============================================================================

All runs by make on this machine (partitions NUM_CORES = 8 for the pipe and 4 for the engine, the top 8,
the B0 rounds 4). The partitions were built again from their routed databases with the eco.tcl of commit
c7e8f58, the top from its placement on the new views.

Partitions (r15a, r15b)
-----------------------

The pipe's ECO repeats r14a's three Vt swaps (no route, 22,956 nets keep their wires) and the engine's repeats
r14b's (one clock pin, one hold buffer, route at 0 markers). Whole sign-off runs with --record
(runs/signoff/bfc_pipe_summary.txt, bfc_rebuild_summary.txt)::

  SIGNOFF PASS bfc_pipe: 29 passed      setup +96.4 ps, hold +1.0 ps (func, SS and FF)
  SIGNOFF PASS bfc_rebuild: 29 passed   setup +54.0 ps, hold +4.0 ps

B0 rounds of the partitions (flow/b0, eco/bfc_pipe.tcl and eco/bfc_rebuild.tcl, clk at 888.9 ps):

- bfc_pipe: setup 6.7 ps before the round; hold4488 BUFx2 RVT to LVT on the worst path, setup 14.4 ps in
  the ECO's view, hold 0.4 ps, no cell added or moved, no route, every wire kept. Sign-off
  (runs/signoff/bfc_pipe_b0_summary.txt): SIGNOFF PASS, setup +59.4 ps, hold +1.0 ps at 0.8889 ns.
- bfc_rebuild: setup 13.5 ps and hold 4.0 ps in the ECO's view, nothing under a margin, the routed input
  stands. Sign-off (runs/signoff/bfc_rebuild_b0_summary.txt): SIGNOFF PASS, setup +17.0 ps, hold +4.0 ps.

Later commits (0e92b1e) changed eco.tcl in two places that a partition's run does not reach here: a
partition pin driver over the slew limit (the top's only) and the counting of the router's end markers
(the pipe's ECO has no route, and the engine's ended at 0). The partitions' outputs and their B0 copies were
therefore marked current (make -t) rather than built again; a clean make builds them again.

Top, first build on the new views (top20a, failed)
--------------------------------------------------

The tree builder left spine tap 3's leaf buffers clkbuf_4_4_0 and clkbuf_4_5_0 at x = 683.9 um while their
16 registers stood at 553.8 to 593.2 um, in the 9.72 um south strip. The tree stage's own report said
169.7 ps of clock pin slew at SS on placement estimates (the stage did not stop on it); routed, the pins
read 199.5 ps. The ECO stage's clock-slew step moved 17 registers toward other leaves, which left 18 pins
over 60 ps, and its keep rule (no more limit misses) rejected the layout, with the routed hold of -14.4 ps.

Cause and fix (commit 8ab370d, flow/bfc_top/leaf_groups.tcl): after the tree builder, the clock pins of
registers and clock gates on every net are grouped by distance (20 um); a group further than 30 um from its
driver with a pin over 45 ps at SS gets a BUFx8 at its middle, and a builder's leaf buffer with a single such
group moves to it. In this build: clkbuf_4_4_0 moved 127.7 um to its 10 registers, seven groups got a buffer
(three on spine tap 3's token clock, four single clock gates 94 to 149 um from their repeaters). The worst
clock pin fell from 169.7 to 42.2 ps at placement. Two traps found on the way: a slew read with get_property
before the edits stayed cached through estimate_parasitics (the step finds the delays, invalidates them and
reads again), and a list of escaped pin names in one get_pins argument matched only some of them.

Top, second build (top20b)
--------------------------

Tree stage: worst clock pin 42.2 ps; no register clock pin over 60 ps in the ECO's routed view.
The routed top read setup 31.1 ps and hold -16.8 ps in the ECO's view, with 207 hold misses, nearly all on
the key inputs of pipes 0, 2 and 3 (-6.8, -6.3 and -11.5 ps): those ports go straight to the pipe's pins, so
their hold is set by the pipe's clock pin arrival against the top's reference register, and in this build
the pipes' registers arrive 6 to 9 ps after the top's (tree stage: pipes at 562.7 to 565.4 ps, top at
556.9 ps; top20a had them 7 to 9 ps before). The ECO's hold margin of 20 ps then put 918 hold buffers on 479
endpoints and swapped 494 cells to a slower Vt; hold 18.2 ps, setup 31.1 ps.

- First ECO: the detailed route ended with 48 markers in the router's own report (36 shorts on a 4 um pitch
  in the ring column and the south strip); the layout was kept. Its whole sign-off run (not recorded)
  passed routing, drc checks up to mutants and every slack item, and failed electrical on one pin:
  u_core_dispatch.rsp_data_q[12]/D at 0.3413 ns against 0.32, driven by the engine's rsp_data[12] pin, which
  the ECO could not size. Flat timing of that layout passed every mode and corner (func FF hold +1.0 ps
  inside the pipe, +11.6 ps across boundaries; func SS setup +25.8 ps).
- A try that routed the marker nets again left the same 48 markers twice; the router's own end report
  keeps markers at its work tiles' edges that sign-off's fresh check does not find. That retry is gone.
- Second ECO (commit 0e92b1e): the engine's pin net got a BUFx4 beside the pin; 0 drivers or clock pins
  over their limits after the ECO; 73 markers in the router's own report; 14,534 untouched nets kept their
  wires exactly and 11 were routed again beside the changes. Routed standard cells 15,490 (SLVT 4.27%).

Sign-off of top20b
------------------

Whole runs with --record, the top's after the partitions' (runs/signoff/bfc_top_summary.txt,
bfc_top_b0_summary.txt)::

  SIGNOFF PASS bfc_top: 30 passed       setup +31.1 ps, hold +18.2 ps (0.9259 ns)
  SIGNOFF PASS bfc_top_b0: 30 passed    setup +17.8 ps, hold +20.1 ps (0.8889 ns)

The top's B0 round (eco/bfc_top.tcl on a copy of top20b): setup -5.9 ps at 888.9 ps before it; two cells to a
faster Vt and 17 new, resized or moved cells, 39 nets touched, 16,281 untouched nets kept their wires exactly;
setup 17.8 ps and hold 20.0 ps in the ECO's view. [frozen]: 17 cells added, 0 moved (0.110% of 15,490).

Project checks
--------------

==========================  ======================================  ======================================
Check                       A0                                      B0
==========================  ======================================  ======================================
flat timing (make target)   FLAT PASS: func SS setup +25.8, func    FLAT PASS: func SS setup +12.5, func
                            FF hold +1.0 (inside the pipe), across  FF hold +1.0, across boundaries +15.0
                            boundaries +11.7 ps                     ps; views to flat -5.3 ps setup, -5.0
                                                                    ps hold at FF
scan shift                  every chain of the three levels         the same on B0's netlists
four-state run              FOURSTATE PASS                          same RTL
SLVT                        12.33%, 17.77%, 4.27%                   12.33%, 17.77%, 4.27%
utilization, channels       52.04%, 53.98%; channels pass           outlines frozen
IR sum                      worst 1.665% (VSS, engine and top),     worst 1.724% (VSS), at most 2.0%
                            at most 1.85%
nested drc stand-in         nothing stands in (drc fails no item)
ECO budget, grid            -                                       0.000%, 0.000%, 0.110%; grids the same
                                                                    (46,228, 37,294 and 50,727 shapes)
hand-off                    build/handoff/A0 (MANIFEST.txt)         build/handoff/B0 (MANIFEST.txt)
==========================  ======================================  ======================================

Flat timing now gives its own verdict (FLAT PASS or FLAT FAIL, every one of the eight rows present and at
or above zero); its self-test shows a hold miss and a missing row failing, and top19's summary
(runs/signoff/flat_timing_top19.txt, -1.5 ps) fails under it. The views column had read "not available"
since sign-off names its corners SS and FF; it now reads them.
