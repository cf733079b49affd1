# bfc: four-pipe Bloomier exact-match flow classifier

bfc is the flow classifier of a security gateway in ASAP7. Four lookup pipes each take one 120-bit flow key
a cycle, hash it three ways into three 512-slot tables, and XOR the three slots into a rule index and a check.
A read of the key table and a full compare make the match exact. Keys that could not be placed wait in a
20-entry spill table. A rebuild engine holds the master key list and solves the inactive epoch, and the top
carries updates to the pipes, flips the epoch, counts hits and misses and talks to the host over a 32-bit ring.
The pipe is hardened once and placed four times; the rebuild engine is a second partition.

![bfc_pipe as routed](runs/bfc_pipe_routed.png)

The pipe as routed in release 1.1 (run r21, the same layout as r19's): key-table banks and the six table
SRAMs in the middle band, the input flops, hash and spill compare to the north, the compare and result flops
to the south, and the spare groups on a 17 um grid over the rows. The routed top (r21's top27, drawn from its
merged GDS) is in runs/bfc_top_routed.png and the routed engine (r21b) in runs/bfc_rebuild_routed.png.

**Status: release 1.1 is signed off (commit f625725, run record runs/r21_release_1_1.rst).** One
`make -j4 SIGNOFF_CORES=6 signoff` from a clean clone of f625725 beside the specification lock built A0 and
B0 of all three levels with spare cells and revision B1 by its metal-only stage, and gave SIGNOFF VERDICTS
PASS over fourteen runs: the whole run (--record) and the release run of bfc_pipe, bfc_rebuild and bfc_top at
A0 and at B0 and of bfc_top_b1, with lock compared and passing in every one (3 h 45 min). Every project check
passed in that run at A0, B0 and B1: flat timing, scan shift through every chain, the four-state run, SLVT,
utilization, channels, the IR sums, the B0 ECO budget, the unchanged grid, the counters' unit bench on B1's
routed netlist and the hand-off of all three revisions. Release 1.1 puts spare cells into every level and adds
revision B1 (ECO-1: saturating hit and miss counters and the CLEAR_COUNTERS command) as a metal-only change on
B0's routed top (89 spare cells taken, 0 cells added, moved, resized or removed, 0 markers). One plan figure is
missed: the top's spare cells take 2.09% of its standard-cell area against 1 to 2% (open items). Release 1.0
(commit f52e66f, runs/r18_release_1_0.rst) is the base without spares. The RTL is frozen as of commit acc590c;
B1's RTL is that RTL with eco/b1/rtl.patch applied by make to a copy.

## Targets against measured results

A0 is 1.08 GHz (0.9259 ns); B0 and B1 are 1.125 GHz (0.8889 ns). Figures are from release 1.1
(run r21 on commit f625725: partitions r21a and r21b, top top27, B0 on them and B1 on B0's top;
runs/r21_release_1_1.rst) unless the Run column says otherwise; release 1.1's first build is in
runs/r19_spares_and_b1.rst and release 1.0's in runs/r18_release_1_0.rst. Figures are the sign-off
command's on the routed, extracted layout (5% derates, 10% on the SRAMs, 25 ps setup and 8 ps hold
uncertainty); SRAM timing rests on the kit's typical-only fakeram views, so those figures are estimates.
The top's are timed on the partitions' views, indexed by input transition with the partitions' derates
(runs/r17_views_by_transition.rst); "flat" is the project's flat timing of all three netlists with their
SPEF (runs/signoff/flat_timing_*.txt). B0 is the ECO flow (flow/b0, eco/) on A0's databases; B1 keeps B0's
partitions.

