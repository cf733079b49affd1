r25: B1's hand patch and reference mended
=========================================

Run r25 continues r24 in the same clean clone beside the specification lock (/var/cache/rel23/main),
brought to commit 8e676e7. The partitions and the top at A0 and B0 are r24's layouts and sign-off runs.
Only B1 was made again: its metal-only stage on B0's routed top, its final report and GDS, its whole
sign-off run and its project checks.

Cause
-----

r24's B1 run failed two checks, both in the way B1 was built and not in the RTL.

- **rtl.** In B1's RTL a CLEAR_COUNTERS starts no engine command, so wanted_engine_q keeps its value, where
  the frozen RTL sets it. The hand patch gated engine_cmd_valid and engine_pending_q with the CLEAR's decode
  but left the flag's set term alone.
- **equiv.** A counter's four 12-bit segments are an unpacked array, and Yosys keeps them as four words
  (segment_q[k][bit]) or merges them into one 48-bit word (segment_q[0][12k+bit]). A0's synthesis merged
  pipe 3's hit count, and B1's fresh synthesis of the patched RTL merged pipe 1's miss count instead. The
  proof pairs registers by name, so 96 segment registers and the read-chain data behind them went unpaired
  (69 of 2,264 registers differing or unmatched).

Fix
---

- A CLEAR's decode holds every term of the frozen RTL's start_engine, and needs engine_pending_q low, so no
  engine response can clear the flag in that cycle. The flag's old next state is then its resets alone,
  and B1's is the resets ANDed with the flag. The patch now drives the flag's D with the old D ANDed with
  NAND(start_clear, QN): a NAND2xp5 and an AND2x2 from the dispatch's spare group, 9.6 and 11.0 um from the
  flag (commit 8e676e7).
- B1's reference netlist takes the names that B0's routed top gives the segment registers of each counter
  whose form differs (flow/b1/register_names.py, build/b1/synth/1_2_yosys_named.v). Only instance names
  change. The script stops on a counter of any other form, on a counter missing from the guide and on a
  name clash, and its self-tests show each stop. Declaring the segments as separate registers in the RTL
  would have changed the frozen RTL and needed a new A0 layout.

Before the stage was run again, the renamed reference was tried on r24's B1 layout with the equiv check
alone (a scratch configuration): 1 of 2,268 registers differed, wanted_engine_q, as the rtl check had found.

Results
-------

The metal-only stage took 90 spares (88 in r24), changed 266 nets and routed with 0 markers. Of 16,193
untouched routed nets, 16,164 kept their wires and 29 were routed again beside the change. No cell was
added, moved, resized or removed. The spare table is unchanged: AOI22xp5 at the ring node is held once,
the other kinds at least twice.

Whole run with --record in the clone (excerpt in runs/signoff/r25_bfc_top_b1_summary.txt)::

    bfc_top_b1      SIGNOFF OPEN   28 passed; open: levels (bfc_pipe_b0 OPEN), goals (bench_stall_excess 255)

    PASS  equiv   2268 of 2268 registers' next states proved equal to the synthesised netlist
    PASS  rtl     2270 of 2271 registers' next states proved equal to the RTL; 0 differences in 64 random
                  runs of 20000 cycles

==================  ==========================  ==========================
Figure              B1, r24 (commit bdd57a0)    B1, r25 (commit 8e676e7)
==================  ==========================  ==========================
verdict             FAIL (rtl, equiv)           OPEN (levels, goals)
equiv registers     69 of 2,264 differ          2,268 of 2,268 proved
rtl registers       1 of 2,271 differs          2,270 of 2,271 proved, 1 on random runs
spares taken        88                          90
nets routed again   289                         295
setup slack         +16.0 ps                    +17.1 ps
hold slack          +17.1 ps                    +17.0 ps
port skew           23.0 ps                     23.1 ps (of 44.4)
IR drop             0.75%                       0.75%
power               343.41 mW                   343.41 mW
mutants             27/30, 20/20                27/30, 20/20 (survivors 3, 18, 21; 2 and 15 set aside)
==================  ==========================  ==========================

