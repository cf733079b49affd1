# bfc: four-pipe Bloomier exact-match flow classifier

bfc is the flow classifier of a security gateway in ASAP7. Four lookup pipes each take one 120-bit flow key
a cycle, hash it three ways into three 512-slot tables, and XOR the three slots into a rule index and a check.
A read of the key table and a full compare make the match exact. Keys that could not be placed wait in a
20-entry spill table. A rebuild engine holds the master key list and solves the inactive epoch, and the top
carries updates to the pipes, flips the epoch, counts hits and misses and talks to the host over a 32-bit ring.
The pipe is hardened once and placed four times; the rebuild engine is a second partition.

![bfc_pipe as routed](runs/bfc_pipe_routed.png)

The pipe as routed in release 1.1's base (run r19): key-table banks and the six table SRAMs in the middle
band, the input flops, hash and spill compare to the north, the compare and result flops to the south, and
the spare groups on a 17 um grid over the rows. The routed top (r19's top26, drawn from its merged GDS) is
in runs/bfc_top_routed.png and the routed engine in runs/bfc_rebuild_routed.png.

**Status: release 1.0 is signed off (commit f52e66f, run record runs/r18_release_1_0.rst). Release 1.1 is
built and judged in the project's checkout but not released.** Release 1.1 puts spare cells into every
level and adds revision B1 (ECO-1: saturating hit and miss counters and the CLEAR_COUNTERS command) as a
metal-only change on B0's routed top. Its first build (run record runs/r19_spares_and_b1.rst, commits faee5fc
to 6534efb) gives SIGNOFF PASS in the whole runs (--record) of six
configurations (bfc_pipe, bfc_rebuild and bfc_top at A0 and at B0); bfc_top_b1 passes every item but power
and ir, which a misstated workload in its configuration stopped and which pass in a run of their own after
the fix. Flat timing passes at A0, B0 and B1, and so do scan shift, the four-state run, SLVT, utilization,
channels, the IR sums, the B0 ECO budget, the unchanged grid, the counters' unit bench on B1's netlist and
the hand-off of all three revisions. The one-invocation `make signoff` from a clean clone beside the
specification lock, with release runs of all seven configurations, has not been made, so release 1.1 is not
recorded. The metal-only stage and the cause of the pipe's non-converging ECO route are in
runs/r20_metal_only_stage.rst. The RTL is frozen as of commit acc590c; B1's RTL is that RTL with
eco/b1/rtl.patch applied by make to a copy.

## Targets against measured results

A0 is 1.08 GHz (0.9259 ns); B0 and B1 are 1.125 GHz (0.8889 ns). Figures are from release 1.1's first
build (run r19: partitions r19a and r19b, top top26, B0 on them and B1 on B0's top; runs/r19_spares_and_b1.rst)
unless the Run column says otherwise; release 1.0's are in runs/r18_release_1_0.rst. Figures are the sign-off
command's on the routed, extracted layout (5% derates, 10% on the SRAMs, 25 ps setup and 8 ps hold
uncertainty); SRAM timing rests on the kit's typical-only fakeram views, so those figures are estimates.
The top's are timed on the partitions' views, indexed by input transition with the partitions' derates
(runs/r17_views_by_transition.rst); "flat" is the project's flat timing of all three netlists with their
SPEF (runs/signoff/flat_timing_*.txt). B0 is the ECO flow (flow/b0, eco/) on A0's databases; B1 keeps B0's
partitions.

