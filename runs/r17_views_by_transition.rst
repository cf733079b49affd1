r17 and top24: partition views indexed by input transition, with the partitions' derates
=========================================================================================

Why
---

Run r16 (top22) failed A0 flat timing by 4.4 ps (func SS setup, scan_in[6] to u_pipe3's first scan flop)
where the top's sign-off on the partitions' Liberty views read +55.1 ps. Two causes were measured on
that build, in sessions of the routed pipe alone with its SPEF:

- write_timing_model states each input check as one number, found at the input transition that the
  session sets; the views' SDC has no driving cell, so that was a sharp edge. At the slow corner the
  pin's setup was -107.5 ps at 0 ps, -82.2 at 80 ps, -67.0 at 160 ps and -46.4 at 320 ps. In top22 the pin
  sees 175 ps at the end of a route of six BUFx3 repeaters. Of the top's 1,440 partition input pins, 414
  see more than 100 ps and 220 more than 150 ps (slow corner, top22's routed layout and SPEF).
- write_timing_model leaves the SDC's timing derates out: the pipe's model written with and without
  set_timing_derate is the same to the last digit. Measured by STA on the pipe with its derates (data late
  1.05, clock early 0.95), that pin's setup at 160 ps is -46.7 ps against the model's -67.0; its hold is
  120.3 ps against 99.7. The top's own derate reaches the views' arcs but not a check's value.

What changed
------------

flow/scripts/slew_views.tcl writes each corner's view in that corner's one session as before, but:
the model is written at input transitions of 0, 20, 40, 80, 160 and 320 ps (the top's transition limit),
with the clock inputs left at an ideal edge; each input check is measured at the same transitions by STA,
with every input's delay at 0 against its clock and no clock uncertainty (setup is the period less the
input's worst max slack, hold less its worst min slack), once with the derates and once without.
flow/scripts/merge_slew_views.py then requires the measure without derates to equal write_timing_model's
number within 0.5 ps for every check (every one of the pipe's 1,296 and the engine's 576 did), and writes
each check as a table over the constrained pin's transition with the derated values. The views' SDC now
also leaves out the input delays, which the model does not read (the pipe's model is the same to the last
digit without them) and whose reference pins would refuse the measure's own. The top's hand-off Liberty
(flow/handoff/top_liberty.tcl) is written the same way; there, 12 of its 2,388 checks at the slow corner (rst_n, rst_ring_n
and scan_en, whose paths end in a max delay or cross clocks) are timed by the measure against another bound
than the model's, so they keep the model's nominal values, and the merge lists them in the log.
scripts/checks/run_self_tests.sh has seven new cases; each failing case fails on its own fixture.

On top22's routed layout, unchanged (sign-off --only timing with the new views): setup -7.7 ps on the same
path, against -4.4 ps flat, and hold +17.0 ps as before.

Top24: the top built again on the new views
-------------------------------------------

A copy of r16's clean build (partitions r16a and r16b, unchanged), with this commit's flow: the partitions'
views written again, then the top from synthesis to its ECO stage (8 threads), and the B0 round on B0's
partition views, written again the same way.

==========================  =====================================  =====================================
Figure                      top22 (r16, old views)                 top24 (new views)
==========================  =====================================  =====================================
hold buffers, tree stage    1,244                                  762
hold buffers, global route  67                                     55 and 11
routed view (ECO stage)     setup 18.5 ps, hold -8.0 ps            setup -1.3 ps, hold 18.7 ps
ECO                         51 hold buffers, 48 Vt swaps           4 new, resized or moved cells, 3 Vt
                                                                   swaps, 11 nets touched; 15,198 of
                                                                   the untouched routed nets kept their
                                                                   wires exactly, 2 routed again
routed standard cells       14,997, SLVT 4.36%                     14,411, SLVT 4.79%
sign-off on the views       setup +55.1 ps, hold +17.0 ps          setup +28.4 ps, hold +5.2 ps
flat, func SS setup         -4.4 ps (FLAT FAIL)                    +28.4 ps (top path), crossing +66.6
flat, func FF hold          +1.0 ps (inside the pipe)              +1.0 ps (inside the pipe), crossing
                                                                   +13.2 ps
B0 round                    4 Vt swaps, 1 cell                     routed -8.6 ps at 888.9 ps; 4 new,
                                                                   resized or moved cells; setup 15.5 ps,
                                                                   hold 21.3 ps in its view
B0 on the views             setup +27.7 ps, hold +20.2 ps          setup +17.3 ps, hold +5.2 ps
B0 flat, func SS setup      +0.4 ps                                +17.3 ps (top), crossing +29.6 ps
==========================  =====================================  =====================================

The flat summaries' delta column (worst of crossing and top, less the views) now reads 0.0 ps in every
mode and corner at A0 and B0, because the worst path of both is a top path. On the crossing class itself
the views and flat agree within 5 ps: func SS setup, scan_in[6] to u_pipe3 +88.4 ps on the views and
+91.7 ps flat, u_pipe3's upd_credit to credit_q[3] +71.6 ps on the views and +66.6 ps flat; func FF hold,
key3_tag[14] to u_pipe3 +13.6 ps on the views and +13.2 ps flat. The last setup difference (views better by
5 ps from a partition's output) comes from the clock-to-output arcs, which the model finds with an ideal
edge at the partition's clock pin, where the top's tree gives about 30 ps.

The hold of +5.2 ps on the views is scan_in[10] to u_cmd_crossing.core_key[39] at FF, a top path against
the scan input's budget; the ECO stage's own session (slow and fast corners together) read hold 21.3 ps.

Top24 is an experiment on a copy of r16's build, not the release run. The release run is r18.
