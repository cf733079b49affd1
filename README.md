# bfc: four-pipe Bloomier exact-match flow classifier

bfc is the flow classifier of a security gateway in ASAP7. Four lookup pipes each take one 120-bit flow key
a cycle, hash it three ways into three 512-slot tables, and XOR the three slots into a rule index and a check.
A read of the key table and a full compare make the match exact. Keys that could not be placed wait in a
20-entry spill table. A rebuild engine holds the master key list and solves the inactive epoch, and the top
carries updates to the pipes, flips the epoch, counts hits and misses and talks to the host over a 32-bit ring.
The pipe is hardened once and placed four times; the rebuild engine is a second partition.

![bfc_pipe as routed](runs/bfc_pipe_routed.png)

The pipe as routed (run r13a): key-table banks and the six table SRAMs in the middle band, the input flops,
hash and spill compare to the north, the compare and result flops to the south. The routed top (top25, drawn
from its merged GDS) is in runs/bfc_top_routed.png and the routed engine in runs/bfc_rebuild_routed.png.

**Status: signed off, release 1.0 (commit f52e66f).** One `make signoff` from a clean checkout of commit
f52e66f on this machine (run record runs/r18_release_1_0.rst; runs r18a, r18b, top25) gives **SIGNOFF PASS**
in all six whole runs with --record (bfc_pipe, bfc_rebuild, bfc_top at A0, 1.08 GHz; the same three B0
configurations at 1.125 GHz) and in all six release runs (`signoff run --release`); the verdict list passes
over the twelve (runs/signoff/*_summary.txt, *_release.txt). The project's own checks pass at A0 and B0:
flat timing (A0 func SS setup +28.4 ps, B0 +17.3 ps; func FF hold +1.0 ps), scan shift through every chain,
the four-state run, SLVT, utilization, channels, the IR sums, the B0 ECO budget and the unchanged grid, and
`make handoff` builds the views of both revisions. The run was made in two invocations of make in one clone,
the partitions first and then `make signoff`, as the record describes. The RTL is frozen as of commit acc590c.

## Targets against measured results

A0 is 1.08 GHz (0.9259 ns); B0 is 1.125 GHz (0.8889 ns). Every figure below is from the clean `make signoff`
of commit f52e66f on this machine (runs r18a, r18b and top25; runs/r18_release_1_0.rst) unless the
Run column says otherwise. Figures are the sign-off command's on the routed, extracted layout (5% derates,
10% on the SRAMs, 25 ps setup and 8 ps hold uncertainty); SRAM timing rests on the kit's typical-only
fakeram views, so those figures are estimates. The top's are timed on the partitions' views, which are
indexed by input transition and carry the partitions' derates (runs/r17_views_by_transition.rst); "flat" is
the project's flat timing of all three netlists with their SPEF (runs/signoff/flat_timing_top25.txt and
flat_timing_b0_top25.txt). B0 is the ECO flow (flow/b0, eco/) on those databases.

| Item | Target | A0 measured | B0 measured | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | pipe, rebuild, top: PASS (whole runs and release runs) | pipe, rebuild, top: PASS (whole runs and release runs) | r18a, r18b, top25 |
| Setup WNS | met at sign-off and flat | pipe +96.4 ps, rebuild +54.0 ps, top +28.4 ps; flat +28.4 ps | pipe +59.4 ps, rebuild +17.0 ps, top +17.3 ps; flat +17.3 ps | r18a, r18b, top25 |
| Hold WNS | met at sign-off and flat | pipe +1.0 ps, rebuild +4.0 ps, top +5.2 ps; flat +1.0 ps (inside a pipe) | pipe +1.0 ps, rebuild +4.0 ps, top +5.2 ps; flat +1.0 ps | r18a, r18b, top25 |
| Lookup latency | at most 12 cycles | 8 | same RTL | bench, workload |
| Throughput | one lookup a cycle, less one bubble per in-place insert | stall_excess 0 | same RTL | bench, workload |
| Rebuild of 1,024 rules | at most 12,000 cycles | 7,210 | same RTL | bench, workload |
| SLVT | at most 28% of cells per level | pipe 12.33%, rebuild 17.77%, top 4.79% | pipe 12.33%, rebuild 17.77%, top 4.79% | r18a, r18b, top25 |
| Utilization (routed) | pipe 52%, rebuild 54%, within one point | 52.04%, 53.98% | outlines frozen | r18a, r18b |
| Top channels | at most 10 um | 2.214 um between pipes, 2.376 um engine to pipe 0, south strip 9.72 um (routed) | outlines frozen | top25 |
| Static IR drop | at most 2% per rail, A0 1.85% summed | pipe 0.44%, rebuild 0.97%, top 0.73% alone; worst sum 1.665% (VSS, engine and top) | worst sum 1.724% (VSS, engine and top) | r18a, r18b, top25 |
| Cells as placed | about 116,000 in all (estimate) | pipe 22,465 x 4, rebuild 17,590, top 14,411 (routed standard cells, 121,861 in all) | top 14,411 | r18a, r18b, top25 |
| SRAMs | 48 | 48 (10 per pipe, 8 in the engine) | 48 | |
| Added or moved cells, B0 | at most 4% per level | | pipe 0.000%, rebuild 0.000%, top 0.007% (1 of 14,411) | B0 of r18a, r18b, top25 |
| Power grid, B0 | unchanged | | the same special wires and vias at every level (check-grid-unchanged) | B0 of r18a, r18b, top25 |
| Scan shift | every chain shifts | pass at every level | pass at every level | make scan-shift, scan-shift-b0 on r18 and top25 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | every level above 99%; top 27/30 and 20/20, pipe 27/30 and 19/20, rebuild 29/30 and 18/20 | same RTL | whole runs of r18a, r18b, top25 |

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
| `make ci` | the test command: model unit tests, the four-state run, the own checks' self-tests, sign-off lock, design, bench, coverage and mutants at every level, the flow through the top's synthesis and the partitions' global placement, the floorplan check and the early sign-off runs |
| `make sim` | every testbench run in Verilator |
| `make model` | the Murphi models (outside CI, about seven minutes) |
| `make gds-bfc_pipe gds-bfc_rebuild final-bfc_pipe final-bfc_rebuild` | partitions to GDS and extracted SPEF |
| `make abstracts route-bfc_top gds-bfc_top` | partition views from the routed partitions, then the top to GDS |
| `make signoff` | the release: every level of A0 and B0 to GDS, a whole sign-off run of each configuration with --record, then its release run, the project checks of both revisions, the hand-off views, and the list of the twelve verdicts, which fails unless all pass (about 5 h 15 min with -j4) |
| `make scan-shift` | the shift simulation through every chain of the routed netlists, and its self-test |
| `make flat-timing` | flat timing across the hierarchy from the routed netlists and SPEF |
| `make b0-headroom` | each partition alone and the flat top timed with clk at B0's 888.9 ps, by path class |
| `make b0` | B0's databases: A0's routed ones copied under build/b0, the ECO stage at 888.9 ps with each level's round settings (eco/), final, GDS and the partitions' views, then the top on B0's views |
| `make signoff-b0` | a whole sign-off run of each B0 level (`make signoff` runs A0 and B0) |
| `make check-eco-budget check-grid-unchanged` | B0's added and moved cells against 4% of A0's, and B0's power grid against A0's |
| `make handoff` | hand-off views of A0 and B0 per level (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) in build/handoff |
| `make check-slvt check-utilization check-channels check-ir-sum` | the project's own layout checks |
| `make check-self-tests` | shows each own check and the four-state run failing on a bad input |

## Open items

Figures below are from runs r18a, r18b and top25 (runs/r18_release_1_0.rst) unless named otherwise.

- The views of the partitions agree with flat timing within 5 ps on paths across a partition's boundary
  (doc/flat_timing.rst), not exactly. The views' clock-to-output arcs are found with an ideal edge at the
  partition's clock pin, where the top's tree gives about 30 ps, so a path from a partition's output reads
  a few ps better on the views than flat (func SS setup, u_pipe3 to credit_q[3]: +71.6 ps on the views,
  +66.6 ps flat). Flat timing is part of `make signoff`, so such a difference cannot pass unseen.
- The top's hand-off Liberty keeps write_timing_model's nominal values (without the derates) for 12 (slow, typical) or 11 (fast) of its 2,388 input
  checks, those of rst_n, rst_ring_n and scan_en, whose paths end in a max delay or cross clocks; the build
  log of each view lists them.
- The release run was made in two invocations of make in one clone (the partitions and their sign-off runs,
  then `make signoff` with those eight runs marked as made), because the clone was started before the
  views' fix was committed; the record gives both command lines. The partitions' layouts are the same to
  the byte as r16's from commit e02edbb.
- The whole runs of the clean checkout show lock as not applicable, because the clone had no specification
  lock folder beside it; `signoff lock` and `signoff run --only lock` of all six configurations in the
  project's checkout pass.
- bfc_pipe: a pipe ECO that needs a route still does not converge (r14: about 373 M1 and M2 spacing markers
  from the first iteration, DRT-1231 on an untouched scan-enable pin). The pipe's A0 and B0 rounds need no
  route, so this does not bind now; the cause is not known.
- The top's key inputs go straight to the pipes' pins, so their hold rests on the pipes' clock arrival
  against the top's reference register; the top's hold slack is +5.2 ps at FF (scan_in[10] to
  u_cmd_crossing.core_key[39]) and +13.6 ps on a key input into u_pipe3. The tree stage of top25 inserted
  762 hold buffers (top22: 1,244).
- About 1,170 of the pipe's hold buffers sit on input ports (r11), which the order of the chains cannot reach.
- The pipe's register skew (66.7 ps in r11) comes from the tree builder's clustering of clock gates.
- CI: .ci/run on a clean clone of d6e1c87 took 888 s (11 of 11 steps) with nothing else running; on f52e66f
  1,158 s at nice 19 beside the release run's partition routes.
