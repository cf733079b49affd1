r09: partitions routed for the first full pass
==============================================

The pipe on its wider outline (run r09a, commit 4bb8b69 settings, SRAMs 50 ps early) and the rebuild engine
synthesized again without FSM extraction (run r09b, SRAMs 20 ps early, 20% slew margin, leaves within
30 um) were taken from synthesis to GDS with make. Each had a whole sign-off run in func and shift. The
figures below are the sign-off command's (report.json under build/signoff/LEVEL), at SS for setup and at
the worst corner for hold.

==================================  ===============  ===============
Figure                              r09a bfc_pipe    r09b bfc_rebuild
==================================  ===============  ===============
Cells placed (sign-off count)       25,960           18,516
Hold buffers                        5,211            1,340
Setup WNS, func, SS                 +113.1 ps        +55.9 ps
Hold WNS, func, FF                  +1.6 ps          +4.2 ps
Register clock latency, SS          330 ps           258 ps
Clock skew, SS                      66.7 ps          52.7 ps
Clock pin slew, TT                  42.9 ps          30.3 ps
Utilization, routed                 51.89%           53.46%
SLVT by count (own check)           10.94%           17.44%
Static IR drop, worst rail          0.93%            0.57%
Power (workload, TT)                68.4 mW          55.9 mW
Router markers, DRC                 0, 0             0, 0
Mutants all / control               27 of 30, 19 of 20  28 of 30, 18 of 20
Lines / branches                    100% / 100%      99.5% / 99.3%
==================================  ===============  ===============

Both whole runs passed every check (lock, function, logic, timing, layout and decks) except record, which
fails while runs/signoff.csv has no row for the level; a row is written only by a run with --record. The
engine now passes rtl, with FSM extraction off, and clocks and electrical, with the tighter leaves and the
20% slew margin.

The project's own checks on the routed partitions:

* scripts/scan_shift.sh: every chain shifts at its traced length with the right polarity (pipe 2,777 and
  2,778 flops, engine 1,164 and 1,165), and no SRAM is enabled during shift. The top's level could not run,
  as it has no routed netlist, so the script as a whole exits with SCAN FAIL.
* SLVT and utilization checks pass on both (figures in the table).

Notes
-----

* The pipe carries 5,211 hold buffers, most on scan-chain SI inputs between neighbouring flops of different
  gated subtrees. The early SRAM clock (DR-10) did not remove the bulk of them; chain order by clock-tree
  leaf would, and is not done.
* The engine's SRAM clock pins came out 14 to 28 ps early in the clock-tree stage's own estimate.
