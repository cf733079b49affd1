# bfc: four-pipe Bloomier exact-match flow classifier

bfc is the flow classifier of a security gateway in ASAP7. Four lookup pipes each take one 120-bit flow key
a cycle, hash it three ways into three 512-slot tables, and XOR the three slots into a rule index and a check.
A read of the key table and a full compare make the match exact. Keys that could not be placed wait in a
20-entry spill table. A rebuild engine holds the master key list and solves the inactive epoch, and the top
carries updates to the pipes, flips the epoch, counts hits and misses and talks to the host over a 32-bit ring.
The pipe is hardened once and placed four times; the rebuild engine is a second partition.

![bfc_pipe as routed](runs/bfc_pipe_routed.png)

The pipe as routed (run r13a): key-table banks and the six table SRAMs in the middle band, the input flops,
hash and spill compare to the north, the compare and result flops to the south. The routed top (top22, drawn
from its merged GDS) is in runs/bfc_top_routed.png and the routed engine in runs/bfc_rebuild_routed.png.

**Status: not signed off.** The release candidate, commit e02edbb, was built and judged by one `make signoff`
from a clean checkout on this machine (run record runs/r16_clean_make_signoff.rst; runs r16a, r16b, top22).
The sign-off command gives **SIGNOFF PASS** in all six whole runs with --record (bfc_pipe, bfc_rebuild,
bfc_top at A0, 1.08 GHz; the same three B0 configurations at 1.125 GHz) and in all six release runs
(`signoff run --release`); the verdict list passes over the twelve (runs/signoff/*_summary.txt, *_release.txt). The project's own flat timing fails at A0: func SS setup
**-4.4 ps** on scan_in[6] to pipe 3's first scan flop, where the top's sign-off on the partitions' views reads
+55.1 ps; the cause (the views' scalar input constraints assume a sharp edge at the partition pin) is in the
run record and under Open items. `make signoff` therefore stops with an error at its A0 project checks, and
release 1.0 is not made. All other project checks pass at A0 and B0, B0's flat timing passes (+0.4 ps), and
`make handoff` builds the views of both revisions. The RTL is frozen as of commit acc590c.

## Targets against measured results

A0 is 1.08 GHz (0.9259 ns); B0 is 1.125 GHz (0.8889 ns). Every figure below is from the clean `make signoff`
of commit e02edbb on this machine (runs r16a, r16b and top22; runs/r16_clean_make_signoff.rst) unless the
Run column says otherwise. Figures are the sign-off command's on the routed, extracted layout (5% derates,
10% on the SRAMs, 25 ps setup and 8 ps hold uncertainty); SRAM timing rests on the kit's typical-only
fakeram views, so those figures are estimates. The top's are timed on the partitions' views; "flat" is the
project's flat timing of all three netlists with their SPEF (runs/signoff/flat_timing_top22.txt and
flat_timing_b0_top22.txt). B0 is the ECO flow (flow/b0, eco/) on those databases.

| Item | Target | A0 measured | B0 measured | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | pipe, rebuild, top: PASS (whole runs and release runs) | pipe, rebuild, top: PASS (whole runs and release runs) | r16a, r16b, top22 |
| Setup WNS | met at sign-off and flat | pipe +96.4 ps, rebuild +54.0 ps, top +55.1 ps; **flat -4.4 ps (FLAT FAIL)** | pipe +59.4 ps, rebuild +17.0 ps, top +27.7 ps; flat +0.4 ps | r16a, r16b, top22 |
| Hold WNS | met at sign-off and flat | pipe +1.0 ps, rebuild +4.0 ps, top +17.0 ps; flat +1.0 ps | pipe +1.0 ps, rebuild +4.0 ps, top +20.2 ps; flat +1.0 ps | r16a, r16b, top22 |
| Lookup latency | at most 12 cycles | 8 | same RTL | bench, workload |
| Throughput | one lookup a cycle, less one bubble per in-place insert | stall_excess 0 | same RTL | bench, workload |
| Rebuild of 1,024 rules | at most 12,000 cycles | 7,210 | same RTL | bench, workload |
| SLVT | at most 28% of cells per level | pipe 12.33%, rebuild 17.77%, top 4.36% | pipe 12.33%, rebuild 17.77%, top 4.39% | r16a, r16b, top22 |
| Utilization (routed) | pipe 52%, rebuild 54%, within one point | 52.04%, 53.98% | outlines frozen | r16a, r16b |
| Top channels | at most 10 um | 2.214 um between pipes, 2.376 um engine to pipe 0, south strip 9.72 um (routed) | outlines frozen | top22 |
| Static IR drop | at most 2% per rail, A0 1.85% summed | pipe 0.44%, rebuild 0.97%, top 0.73% alone; worst sum 1.665% (VSS, engine and top) | worst sum 1.724% (VSS, engine and top) | r16a, r16b, top22 |
| Cells as placed | about 116,000 in all (estimate) | pipe 22,465 x 4, rebuild 17,590, top 14,997 (routed standard cells, 122,447 in all) | top 14,998 | r16a, r16b, top22 |
| SRAMs | 48 | 48 (10 per pipe, 8 in the engine) | 48 | |
| Added or moved cells, B0 | at most 4% per level | | pipe 0.000%, rebuild 0.000%, top 0.007% (1 of 14,997) | B0 of r16a, r16b, top22 |
| Power grid, B0 | unchanged | | the same special wires and vias at every level (check-grid-unchanged) | B0 of r16a, r16b, top22 |
| Scan shift | every chain shifts | pass at every level | pass at every level | make scan-shift, scan-shift-b0 on r16 and top22 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | every level above 99%; top 27/30 and 20/20, pipe 27/30 and 19/20, rebuild 28/30 and 18/20 | same RTL | whole runs of r16a, r16b, top22 |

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

Figures below are from runs r16a, r16b and top22 (runs/r16_clean_make_signoff.rst) unless named otherwise.

- **A0 flat timing fails, so nothing is signed off.** Func SS setup -4.4 ps on scan_in[6] to
  u_pipe3/u_update.token_rule[3]/SI; the top's sign-off on the views reads the same path at +55.1 ps. The
  pipe's view gives scan_in[0] one scalar setup (-107.5 ps at SS) found with a sharp edge at the pin, while
  in the top the pin is driven by a BUFx3 at the end of a route across the block (143 ps slew, 31 fF), which
  adds 36.9 ps on the pipe's own wire to its first buffer and about 36 ps in that buffer. Every partition
  input is exposed to the same error (views to flat: -59.5 ps at A0, -27.3 ps at B0, func SS setup). The
  fix belongs in the views or in the top's repair of partition inputs (the record lists three ways); it
  changes the top's build, so it needs the whole `make signoff` again, which did not fit in this session.
  One try (top23: a 50 ps max_transition on the views' input pins) was stopped at global route, where the
  hold repair had not finished its first iteration after 30 minutes; the record gives its figures.
- `make signoff` ends with an error at its A0 project checks. B0's project checks, the hand-off views, the
  B0 top's release run and the verdict list were run by hand in the same clone (the record shows each), and
  no release commit is named.
- The whole runs of the clean checkout show lock as not applicable, because the clone had no specification
  lock folder beside it; `signoff lock` and `signoff run --only lock` of all six configurations on the same
  commit in the project's checkout pass.
- bfc_pipe: a pipe ECO that needs a route still does not converge (r14: about 373 M1 and M2 spacing markers
  from the first iteration, DRT-1231 on an untouched scan-enable pin). The pipe's A0 and B0 rounds need no
  route, so this does not bind now; the cause is not known.
- The top's key inputs go straight to the pipes' pins, so their hold rests on the pipes' clock arrival
  against the top's reference register. In top22 the pipes' registers arrive 2.5 to 4.9 ps after the top's
  (top20b: 6 to 9 ps, and 918 hold buffers from its ECO; top22's ECO added 51 and swapped 48 cells to a
  slower Vt). Clocking the partitions a little early in the tree stage would remove most of the pre-route
  hold buffers (1,244 reported at the tree stage of top22); not tried.
- Two builds of one commit placed the top differently before commit e02edbb (counter regions in memory
  address order); the fix is in the release candidate, and the partitions' figures repeated exactly on a
  new machine. A second clean build of e02edbb's top has not been compared with top22.
- About 1,170 of the pipe's hold buffers sit on input ports (r11), which the order of the chains cannot reach.
- The pipe's register skew (66.7 ps in r11) comes from the tree builder's clustering of clock gates.
- CI: .ci/run on a clean clone of 11aa958 took 977 s (11 of 11 steps) with nothing else running; on a clean
  clone of e02edbb it took 1,193 s at nice 19 beside the partitions' routes.