| Item | Target | A0 | B0 | B1 | Run |
|---|---|---|---|---|---|
| Sign-off (whole run, --record) | SIGNOFF PASS at every level | pipe PASS, rebuild PASS, top PASS | pipe PASS, rebuild PASS, top PASS | top PASS | r21, f625725 |
| Release runs | SIGNOFF PASS (--release), lock compared | pipe PASS, rebuild PASS, top PASS | pipe PASS, rebuild PASS, top PASS | top PASS | r21, f625725 |
| Setup WNS | met at sign-off and flat | pipe +94.9 ps, rebuild +51.1 ps, top +61.0 ps; flat +51.0 ps (inside the engine) | pipe +57.9 ps, rebuild +14.1 ps, top +24.0 ps; flat +14.0 ps (inside the engine) | top +22.4 ps; flat +14.0 ps (inside the engine) | r21, f625725 |
| Hold WNS | met at sign-off and flat | pipe +3.7 ps, rebuild +1.6 ps, top +2.9 ps; flat +2.0 ps (key port into pipe 0) | pipe +3.7 ps, rebuild +1.6 ps, top +2.9 ps; flat +2.0 ps | top +3.0 ps; flat +2.1 ps | r21, f625725 |
| Lookup latency | at most 12 cycles | 8 | same RTL | 8 (B1's RTL) | bench, workload |
| Throughput | one lookup a cycle, less one bubble per in-place insert | stall_excess 0 | same RTL | stall_excess 0 | bench, workload |
| Rebuild of 1,024 rules | at most 12,000 cycles | 7,210 | same RTL | 7,210 | bench, workload |
| SLVT | at most 28% of cells per level | pipe 12.03%, rebuild 17.01%, top 5.07% | the same | top 5.07% | r21, f625725 |
| Utilization (routed) | pipe 52%, rebuild 54%, within one point | 52.38%, 54.34% | outlines frozen | outlines frozen | r21, f625725 |
| Top channels | at most 10 um | 2.214 um between pipes, 2.376 um engine to pipe 0, south strip 9.72 um | outlines frozen | outlines frozen | r21, f625725 |
| Static IR drop | at most 2% per rail; summed with a partition, A0 1.85%, B0 and B1 2% | pipe 0.70%, rebuild 0.96%, top 0.73% alone; worst sum 1.660% (VSS, engine and top) | pipe 0.73%, rebuild 1.00%, top 0.75%; worst sum 1.719% (VSS, engine and top) | top 0.75%; worst sum 1.719% (VSS, engine and top) | r21, f625725 |
| Power (workload run, sign-off's default corner) | reported | pipe 68.58 mW, rebuild 55.95 mW, top 333.59 mW (330.28 mW of it in the five partitions) | pipe 70.30 mW, rebuild 57.09 mW, top 341.72 mW | top 341.73 mW | r21, f625725 |
| Spare cells | 1 to 2% of each level's standard-cell area | pipe 714 (1.76%), rebuild 406 (1.61%), top 406 (**2.09%, over**; r19: 2.03%) | the same | 89 of the top's taken by ECO-1 | r21, f625725 |
| Cells as placed | about 116,000 in all (estimate) | pipe 23,190 x 4, rebuild 18,423, top 13,620 (routed standard cells, 124,803 in all, spares included) | the same | the same | r21, f625725 |
| SRAMs | 48 | 48 (10 per pipe, 8 in the engine) | 48 | 48 | |
| Added or moved cells | B0 at most 4% per level; B1 none (metal only) | | 0 at every level (0.000%): B0's rounds needed no change | 0 added, moved, resized or removed (frozen base_layers); 313 nets routed again | r21, f625725 |
| Power grid | unchanged from A0 | | the same special wires and vias at every level (46,228, 37,294 and 50,727 shapes) | B0's grid (frozen base_layers, grid) | r21, f625725 |
| Scan shift | every chain shifts | pass at every level | pass | pass | r21, f625725 |
| Four-state run | no unknown after reset | pass | same RTL | pass on B1's RTL | r21, f625725 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pipe 100%, 30/30 and 19/20 (survivor 107, argued); rebuild 29/30 and 18/20 (survivors 6, 90, 112, argued); top 27/30 and 20/20 (survivors 3, 18, 21, argued); every level above 99% lines and branches | same RTL | B1's RTL: top 27/30 and 20/20 (survivors 3, 18, 21, argued) | r21, f625725 |
| ECO-1 counters | stop at all ones, CLEAR restarts them | | | unit bench passes on B1's RTL (CI) and on B1's routed netlist; self-test fails four planted mutants | r21, f625725; CI |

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

## Open items

Figures below are from run r21 (runs/r21_release_1_1.rst) unless named otherwise.

- The top's spare cells take 2.09% of its standard-cell area (37.7 of 1,804.7 um2), against the plan's 1 to
  2%; release 1.1's first build (r19) read 2.03% (39.1 of 1,922.5 um2). Two attempts have missed: r19's, and
  r21's, which cut the extra gates to what ECO-1's patch needs twice over at each place, while the top's cell
  area fell by 118 um2 with 1,547 fewer hold buffers. What binds: spare groups at most 40 um apart over the
  776 um strip and the 154 um column need 22 groups (29.2 um2, 1.62% of this top, before any extra gate), and
  twice the patch at each pipe's counters needs about 52 extra NOR4; the floor is about 36 um2, 2% of a top of
  1,800 um2. The partitions take 1.76% and 1.61%.
- ECO-1's spare table (eco/b1/bfc_top.tcl) gives each place one box, its registers' bounds and 20 um. In r21
  one ring-node register stands in the south strip, so the node's box covers the dispatch's, and the node's
  row reads four kinds short of twice (AND2, NAND4, NOR4, INVx1) on takes of the dispatch's part. The node's
  own part is held at least twice in every kind; a measure that gives each taken spare to one place is not
  written.
- The engine's tree stage did not repeat exactly at a fixed thread count: r19b and r21b part at its last
  detailed placement (6,618 against 6,619 cells mirrored) from the same placement; the pipe repeated to the
  byte. The cause was not found.
- Hold margins are thin at the top and the engine: sign-off +2.9 ps (top, key0_data into pipe 0 at FF) and
  +1.6 ps (inside the engine, from spare flop spare_26_flop to the scan-in of the next flop on its chain);
  flat +2.0 ps on the same key port. All pass.
- The engine's rtl check left the registers that synthesis merges (e_rule, h1_rule, h1_kind) unpaired on the
  1.1 layout, with the same netlist registers as 1.0, where it paired them. Its configurations list them under
  [[retimed]], so what they feed rests on the check's random runs.
- flow/scripts/eco.tcl, the timing ECO's route, still reopens a routed database without the metal-only
  stage's handling of the tree's double-spacing rule (r20), and its count of nets that kept their wires
  compares words, not segments. B0's rounds in r21 needed no change at any level; a round that needs a larger
  route may meet the r14 markers again.
- Mutants that survive and are argued, not killed, in tb/README.rst (section Surviving mutants): pipe 107;
  rebuild 6, 90 and 112; top 3, 18 and 21. The queue mutants (pipe 2, 12, 24) are killed by the one_bank
  run's mixed-bank rebuilds, with a seed that was searched for.
- The views of the partitions agree with flat timing within 5.5 ps on paths across a partition's boundary
  (func SS hold: crossing +12.5 ps flat against +18.0 ps on the views), not exactly; their clock-to-output
  arcs assume an ideal edge at the partition's clock pin.
- The top's hand-off Liberty keeps write_timing_model's nominal values for the 11 or 12 checks of rst_n,
  rst_ring_n and scan_en, whose paths end in a max delay or cross clocks; the build log of each view lists them.
- The top's key inputs go straight to the pipes' pins, so their hold rests on the pipes' clock arrival against
  the top's reference register.
- About 1,170 of the pipe's hold buffers sit on input ports (r11), and the pipe's register skew comes from the
  tree builder's clustering of clock gates.
- Closed in this release: the fourfold rise of the top's hold buffers listed after r19 was a miscount. The
  resizer's message is not a count of cells; counted in the databases (scripts/count_hold_buffers.tcl), 1.0's
  tree stage made 3,699 and r19's 3,452 (run record r19, Correction).
- CI: .ci/run on a clean clone of ca49029 (release 1.1 recorded) passed 15 of 15 steps in 1,506 s with the
  machine otherwise idle, over the 20 minutes aimed at: B1's sign-off steps add about one top's mutants run to
  release 1.0's eleven steps (888 s).