| Item | Target | A0 | B0 | B1 | Run |
|---|---|---|---|---|---|
| Sign-off (whole run, --record) | SIGNOFF PASS at every level | pipe PASS, rebuild PASS, top PASS | pipe PASS, rebuild PASS, top PASS | top FAIL in power and ir alone, for a misstated power.workload (fixed; both pass in a --only run); every other item passes | r19 |
| Release runs | SIGNOFF PASS (--release) | not made | not made | not made | |
| Setup WNS | met at sign-off and flat | pipe +94.9 ps, rebuild +45.7 ps, top +65.8 ps; flat +45.7 ps (crossing +60.5 ps) | pipe +57.9 ps, rebuild +29.2 ps, top +28.8 ps; flat +23.5 ps (crossing) | top +26.7 ps; flat +21.4 ps (crossing; views +26.7 ps) | r19 |
| Hold WNS | met at sign-off and flat | pipe +3.7 ps, rebuild +5.3 ps, top +19.4 ps; flat +3.7 ps (inside a pipe) | pipe +3.7 ps, rebuild +5.3 ps, top +20.0 ps; flat +3.7 ps | top +18.9 ps; flat +3.7 ps | r19 |
| Lookup latency | at most 12 cycles | 8 | same RTL | 8 (B1's RTL) | bench, workload |
| Throughput | one lookup a cycle, less one bubble per in-place insert | stall_excess 0 | same RTL | stall_excess 0 | bench, workload |
| Rebuild of 1,024 rules | at most 12,000 cycles | 7,210 | same RTL | 7,210 | bench, workload |
| SLVT | at most 28% of cells per level | pipe 12.03%, rebuild 17.02%, top 4.35% | the same | top 4.35% | r19 |
| Utilization (routed) | pipe 52%, rebuild 54%, within one point | 52.38%, 54.34% | outlines frozen | outlines frozen | r19 |
| Top channels | at most 10 um | 2.214 um between pipes, 2.376 um engine to pipe 0, south strip 9.72 um | outlines frozen | outlines frozen | r19 |
| Static IR drop | at most 2% per rail; summed with a partition, A0 1.85%, B0 and B1 2% | pipe 0.70%, rebuild 0.98%, top 0.73% alone; worst sum 1.676% (VSS, engine and top) | pipe 0.73%, rebuild 1.02%, top 0.75%; worst sum 1.735% (VSS, engine and top) | top 0.75%; worst sum 1.735% (VSS, engine and top) | r19 |
| Spare cells | 1 to 2% of each level's standard-cell area | pipe 714 (1.76%), rebuild 406 (1.61%), top 425 (**2.03%, over**) | the same | 89 of the top's taken by ECO-1 | r19 |
| Cells as placed | about 116,000 in all (estimate) | pipe 23,190 x 4, rebuild 18,424, top 15,225 (routed standard cells, 126,409 in all, spares included) | top 15,228 | top 15,228 | r19 |
| SRAMs | 48 | 48 (10 per pipe, 8 in the engine) | 48 | 48 | |
| Added or moved cells | B0 at most 4% per level; B1 none (metal only) | | pipe 0, rebuild 2 Vt swaps, top 3 cells; 0.000%, 0.000%, 0.020% (3 of 15,225) | 0 added, moved, resized or removed (frozen base_layers) | r19 |
| Power grid | unchanged from A0 | | the same special wires and vias at every level (46,228, 37,294 and 50,727 shapes) | B0's grid (frozen base_layers, grid) | r19 |
| Scan shift | every chain shifts | pass at every level | pass | pass | make scan-shift, -b0, -b1 on r19 |
| Four-state run | no unknown after reset | pass | same RTL | pass on B1's RTL | fourstate, fourstate-b1 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pipe 100%, 30/30 and 19/20; rebuild 29/30 and 18/20; top 27/30 and 20/20 (survivors 3, 18, 21, argued); every level above 99% lines and branches | same RTL | B1's RTL: top 27/30 and 20/20 (survivors 3, 18, 21, argued) | whole runs of r19 |
| ECO-1 counters | stop at all ones, CLEAR restarts them | | | unit bench passes on B1's RTL and routed netlist; self-test fails four planted mutants | counters_tb.sh, counters-netlist-b1 |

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

Figures below are from run r19 (runs/r19_spares_and_b1.rst) unless named otherwise.

- Release 1.1 is not recorded: the one-invocation `make signoff` from a clean clone beside the specification
  lock, which builds A0 and B0 with spares and B1 by its metal-only stage and gives whole and release runs of
  all seven configurations, has not been made (about 4 h on this machine). r19 was built in the project's
  checkout in several make calls, and its sign-off runs are whole runs with --record only.
- The top's spare cells take 2.03% of its standard-cell area (39.1 of 1,922.5 um2), against the plan's 1 to
  2%. A 40 um lattice along the 776 um strip and the 154 um column gives 22 groups, and the extra gates that
  hold each kind of ECO-1's patch twice over at the counters, the dispatch and the node add 8.0 um2, on a top
  whose other cells take 1,883 um2. The partitions take 1.76% and 1.61%.
- The top's tree stage inserted 3,452 hold buffers (top25 of release 1.0: 762), most on scan-in pins, with a
  smaller worst miss before repair (-56 ps against -199 ps). The cause is not known; the buffers are within
  every limit.
- The engine's rtl check left the registers that synthesis merges (e_rule, h1_rule, h1_kind) unpaired on the
  1.1 layout, with the same netlist registers as 1.0, where it paired them. Its configurations list them under
  [[retimed]], so what they feed rests on the check's random runs.
- flow/scripts/eco.tcl, the timing ECO's route, still reopens a routed database without the metal-only
  stage's handling of the tree's double-spacing rule (r20), and its count of nets that kept their wires
  compares words, not segments. B0's rounds in r19 needed at most a few cells and routed clean; a round that
  needs a larger route may meet the r14 markers again.
- Mutants that survive and are argued, not killed, in tb/README.rst (section Surviving mutants): pipe 107;
  rebuild 6, 90 and 112; top 3, 18 and 21. The queue mutants (pipe 2, 12, 24) are killed by the one_bank
  run's mixed-bank rebuilds, with a seed that was searched for.
- The views of the partitions agree with flat timing within 5.3 ps on paths across a partition's boundary
  (func SS setup: crossing +60.5 ps flat against +65.8 ps on the views), not exactly; their clock-to-output
  arcs assume an ideal edge at the partition's clock pin.
- The top's hand-off Liberty keeps write_timing_model's nominal values for the 11 or 12 checks of rst_n,
  rst_ring_n and scan_en, whose paths end in a max delay or cross clocks; the build log of each view lists them.
- The top's key inputs go straight to the pipes' pins, so their hold rests on the pipes' clock arrival against
  the top's reference register.
- About 1,170 of the pipe's hold buffers sit on input ports (r11), and the pipe's register skew comes from the
  tree builder's clustering of clock gates.
- CI: .ci/run on a clean clone of 729b460 passed 15 of 15 steps in 2,648 s, at nice 19 beside three of the
  top's sign-off runs and flat timing; on an idle machine it took 888 s for release 1.0's eleven steps, and
  B1's sign-off steps add about one top's mutants run.
