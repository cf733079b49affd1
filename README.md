# bfc: four-pipe Bloomier exact-match flow classifier

bfc is the flow classifier of a security gateway in ASAP7. Four lookup pipes each take one 120-bit flow key
a cycle, hash it three ways into three 512-slot tables, and XOR the three slots into a rule index and a check.
A read of the key table and a full compare make the match exact. Keys that could not be placed wait in a
20-entry spill table. A rebuild engine holds the master key list and solves the inactive epoch, and the top
carries updates to the pipes, flips the epoch, counts hits and misses and talks to the host over a 32-bit ring.
The pipe is hardened once and placed four times; the rebuild engine is a second partition.

![bfc_pipe as routed](runs/bfc_pipe_routed.png)

The pipe as routed in run r23 (the mended RTL): key-table banks and the six table SRAMs in the middle band,
the input flops, hash and spill compare to the north, the compare and result flops to the south, and the
spare groups on a 17 um grid over the rows. The routed top of r23 (top29, drawn from its merged GDS) is in
runs/bfc_top_routed.png and the routed engine (r23b) in runs/bfc_rebuild_routed.png.

**Status: the mended RTL (commit 9cc7189) is laid out at A0, B0 and B1 and has been through sign-off at
every level (runs r23 to r25). It is not signed off. The bench's throughput figure, measured under
one-bank lookup streams, misses the Requirements' target and leaves the pipe and the top open at A0, B0
and B1. Every other sign-off check passes. The IR-drop figures take the chip to feed the top's M9 straps
along their length; fed at bumps 50 um apart, the top and a partition would drop up to 2.28% together,
over the limit (open items).**
Run r24 (runs/r24_signoff_and_b1.rst) made B1 on the mended top, moved the throughput figure to the run
that streams one key-table bank, routed the top again at A0 and B0 for the port skew of the pipes' reset
registers, and ran the whole sign-off of each configuration. Run r25 (runs/r25_b1_mended.rst) made B1
again with its hand patch and its reference mended, and B1's rtl and equiv checks now pass.

- bfc_rebuild and bfc_rebuild_b0: SIGNOFF PASS, and their release runs PASS.
- bfc_pipe and bfc_pipe_b0: SIGNOFF OPEN, on the stall_excess goal alone.
- bfc_top and bfc_top_b0: SIGNOFF OPEN, on the same goal and on the levels check that the pipe's open runs
  leave open.
- bfc_top_b1: SIGNOFF OPEN on the same two items (r25).
- A release run admits no open item, so the release runs of the pipe and the top were not run. None of
  them could pass while the miss stands.

The miss: in the one_bank run a 1,024-rule rebuild with each pipe looking up one bank in every cycle costs
each pipe 255 lookup slots beyond the in-place inserts, one forced bubble per staged word of its bank
(FIGURE stall_excess 255, against 0). The key-table banks are single-port SRAMs read by every lookup, so a
stream that reads one bank in every cycle leaves that bank no write cycle, and holding the words back
instead would stall the rebuild past its 12,000-cycle bound. It stands in signoff/pending.

The four faults that the mends cure, each with a test that fails on the earlier RTL: ADD and INSERT answered
DUPLICATE for a key that only a staged rule held; a 1,024-rule rebuild took up to 27,154 cycles when each
pipe looked up one bank and the staged rules came in bank runs; key ready was still high at the first edge
of a pipe's reset, and the key taken there was lost; after a ring reset, a READ whose data returned as the
engine finished was answered with the engine's DONE (run record runs/r23_rtl_mends.rst).

Release 1.1 (run r22, commit 5d1ac30, runs/r22_release_1_1_remade.rst) was signed off over fourteen runs on
the earlier RTL, which has the four faults, and with the throughput figure taken from the workload run; it
is superseded. Release 1.1 put spare cells into every level and added revision B1 (ECO-1: saturating hit
and miss counters and the CLEAR_COUNTERS command) as a metal-only change on B0's routed top. One plan
figure is missed and pending after three attempts: the top's spare cells take 2.03% of its standard-cell
area against 1 to 2% (signoff/pending, open items). The RTL as mended at commit 9cc7189 is the frozen RTL;
B1's RTL is that RTL with eco/b1/rtl.patch applied by make to a copy. Every ECO script and patch in eco/
is used by the present layout.

## Targets against measured results

### Mended RTL (runs r23 to r25)

