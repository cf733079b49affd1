# bfc: four-pipe Bloomier exact-match flow classifier

bfc is the flow classifier of a security gateway in ASAP7. Four lookup pipes each take one 120-bit flow key
a cycle, hash it three ways into three 512-slot tables, and XOR the three slots into a rule index and a check.
A read of the key table and a full compare make the match exact. Keys that could not be placed wait in a
20-entry spill table. A rebuild engine holds the master key list and solves the inactive epoch, and the top
carries updates to the pipes, flips the epoch, counts hits and misses and talks to the host over a 32-bit ring.
The pipe is hardened once and placed four times; the rebuild engine is a second partition.

![bfc_pipe as routed](runs/bfc_pipe_routed.png)

The pipe as routed (run r23, the layout that A0, B0 and B1 use): key-table banks and the six table SRAMs in
the middle band, the input flops, hash and spill compare to the north, the compare and result flops to the
south, and the spare groups on a 17 um grid over the rows. The routed A0 top of run r24 (top30, drawn from
its merged GDS) is in runs/bfc_top_routed.png and the routed engine (r23b) in runs/bfc_rebuild_routed.png.

**Status: the RTL of commit 9cc7189 is laid out at A0, B0 and B1 and has been through the whole sign-off
at every level. It is not signed off: one target, the bench's throughput figure under one-bank lookup
streams, is missed, and it leaves the pipe and the top open. Every other sign-off check passes.**

The layout: the partitions as routed in run r23 (B0's rounds changed none of their cells), the top routed
at A0 and B0 in run r24, and B1 made on B0's top in run r25. The verdicts of the whole runs (--record):

- bfc_rebuild and bfc_rebuild_b0: SIGNOFF PASS, and their release runs PASS (r24).
- bfc_pipe and bfc_pipe_b0: SIGNOFF OPEN, on the stall_excess goal alone (r24).
- bfc_top and bfc_top_b0: SIGNOFF OPEN, on the same goal and on the levels check that the pipe's open runs
  leave open (r24).
- bfc_top_b1: SIGNOFF OPEN on the same two items (r25).
- A release run admits no open item, so the release runs of the pipe and the top are not run. None of
  them could pass while the miss stands.

The miss: in the one_bank run a 1,024-rule rebuild with each pipe looking up one bank in every cycle costs
each pipe 255 lookup slots beyond the in-place inserts, one forced bubble per staged word of its bank
(FIGURE stall_excess 255, against 0). The key-table banks are single-port SRAMs read by every lookup, so a
stream that reads one bank in every cycle leaves that bank no write cycle, and holding the words back
instead would stall the rebuild past its 12,000-cycle bound. It stands in signoff/pending.

The IR-drop figures take the chip to feed the top's M9 straps along their length. Fed at bumps 50 um apart
per rail, the top and a partition would drop up to 2.28% together, over the limit; with a bump every 35 um
they stay within it (open items).

B1 is ECO-1, saturating hit and miss counters and the CLEAR_COUNTERS command, made as a metal-only change
on B0's routed top. Commit 9cc7189's RTL is the frozen RTL; B1's RTL is that RTL with eco/b1/rtl.patch
applied by make to a copy. Every ECO script and patch in eco/ is used by this layout. The run records to
read are runs/r23_rtl_mends.rst (the RTL and the partitions), runs/r24_signoff_and_b1.rst (the top and the
whole runs of A0 and B0) and runs/r25_b1_mended.rst (B1, and the figures of this layout that the table
below takes from the databases).

## Targets against measured results

A0 is 1.08 GHz (0.9259 ns); B0 and B1 are 1.125 GHz (0.8889 ns). Figures are the sign-off command's whole
runs of r24 (A0 and B0) and r25 (B1) on the routed, extracted layout, with 5% derates, 10% on the SRAMs, and
25 ps setup and 8 ps hold uncertainty on clk (120 ps setup on ring_clk), except where a row names the
project's own script, the bench (scripts/sim.sh and the sign-off bench) or a count in the databases (run
record r25, Figures of the layout). SRAM timing rests on the kit's typical-only fakeram views, and the top
is timed on the partitions' Liberty views, so those figures are estimates. "Flat" is the project's flat
timing of all three netlists with their SPEF (scripts/flat_timing.sh). B0 keeps A0's partitions cell for
cell, so their layout figures are A0's.