B1's project checks passed on the new layout: flat timing (worst setup +16.7 ps at SS, u_pipe3/upd_credit
to credit_q[3]; worst hold +2.1 ps inside a partition at FF; runs/signoff/flat_timing_r25_b1.txt), scan
shift through every chain, SLVT (4.12% of the top's cells), IR sums (at most 1.404%, VDD with the engine),
the four-state run on B1's RTL and the counters' unit bench on B1's routed netlist. The hand-off views of
B1 were made again (make handoff-b1).

CI on a clean clone of 8e676e7 passed 15 of 15 steps in 2,460 s, beside the whole run.

IR drop at bump sites
---------------------

Every level's IR check feeds a supply over its block pins, which at the top are the M9 straps, so the
figures take the chip to feed each strap along its whole length. To see how much that hides, the top's
power and IR checks were run once more on r24's A0 top with each rail fed at bumps 50 um apart, on a
lattice offset by half a pitch between the rails, each bump feeding the straps under its 16 um pad at
three rows (make ir-bumps, IR_BUMP_PITCH=50: scripts/bump_sources.py writes the configuration, 45 bumps and 189 and 207 feed
points per rail). scripts/checks/ir_sum.tcl then adds each partition's own drop::

    rail   partition       top%  top_mV   part% part_mV    sum%  sum_mV  result
    VDD    bfc_pipe       1.491   10.40   0.442    3.09   1.933   13.49  MISS
    VDD    bfc_rebuild    1.491   10.40   0.624    4.37   2.115   14.77  MISS
    VSS    bfc_pipe       1.679   11.80   0.468    3.28   2.147   15.08  MISS
    VSS    bfc_rebuild    1.679   11.80   0.604    4.22   2.283   16.02  MISS
    CHECK ir_sum FAIL: 4 of 4 sums over 1.85%

The top's own drop doubles (0.74% and 0.70% fed along the straps), with the worst point in the middle of
the pipe row (u_pipe1, VSS). With a bump every 35 um per rail (IR_BUMP_PITCH=35: 110 VDD and 88 VSS bumps)
the top drops 1.17% and 1.21%, and the sums are 1.62% to 1.81%, all within 1.85% (CHECK ir_sum PASS). The Requirements give no bump plan, so sign-off stands as it is, and the
margin is listed in the README's open items. A first trial with the feed rows 6 um from the pad's centre
instead of a third of the pad read 1.48% and 1.60%.

Figures of the layout
---------------------

Counted on the present layout (the partitions of r23, the A0 and B0 tops of r24, B1 of r25) for the
README's table of targets, from the routed databases and sign-off reports of these runs:

* SLVT (make check-slvt, CHECK slvt PASS): pipe 2,873 of 23,507 cells (12.22%), engine 2,694 of 17,698
  (15.22%), top 652 of 15,936 (4.09%) at A0; B0's partitions the same, B0's and B1's top 657 of 15,938
  (4.12%). Macros: 10 per pipe and 8 in the engine, 48 SRAMs.
* Top channels (make check-channels, CHECK channels PASS): 2.214 um between pipes, 2.376 um from the engine
  to pipe 0, south strip 9.72 um, north band 2.16 um.
* Spare cells: the cells named spare_* in each routed database and their masters' area, over sign-off's
  cell_area_um2 of the whole run. Pipe 51 groups, 714 cells, 70.64 of 4,051.9 um2 (1.74%); engine 29, 406,
  40.18 of 2,419.3 um2 (1.66%); top 22, 406, 36.95 of 1,979.5 um2 (1.87%; B0 the same of 1,979.6 um2).
  The top's spare area is release 1.1's (36.95 um2); its cell area is 157 um2 larger than release 1.1's
  (15,936 cells against 13,854), so the share is within the plan's 1 to 2%.
* Hold buffers of the pipe (scripts/count_hold_buffers.tcl): 1,764 BUFx2. Walking back from each through
  hold buffers to the first other driver, 1,031 of them reach an input port.
* Views against flat timing (sign-off's func SS setup report of each top run and the flat summaries): on
  u_pipe3/upd_credit to credit_q[3], the views read +19.5, +23.2 and +22.9 ps at A0, B0 and B1 and flat
  timing +13.3, +17.0 and +16.7 ps. This is the worst flat setup path at every revision; it leaves a
  partition, where the flat timing paragraph of r24's record says that A0's and B0's enter one.
* The top's hand-off Liberty: 12 checks keep write_timing_model's nominal values at each corner, in every
  revision (build logs of make handoff).
* The top's key inputs (r24's A0 top, func FF hold in sign-off's sta.tsv): worst +27.7 ps on key3_data[107]
  into u_pipe3. Hold buffers of that top (scripts/count_hold_buffers.tcl): 5,279 in 6_cts.odb, 5,756 in
  8_route.odb.
* The flow's final report of r24's A0 top (reports/final.rpt): its worst paths start at scan_en and end at
  ring-domain registers in the path-delay group, -746.7 ps to spare_21_flop.
* runs/bfc_top_routed.png is drawn again (flow/scripts/layout_image.py) from the merged GDS of r24's A0 top
  (top30), which the picture of r23's top29 stood for.

Not run
-------

The release runs of the pipe and the top at A0, B0 and B1. A release run admits no open item, so none can
pass while the throughput miss stands.
