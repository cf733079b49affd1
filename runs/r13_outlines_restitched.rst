r13: partitions with re-stitched chains, new outlines and straps clear of the SRAM pin edges
============================================================================================

Both partitions were rebuilt from make (NUM_CORES = 4, side by side) with three changes, all committed
before the run except where noted below.

- The scan chains are stitched again along the clock tree by default (r11's trial, now on).
- The outlines were derived again from r11's re-stitched content: the pipe's 11,765 um2 of cells, taps and
  SRAMs at 52% need a core of 22,626 um2, 150.714 um wide, and the engine's 10,942 um2 at 54% a core
  135.00 um wide. The dies are 152.874 x 152.280 um and 137.160 x 152.280 um.
- The floor plan moves each group of abutting SRAMs by whole sites until no M5 strap stands within 0.2 um
  outside or 0.5 um inside a pin edge (flow/scripts/straps.tcl), and the grid stage checks the straps as
  drawn. The check fails on the grids of the previous build: 6 straps in a window in the pipe (among them
  the VSS strap at 82.320-82.440 um over u_key_b3's pin edge at 82.344 um, the cause of the top's 32
  M4.S.2 markers in top18) and 4 in the engine. On the new floor plans it passes with 0.

::

  memories u_key_b0.u_macro: moved +0.540 um, 1 pin edges clear of the M5 straps
  memories u_key_b1.u_macro u_key_b2.u_macro: moved -0.054 um, 2 pin edges clear of the M5 straps
  memories u_tbl_t1_e0.u_macro u_tbl_t1_e1.u_macro u_tbl_t2_e0.u_macro u_tbl_t2_e1.u_macro: moved +0.378 um, ...
  M5 strap clearance: 10 memory pin edges, 56 straps, 0 straps in a window

Results
-------

==================================  ==================  ==================
Figure                              bfc_pipe            bfc_rebuild
==================================  ==================  ==================
Hold buffers at the tree stage      1,212               443
Hold buffers, routed                1,659               469
Cells, routed (standard cells)      22,465              17,590
Utilization, routed                 52.04% (52)         53.98% (54)
SLVT, routed                        12.33%              17.77%
Detailed route                      0 markers           0 markers
ECO stage                           input kept          kept (1 clock pin)
Sign-off slack (setup / hold)       +96.4 / +1.0 ps     +54.0 / +4.0 ps
Whole sign-off run                  SIGNOFF OPEN        SIGNOFF PASS
==================================  ==================  ==================

The engine's first whole run failed clocks on one pin: the tree builder had hung
u_rule_pipe.u_hash.stage1_q[5] alone on a trunk net, 68 um from its buffer, and its clock pin read
97.2 ps at TT against 60. The ECO left it, since the register had no other register on its net and no tree
buffer within 15 ps of its own (trunk) arrival. The stage now gives such a register the nearest tree
buffer under the same gate within 30 ps of the clock's mean register arrival (clkbuf_leaf_82, 7.1 um away).
The same run also found that a clock-pin move left the estimator with pending nets, so that hold repair
stopped with EST-0104; estimates and the extraction are now read again after the moves. The second ECO kept
its layout (setup 50.5 ps, hold 4.0 ps, 18,360 untouched nets with the same wires), and the engine's whole
run passed.

The pipe's ECO sized one inverter for slew, moved l0_key_q[0]'s clock pin off a trunk net for port skew and
added two hold buffers. Its detailed route started with 375 markers, still had 372 after the second
iteration, and stopped in the third with DRT-1231 on an untouched pin
(u_spill.gen_entry[14].rule_q[8]/SE). The stage's retry looks for a net name in that message, found none
(the message names the pin), and kept the routed input, as it must. The routed input passes sign-off slack
and clocks as it is (hold +1.0 ps). The retry that maps the pin to its net is written but not in the flow
yet, because every level's ECO would then run again; the cause of the 375 markers is not known.

Not checked in this run: the pipe's ECO with the retry, and the partitions' hold buffers on input ports
(about 1,170 in r11), which the order of the chains cannot reach.

Whole sign-off runs
-------------------

The engine's run of record (after its ECO and a second stream of its GDS) gives SIGNOFF PASS. The pipe's first
whole run failed electrical on one pin::

  fail slew/func/SS: 1 pins over; worst l3_key_q[74]$_DFF_P_/D 0.3272 ns (at most 0.32)

That pin is the one whose driver the ECO had sized; with the ECO's layout discarded, it stays. It is listed
in signoff/pending, and the run of record gives SIGNOFF OPEN (28 checks pass, electrical open).

A second ECO of the pipe with the DRT-1231 retry and the trunk-net rule (not committed to the flow) started
its detailed route with 373 markers, the same count, so the move of l0_key_q[0]'s clock pin was not the cause.
It was stopped before it ended, for time.

B0 of the engine (make b0-bfc_rebuild): the ECO stage reads +13.5 ps setup at 888.9 ps and changes nothing.
Its first whole run failed power and ir only, because the workload ran clk at A0's period; the B0
configurations now pass the bench +period_ns=0.8889 (power.workload).