| Item | Target | A0 | B0 | B1 |
|---|---|---|---|---|
| Sign-off (whole run, --record) | SIGNOFF PASS at every level | pipe OPEN (stall_excess goal), rebuild PASS, top OPEN (stall_excess goal, and the levels check that the pipe's open run leaves open) | pipe OPEN (stall_excess goal), rebuild PASS, top OPEN (the same two items) | top OPEN (the same two items) |
| Release runs | SIGNOFF PASS (--release) | rebuild PASS; pipe and top not run (open item) | rebuild PASS; pipe and top not run | not run |
| Throughput | one lookup a cycle, less one bubble per in-place insert | **missed**: stall_excess 255 per pipe in the one_bank run (forced bubbles under one-bank streams); 0 in the workload run | same RTL | same |
| Rebuild of 1,024 rules | at most 12,000 cycles | workload 7,210; each pipe on one bank, staged rules in bank runs 9,557, in random order 8,213 | same RTL | same |
| Lookup latency | at most 12 cycles | 8 | same RTL | 8 |
| Setup WNS | met at sign-off and flat | pipe +61.7 ps, rebuild +58.8 ps, top +19.5 ps; flat +13.3 ps (u_pipe3 to credit_q[3], out of a partition) | pipe +24.7 ps, rebuild +21.8 ps, top +23.2 ps; flat +17.0 ps (the same path) | top +17.1 ps; flat +16.7 ps (u_pipe3 to credit_q[3], out of a partition) |
| Hold WNS | met at sign-off and flat | pipe +1.1 ps, rebuild +8.6 ps, top +16.1 ps; flat +2.1 ps (inside a partition, FF) | pipe +1.1 ps, rebuild +8.6 ps, top +16.1 ps; flat +2.1 ps (inside a partition, FF) | top +17.0 ps; flat +2.1 ps (inside a partition, FF) |
| Port skew (registers on port paths) | within 5% of the period of the mean | top 39.7 ps of 46.3 ps | top 24.0 ps of 44.4 ps | top 23.1 ps of 44.4 ps |
| SLVT (make check-slvt) | at most 28% of cells per level | pipe 12.22%, rebuild 15.22%, top 4.09% | pipe and rebuild the same; top 4.12% | top 4.12% |
| Utilization (routed) | pipe 52%, rebuild 54%, within one point | 52.54%, 53.95% | outlines frozen | outlines frozen |
| Top channels (make check-channels) | at most 10 um | 2.214 um between pipes, 2.376 um engine to pipe 0, south strip 9.72 um | outlines frozen | outlines frozen |
| Static IR drop | at most 2% per rail; summed with a partition, A0 1.85%, B0 and B1 2% | pipe 0.47%, rebuild 0.62%, top 0.74%; worst sum 1.36% (VDD, engine and top) | pipe 0.49%, rebuild 0.65%, top 0.75%; worst sum 1.40% (VDD, engine and top) | top 0.75%; worst sum 1.40% |
| Power (workload run, sign-off's default corner) | reported | pipe 68.82 mW, rebuild 56.01 mW, top 335.21 mW | pipe 70.54 mW, rebuild 57.15 mW, top 343.41 mW | top 343.41 mW |
| Cells as placed | about 116,000 in all (estimate) | pipe 23,507 x 4, rebuild 17,698, top 15,936 (routed standard cells, 127,662 in all, spares and clock buffers included) | the same; top 15,938 | top 15,938 |
| SRAMs | 48 | 48 (10 per pipe, 8 in the engine) | 48 | 48 |
| Spare cells (count in the databases) | 1 to 2% of each level's standard-cell area | pipe 714 (70.64 um2, 1.74%), rebuild 406 (40.18 um2, 1.66%), top 406 (36.95 um2, 1.87%) | the same | 90 of the top's taken by ECO-1 |
| Added or moved cells | B0 at most 4% per level; B1 none (metal only) | | pipe and rebuild 0; top 2 added (0.013%, one clock buffer), 7 swapped in Vt, routed with 0 markers | 0 added, moved, resized or removed (frozen base layers), 295 nets routed again, 0 markers |
| Power grid | unchanged from A0 | | make check-grid-unchanged passes at every level | B0's grid (frozen base layers, grid) |
| Scan shift (make scan-shift) | every chain shifts | pass at every level | pass | pass |
| Four-state run | no unknown after reset | pass | same RTL | pass on B1's RTL |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pipe 100% and 100%, 30/30 and 19/20 (survivor 107, argued); rebuild 99.5% and 99.3%, 29/30 and 18/20 (survivors 6, 90, 112, argued); top 99.7% and 99.6%, 27/30 and 20/20 (survivors 3, 18, 21, argued) | pipe and rebuild the same; top 26/30 and 20/20 (survivors 2, 3, 18, 21) | top 99.7% and 99.6%, 27/30 and 20/20 (survivors 3, 18, 21) |
| ECO-1 counters | stop at all ones, CLEAR restarts them | | | unit bench passes on B1's RTL (CI) and on B1's routed netlist; self-test fails four planted mutants |
| Other project checks | pass | utilization, channels, IR sums and the nested-macro DRC check pass | ECO budget and IR sums pass | IR sums pass |

SPILL_N is 20, the top of its accepted range, which brings the placed pipe nearest its planned size (r02).
The rebuild engine and the top stay below their planned sizes without padding; the specification records the
measured sizes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| tb/ | the self-checking top-level testbench and the simulation models used by the project's own runs |
| tests/cases/ | scenario and hash-vector files written by model/gen_cases.py |
| model/ | the Python reference model, the hash-mask generator and the peeling study |
| murphi/ | Murphi models of the update protocol and the peel-state update |
| constraints/ | one SDC per level, for the func and shift modes |
| flow/ | ORFS synthesis settings and the project's own Tcl stages per level |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, review table and design notes (reStructuredText) |
| runs/ | table of runs, run records, layout pictures and report excerpts |

## Tools

The flow needs the installed tools: OpenROAD-flow-scripts with its asap7 platform ($FLOW_HOME), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3, rumur (for `make model` only) and the
`signoff` command, which is the project's sign-off and is required.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, the four-state run, the own checks' self-tests, sign-off lock, design, bench, coverage and mutants at every level and of B1, the counters' unit bench and its self-test on B1's RTL, the flow through the top's synthesis and the partitions' global placement, the floorplan check and the early sign-off runs |
| `make sim` | every testbench run in Verilator |
| `make model` | the Murphi models (outside CI, about seven minutes) |
| `make gds-bfc_pipe gds-bfc_rebuild final-bfc_pipe final-bfc_rebuild` | partitions to GDS and extracted SPEF |
| `make abstracts route-bfc_top gds-bfc_top` | partition views from the routed partitions, then the top to GDS |
| `make signoff` | the release: every level of A0 and B0 to GDS, B1's top by its metal-only stage, a whole sign-off run of each of the seven configurations with --record, then its release run, the project checks of each revision, the hand-off views, and the list of the fourteen verdicts, which fails unless all pass |
| `make scan-shift` | the shift simulation through every chain of the routed netlists, and its self-test |
| `make flat-timing` | flat timing across the hierarchy from the routed netlists and SPEF |
| `make b0-headroom` | each partition alone and the flat top timed with clk at B0's 888.9 ps, by path class |
| `make b0` | B0's databases: A0's routed ones copied under build/b0, the ECO stage at 888.9 ps with each level's round settings (eco/), final, GDS and the partitions' views, then the top on B0's views |
| `make signoff-b0` | a whole sign-off run of each B0 level (`make signoff` runs A0 and B0) |
| `make check-eco-budget check-grid-unchanged` | B0's added and moved cells against 4% of A0's, and B0's power grid against A0's |
| `make b1` | revision B1: the patched RTL copy and its synthesis (build/b1/rtl, build/b1/synth), the metal-only stage (flow/scripts/metal_eco.tcl with eco/b1/bfc_top.tcl) on B0's routed top, final and GDS |
| `make signoff-b1` | a whole sign-off run of bfc_top_b1 |
| `make project-checks-b1` | B1's flat timing, scan shift, SLVT, IR sum, four-state run and the counters' unit bench on B1's routed netlist |
| `scripts/counters_tb.sh rtl DIR`, `self-test DIR`, `system DIR`, `netlist FILE` | the counters' unit bench on an RTL folder, its self-test with four planted mutants, B1's system-bench runs, and the unit bench on a routed top netlist |
| `make handoff` | hand-off views of A0, B0 and B1 per level (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) in build/handoff |
| `make check-slvt check-utilization check-channels check-ir-sum` | the project's own layout checks |
| `make check-self-tests` | shows each own check and the four-state run failing on a bad input |
| `make ir-bumps` | the A0 top's power and IR checks with each rail fed at bumps IR_BUMP_PITCH um apart (default 50; scripts/bump_sources.py), and the sums with the partitions; a measure of margin, outside the release |

## Open items

- **Missed and pending (signoff/pending): throughput under one-bank lookup streams.** The one_bank run's
  FIGURE stall_excess is 255 per pipe against 0 (Requirements, Function, Throughput): a 1,024-rule rebuild
  with each pipe looking up one key-table bank in every cycle costs one forced bubble per staged word of
  that bank. The single-port key-table banks leave a bank that every lookup reads no write cycle, and
  holding the words back would stall the rebuild past 12,000 cycles; meeting both needs a second write path
  into the key table, which the plan's 48 single-port SRAMs do not give (every SRAM of the kit has one
  address port). A cache of recently read key-table words would leave the bank free for a stream of few
  keys, such as the one_bank run's single key per pipe, but a stream over more keys of one bank than the
  cache holds brings the bubbles back, so it would move the miss, not remove it. No fix was attempted in
  this layout. The pipe's whole runs are OPEN on this goal alone, and the top's on it and on its levels check,
  which the pipe's open runs leave open.
- **The IR-drop figures assume the chip feeds the top's M9 straps along their whole length** (sign-off's
  default of feeding a net over its block pins). Fed instead at bumps 50 um apart per rail with 16 um pads
  (make ir-bumps, run r25 on the A0 top), the top alone drops 1.49% (VDD) and 1.68% (VSS), against 0.74%
  and 0.70%, and its sums with a partition's own drop reach 1.93% to 2.28%, over the 1.85% held for A0
  and the Requirements' 2%. The worst point is the middle of the pipe row, where the nearest bumps are
  furthest through the thin M9 straps (1.6 um every 10.8 um per rail) at about 2.6 W/mm2. The Requirements
  give no bump plan. With a bump every 35 um per rail (make ir-bumps IR_BUMP_PITCH=35) the top drops 1.17%
  and 1.21% and the worst sum is 1.81%, within 1.85%, so a chip that feeds this block at bumps needs them
  that dense over it, or wider M8 and M9 straps and a new layout of the top.