A0 is 1.08 GHz (0.9259 ns); B0 and B1 are 1.125 GHz (0.8889 ns). Figures are the sign-off command's whole
runs of r24 on the routed, extracted layouts of commit 9cc7189's RTL (partitions as laid out in r23, the top
routed again in r24), and of r25 for B1, except the bench rows (scripts/sim.sh and the sign-off bench on the same RTL) and the
flat-timing rows (the project's own script). SRAM timing rests on the kit's typical-only fakeram views, and
the top is timed on the partitions' Liberty views, so those figures are estimates.

| Item | Target | A0 | B0 | B1 |
|---|---|---|---|---|
| Sign-off (whole run, --record) | SIGNOFF PASS at every level | pipe OPEN (stall_excess goal), rebuild PASS, top OPEN (stall_excess goal, and the levels check that the pipe's open run leaves open) | pipe OPEN (stall_excess goal), rebuild PASS, top OPEN (the same two items) | top OPEN (the same two items; r25) |
| Release runs | SIGNOFF PASS (--release) | rebuild PASS; pipe and top not run (open item) | rebuild PASS; pipe and top not run | not run |
| Throughput | one lookup a cycle, less one bubble per in-place insert | **missed**: stall_excess 255 per pipe in the one_bank run (forced bubbles under one-bank streams); 0 in the workload run | same RTL | same |
| Rebuild of 1,024 rules | at most 12,000 cycles | workload 7,210; each pipe on one bank, staged rules in bank runs 9,557, in random order 8,213 | same RTL | same |
| Lookup latency | at most 12 cycles | 8 | same RTL | 8 |
| Faults at the ports (issue of r23) | none | staged_duplicate, bank_runs, reset_between_edges and read_at_engine_end pass; each fails on the earlier RTL | same RTL | same |
| Setup WNS | met at sign-off and flat | pipe +61.7 ps, rebuild +58.8 ps, top +19.5 ps; flat +13.3 ps (a path into a partition) | pipe +24.7 ps, rebuild +21.8 ps, top +23.2 ps; flat +17.0 ps (a path into a partition) | top +17.1 ps; flat +16.7 ps (u_pipe3 to credit_q[3], out of a partition) |
| Hold WNS | met at sign-off and flat | pipe +1.1 ps, rebuild +8.6 ps, top +16.1 ps; flat +2.1 ps (inside a partition, FF) | pipe +1.1 ps, rebuild +8.6 ps, top +16.1 ps; flat +2.1 ps (inside a partition, FF) | top +17.0 ps; flat +2.1 ps (inside a partition, FF) |
| Port skew (registers on port paths) | within 5% of the period of the mean | top 39.7 ps of 46.3 ps | top 24.0 ps of 44.4 ps | top 23.1 ps of 44.4 ps |
| Utilization (routed) | pipe 52%, rebuild 54%, within one point | 52.54%, 53.95% | outlines frozen | outlines frozen |
| Static IR drop | at most 2% per rail, summed with a partition | pipe 0.47%, rebuild 0.62%, top 0.74%; summed with a partition at most 1.36% (VDD, engine) | pipe 0.49%, rebuild 0.65%, top 0.75%; summed at most 1.40% (VDD, engine) | top 0.75%; summed at most 1.40% |
| Power (workload run, sign-off's default corner) | reported | pipe 68.82 mW, rebuild 56.01 mW, top 335.21 mW | pipe 70.54 mW, rebuild 57.15 mW, top 343.41 mW | top 343.41 mW |
| Cells as placed | about 116,000 in all (estimate) | pipe 23,507 x 4, rebuild 17,698, top 15,936 (routed, spares and clock buffers included) | the same; top 15,938 | top 15,938 |
| Added or moved cells | B0 at most 4% per level; B1 none | | pipe and rebuild 0; top 2 added (0.013%, one clock buffer), 7 swapped in Vt, routed with 0 markers | 0 added, moved, resized or removed (frozen base layers), 295 nets routed again, 0 markers (r25) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pipe 30/30 and 19/20 (survivor 107, argued); rebuild 29/30 and 18/20 (survivors 6, 90, 112, argued); top 27/30 and 20/20 (survivors 3, 18, 21, argued) | pipe and rebuild the same; top 26/30 and 20/20 (survivors 2, 3, 18, 21) | top 27/30 and 20/20 (survivors 3, 18, 21; r25) |
| Project checks | pass | flat timing, scan shift, four-state run, SLVT (top 4.09%), utilization, channels, IR sums and the nested-macro DRC check pass | flat timing, scan shift, SLVT, IR sums, ECO budget and unchanged grid pass | flat timing, scan shift, SLVT, IR sums, the four-state run on B1's RTL and the counters' unit bench on B1's routed netlist pass (r25) |

### Release 1.1 (run r22, the earlier RTL)

A0 is 1.08 GHz (0.9259 ns); B0 and B1 are 1.125 GHz (0.8889 ns). Figures are from release 1.1 as made
in run r22 on commit 5d1ac30 (partitions r22a and r22b, top top28, B0 on them and B1 on B0's top;
runs/r22_release_1_1_remade.rst) unless the Run column says otherwise; its first make is in
runs/r21_release_1_1.rst, its first build in runs/r19_spares_and_b1.rst and release 1.0's in
runs/r18_release_1_0.rst. Figures are the sign-off
command's on the routed, extracted layout (5% derates, 10% on the SRAMs, 25 ps setup and 8 ps hold
uncertainty); SRAM timing rests on the kit's typical-only fakeram views, so those figures are estimates.
The top's are timed on the partitions' views, indexed by input transition with the partitions' derates
(runs/r17_views_by_transition.rst); "flat" is the project's flat timing of all three netlists with their
SPEF (runs/signoff/flat_timing_*.txt). B0 is the ECO flow (flow/b0, eco/) on A0's databases; B1 keeps B0's
partitions.

| Item | Target | A0 | B0 | B1 | Run |
|---|---|---|---|---|---|
| Sign-off (whole run, --record) | SIGNOFF PASS at every level | pipe PASS, rebuild PASS, top PASS | pipe PASS, rebuild PASS, top PASS | top PASS | r22, 5d1ac30 |
| Release runs | SIGNOFF PASS (--release), lock compared | pipe PASS, rebuild PASS, top PASS | pipe PASS, rebuild PASS, top PASS | top PASS | r22, 5d1ac30 |
| Setup WNS | met at sign-off and flat | pipe +94.9 ps, rebuild +53.6 ps, top +71.0 ps; flat +53.6 ps (inside the engine) | pipe +57.9 ps, rebuild +16.6 ps, top +34.0 ps; flat +16.6 ps (inside the engine) | top +33.5 ps; flat +16.6 ps (inside the engine) | r22, 5d1ac30 |
| Hold WNS | met at sign-off and flat | pipe +3.7 ps, rebuild +3.8 ps, top +12.1 ps; flat +3.7 ps (inside a partition) | pipe +3.7 ps, rebuild +3.8 ps, top +12.1 ps; flat +3.7 ps | top +12.2 ps; flat +3.7 ps | r22, 5d1ac30 |
| Lookup latency | at most 12 cycles | 8 | same RTL | 8 (B1's RTL) | bench, workload |
| Throughput | one lookup a cycle, less one bubble per in-place insert | stall_excess 0 | same RTL | stall_excess 0 | bench, workload |
| Rebuild of 1,024 rules | at most 12,000 cycles | 7,210 | same RTL | 7,210 | bench, workload |
| SLVT | at most 28% of cells per level | pipe 12.03%, rebuild 17.11%, top 4.99% | the same | top 4.99% | r22, 5d1ac30 |
| Utilization (routed) | pipe 52%, rebuild 54%, within one point | 52.38%, 54.30% | outlines frozen | outlines frozen | r22, 5d1ac30 |
| Top channels | at most 10 um | 2.214 um between pipes, 2.376 um engine to pipe 0, south strip 9.72 um | outlines frozen | outlines frozen | r22, 5d1ac30 |
| Static IR drop | at most 2% per rail; summed with a partition, A0 1.85%, B0 and B1 2% | pipe 0.70%, rebuild 0.99%, top 0.73% alone; worst sum 1.686% (VSS, engine and top) | pipe 0.73%, rebuild 1.03%, top 0.75%; worst sum 1.746% (VSS, engine and top) | top 0.75%; worst sum 1.746% (VSS, engine and top) | r22, 5d1ac30 |
| Power (workload run, sign-off's default corner) | reported | pipe 68.58 mW, rebuild 55.95 mW, top 333.58 mW | pipe 70.30 mW, rebuild 57.09 mW, top 341.71 mW | top 341.71 mW | r22, 5d1ac30 |
| Spare cells | 1 to 2% of each level's standard-cell area | pipe 714 (1.76%), rebuild 406 (1.61%), top 406 (**2.03%, over; pending after three attempts**: r19 2.03%, r21 2.09%) | the same | 89 of the top's taken by ECO-1 | r22, 5d1ac30 |
| Cells as placed | about 116,000 in all (estimate) | pipe 23,190 x 4, rebuild 18,316, top 13,854 (routed standard cells, 124,930 in all, spares included) | the same; top 13,857 | top 13,857 | r22, 5d1ac30 |
| SRAMs | 48 | 48 (10 per pipe, 8 in the engine) | 48 | 48 | |
| Added or moved cells | B0 at most 4% per level; B1 none (metal only) | | pipe and rebuild 0 (0.000%); top 3 hold buffers added and 1 buffer swapped to a slower Vt (0.022%), routed with 0 markers | 0 added, moved, resized or removed (frozen base_layers); 329 nets routed again | r22, 5d1ac30 |
| Power grid | unchanged from A0 | | the same special wires and vias at every level (46,228, 37,294 and 50,727 shapes) | B0's grid (frozen base_layers, grid) | r22, 5d1ac30 |
| Scan shift | every chain shifts | pass at every level | pass | pass | r22, 5d1ac30 |
| Four-state run | no unknown after reset | pass | same RTL | pass on B1's RTL | r22, 5d1ac30 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pipe 100%, 30/30 and 19/20 (survivor 107, argued); rebuild 28/30 and 18/20 in the whole run (survivors 6, 12, 90, 112, argued; the release run set 12 aside by the command's rule and caught 29/30, as r21's runs did); top 27/30 and 20/20 (survivors 3, 18, 21, argued); every level above 99% lines and branches | same RTL | B1's RTL: top 27/30 and 20/20 (survivors 3, 18, 21, argued) | r22, 5d1ac30 |
| ECO-1 counters | stop at all ones, CLEAR restarts them | | | unit bench passes on B1's RTL (CI) and on B1's routed netlist; self-test fails four planted mutants | r22, 5d1ac30; CI |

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
  into the key table, which the plan's 48 single-port SRAMs do not give. No fix was attempted in this
  layout. The pipe's whole runs are OPEN on this goal alone, and the top's on it and on its levels check,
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
- The top's B0 run of r24 left mutant 2 (rtl/bfc_ring_node.sv:322, send_active_q stuck at 0 in buffer_push)
  alive, and the A0, B1 and r25's B1 runs set it aside by the command's rule. No test can kill it: the first
  forwarded word during an answer is always a header, which the other arms push too. The argument and a
  scratch miter proof are in tb/README.rst (Surviving mutants, top 2).
- The release runs of the pipe and the top at A0, B0 and B1 were not run in r24 or r25: a release run admits no
  open item, so none could pass while the miss stands. The engine's release runs at A0 and B0 passed.
- B1's hand patch takes 90 spares on r24's B0 top (r25), and one kind at one place is held only once, not twice:
  AOI22xp5 at the ring node (the one that the patch takes). The patch still routed with 0 markers.
- The pipe's sign-off configurations list the key-table queue's wait counts (u_key_queue.age_q) under
  [[retimed]]: Yosys stores the eight 4-bit counts as two 16-bit words, and the rtl check could not pair
  them by name. What they feed rests on the check's random runs.
- The pipe's hold margin is +1.1 ps at sign-off at A0 and B0 (FF corner). Flat timing reads +2.1 ps inside a partition at A0, B0 (r24) and B1 (r25).
- Yosys stores one counter of the top (pipe 3's hit count in r23's netlist) as one 48-bit word and the others
  as four 12-bit words; ECO-1's hand patch takes both forms and stops on any other. B1's synthesis merged
  pipe 1's miss count instead, so B1's equivalence reference takes B0's names for those registers
  (flow/b1/register_names.py, names only; r25).

Figures below are from run r22 (runs/r22_release_1_1_remade.rst) unless named otherwise.

- **Pending (signoff/pending, plan:bfc_top_spare_share): the top's spare cells take 2.03% of its
  standard-cell area** (36.95 of 1,822.7 um2, r22), against the plan's 1 to 2%. Three attempts have missed:
  r19 2.03% (39.1 of 1,922.5 um2), r21 2.09% (37.7 of 1,804.7 um2; the extra gates cut to twice what ECO-1's
  patch takes at each place), r22 2.03% (the groups' variants sized per place: the smallest AOI, OAI and
  inverter pair wherever the patch takes none). What binds: spare groups at most 40 um apart over the
  776 um strip and the 154 um column need 22 groups, each with a scan flop (28.2 um2 at the smallest mix,
  1.55% of this top), and twice the patch at each pipe's counters needs 16 NOR4 within 20 um of each counter
  bank, where the lattice brings two or three, so 56 extra NOR4 and 8 extra AND4 (5.7 um2), and the
  dispatch's and node's gates on top; the floor is about 36 um2, 2% of a top of 1,800 um2, and the top's cell
  area moves by 6% from build to build with its hold buffers. The partitions take 1.76% and 1.61%.
- Hold margins are thin inside the partitions: in r22 sign-off read +3.7 ps in the pipe (l3_key_q[11] into
  the scan-in of l5_bank_q[3]) and +3.8 ps in the engine, both at FF, and r24 reads +1.1 ps and +8.6 ps.
- signoff's mutants check of the engine catches mutant 12 (rtl/bfc_rebuild_ctrl.sv:650) in some runs and
  not in others on the same RTL, bench and configuration: r24's whole runs caught it (29 of 30) and its B0
  release run did not (28 of 30). tb/README.rst argues it (no test at the ports can see it).
- The engine's rtl check left the registers that synthesis merges (e_rule, h1_rule, h1_kind) unpaired on the
  1.1 layout, with the same netlist registers as 1.0, where it paired them. Its configurations list them under
  [[retimed]], so what they feed rests on the check's random runs.
- flow/scripts/eco.tcl's count of nets that kept their wires compares each net's words, not its segments.
  Since r23 it routes untouched tree nets without their double-spacing rule and gives them their own wires
  back, as the metal-only stage does; the pipe's A0 round of r23 did not converge without that.
- Mutants that survive and are argued, not killed, in tb/README.rst (section Surviving mutants): pipe 107;
  rebuild 6, 90 and 112 (and 12 in some runs, above); top 2 (B0 run of r24), 3, 18 and 21. Of the queue mutants, pipe 2, 12
  and 24 are killed by the one_bank run's fixed rebuilds (r24's pipe runs: 30 of 30).
- The views of the partitions agree with flat timing within 5.5 ps on paths across a partition's boundary
  (func SS hold: crossing +12.5 ps flat against +18.0 ps on the views), not exactly; their clock-to-output
  arcs assume an ideal edge at the partition's clock pin.
- The top's hand-off Liberty keeps write_timing_model's nominal values for the 11 or 12 checks of rst_n,
  rst_ring_n and scan_en, whose paths end in a max delay or cross clocks; the build log of each view lists them.
- The top's key inputs go straight to the pipes' pins, so their hold rests on the pipes' clock arrival against
  the top's reference register.
- About 1,170 of the pipe's hold buffers sit on input ports (r11), and the pipe's register skew comes from the
  tree builder's clustering of clock gates.
- Closed in r22: the engine's tree stage repeats. Its mirroring step (optimize_mirroring) gave different
  results in the stage's own process from one input database (6,617, 6,618 and 6,619 cells mirrored); in a
  process of its own (flow/scripts/cts_mirror.tcl) it gave one database in four runs, the release's among
  them, and the engine's route repeated to the byte (run record r22).
- Closed in r22: ECO-1's spare table gives each taken spare to the place whose part took it; every kind at
  every place is held at least twice (0 short), and the ring node's row no longer counts the dispatch's takes.
- Closed in r21: the fourfold rise of the top's hold buffers listed after r19 was a miscount. The
  resizer's message is not a count of cells; counted in the databases (scripts/count_hold_buffers.tcl), 1.0's
  tree stage made 3,699 and r19's 3,452 (run record r19, Correction).
- CI: .ci/run on a clean clone of aeda31e passed 15 of 15 steps in 2,235 s on an otherwise idle machine,
  over the 20 minutes aimed at (the longest step, B1's bench, coverage and mutants, 2,064 s, most of it
  the sign-off command's Verilator builds). A clean clone of 8e676e7 passed the same in 2,460 s beside r25's
  B1 sign-off run.