- The release runs of the pipe and the top at A0, B0 and B1 are not run: a release run admits no open item,
  so none could pass while the miss stands. The engine's release runs at A0 and B0 pass (r24).
- Mutants that survive and are argued, not killed, in tb/README.rst (section Surviving mutants): pipe 107;
  rebuild 6, 90 and 112; top 2, 3, 18 and 21. Top mutant 2 (rtl/bfc_ring_node.sv:322, send_active_q stuck
  at 0 in buffer_push) survived the top's B0 run of r24 and was set aside by the command's rule in the A0
  and B1 runs; no test can kill it, since the first forwarded word during an answer is always a header,
  which the other arms push too (argument and a scratch miter proof in tb/README.rst). The engine's mutant
  12 (rtl/bfc_rebuild_ctrl.sv:650) is caught in some runs and not in others on the same RTL, bench and
  configuration: r24's whole runs caught it (29 of 30) and its B0 release run did not (28 of 30); no test at
  the ports can see it (tb/README.rst). The queue mutants pipe 2, 12 and 24 are killed by the one_bank
  run's fixed rebuilds (r24's pipe runs: 30 of 30).
- Hold margins are thin: sign-off reads +1.1 ps in the pipe at A0 and B0 (FF corner, r24), and flat timing
  +2.1 ps inside a partition at A0, B0 (r24) and B1 (r25). The engine reads +8.6 ps.
- The partitions' views read 6.2 ps more setup slack than flat timing on the worst path out of a partition,
  u_pipe3/upd_credit to credit_q[3] at SS: +19.5, +23.2 and +22.9 ps on the views at A0, B0 and B1 against
  +13.3, +17.0 and +16.7 ps flat (r24, r25). Their clock-to-output arcs assume an ideal edge at the
  partition's clock pin. Flat timing passes at every revision. The views and delta columns of the flat
  summary set the top's worst path on the views beside the flat worst path, which at B1 are not the same
  path (+17.1 ps on the views is the token clock gate of spine tap 3), so its delta of -0.4 ps there does
  not measure this difference.
- B1's hand patch takes 90 spares on r24's B0 top (r25), and one kind at one place is held only once, not
  twice: AOI22xp5 at the ring node (the one that the patch takes). The patch routed with 0 markers.
- The pipe's sign-off configurations list the key-table queue's wait counts (u_key_queue.age_q) under
  [[retimed]]: Yosys stores the eight 4-bit counts as two 16-bit words, and the rtl check cannot pair them
  by name. The engine's list the registers that synthesis merges (e_rule, h1_rule, h1_kind). What these
  registers feed rests on the check's random runs.
- Yosys stores one counter of the top (pipe 3's hit count in r23's top netlist) as one 48-bit word and the others
  as four 12-bit words; ECO-1's hand patch takes both forms and stops on any other. B1's synthesis merges
  pipe 1's miss count instead, so B1's equivalence reference takes B0's names for those registers
  (flow/b1/register_names.py, names only).
- flow/scripts/eco.tcl's count of nets that kept their wires compares each net's words, not its segments.
  The stage routes untouched tree nets without their double-spacing rule and gives them their own wires
  back, as the metal-only stage does.
- The top's hand-off Liberty keeps write_timing_model's nominal values for 12 checks of rst_n, rst_ring_n
  and scan_en at each corner, whose paths end in a max delay or cross clocks; the build log of each view
  lists them (A0, B0 and B1 alike).
- The top's key inputs go straight to the pipes' pins, so their hold rests on the pipes' clock arrival against
  the top's reference register.
- The pipe holds 1,764 hold buffers (r23's database, scripts/count_hold_buffers.tcl), 1,031 of them in
  chains that start at an input port (run record r25, Figures of the layout), and the pipe's register skew
  comes from the tree builder's clustering of clock gates.
- CI takes 37 to 45 minutes, over the 20 minutes aimed at: .ci/run on clean clones passed 15 of 15 steps
  in 2,235 s (aeda31e, machine otherwise idle) and 2,677 s (e1143b5). The longest steps are the four
  sign-off runs of bench, coverage and mutants (B1's 2,463 s on e1143b5), most of it the sign-off
  command's Verilator builds of the whole top.
