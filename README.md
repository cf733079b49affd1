# bfc: four-pipe Bloomier exact-match flow classifier

bfc is the flow classifier of a security gateway in ASAP7. Four lookup pipes each take one 120-bit flow key
a cycle, hash it three ways into three 512-slot tables, and XOR the three slots into a rule index and a check.
A read of the key table and a full compare make the match exact. Keys that could not be placed wait in a
20-entry spill table. A rebuild engine holds the master key list and solves the inactive epoch, and the top
carries updates to the pipes, flips the epoch, counts hits and misses and talks to the host over a 32-bit ring.
The pipe is hardened once and placed four times; the rebuild engine is a second partition.

![bfc_pipe as routed](runs/bfc_pipe_routed.png)

The pipe as routed (run r13a): key-table banks and the six table SRAMs in the middle band, the input flops,
hash and spill compare to the north, the compare and result flops to the south. The routed top (top20b, drawn
from its merged GDS) is in runs/bfc_top_routed.png and the routed engine in runs/bfc_rebuild_routed.png.

**Status: A0 and B0 signed off on this machine, from builds by make at commits 0e92b1e (top) and c7e8f58 (partitions).** Every level's whole sign-off run gives **SIGNOFF PASS**: bfc_pipe (29 checks), bfc_rebuild (29) and bfc_top (30) at A0, 1.08 GHz, and the same three B0 configurations at 1.125 GHz (runs/signoff/*_summary.txt, run record runs/r15_top_on_r14_views.rst). The project's own checks pass on both revisions: flat timing in func and shift at SS and FF, scan shift through every chain, the four-state run, SLVT, utilization, channels, the IR sum, and for B0 the 4% ECO budget and the unchanged power grid. The hand-off views of both revisions are built by `make handoff`. Release runs (`signoff run --release`) of the three A0 levels on the same databases give SIGNOFF PASS at each (runs/signoff/*_release.txt, from commit 24c5971); B0's release runs were not made (Open items). The RTL is frozen as of commit acc590c.

## Targets against measured results

A0 is 1.08 GHz (0.9259 ns); B0 is 1.125 GHz (0.8889 ns). Figures are the sign-off command's on the routed,
extracted layout (5% derates, 10% on the SRAMs, 25 ps setup and 8 ps hold uncertainty); SRAM timing rests on
the kit's typical-only fakeram views, so those figures are estimates. The top's are timed on the partitions'
views; "flat" is the project's flat timing of all three netlists with their SPEF (runs/signoff/flat_timing_top20.txt
and flat_timing_b0_top20.txt). Runs r15a (pipe) and r15b (engine) were built by make with the flow of commit
c7e8f58, top20b with that of commit 0e92b1e; B0 is the ECO flow (flow/b0, eco/) on those databases.

| Item | Target | A0 measured | B0 measured | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | pipe, rebuild, top: PASS | pipe, rebuild, top: PASS | r15a, r15b, top20b |
| Setup WNS | met at sign-off | pipe +96.4 ps, rebuild +54.0 ps, top +31.1 ps; flat +25.8 ps | pipe +59.4 ps, rebuild +17.0 ps, top +17.8 ps; flat +12.5 ps | r15a, r15b, top20b |
| Hold WNS | met at sign-off | pipe +1.0 ps, rebuild +4.0 ps, top +18.2 ps; flat +1.0 ps | pipe +1.0 ps, rebuild +4.0 ps, top +20.1 ps; flat +1.0 ps | r15a, r15b, top20b |
| Lookup latency | at most 12 cycles | 8 | same RTL | bench, workload |
| Throughput | one lookup a cycle, less one bubble per in-place insert | stall_excess 0 | same RTL | bench, workload |
| Rebuild of 1,024 rules | at most 12,000 cycles | 7,210 | same RTL | bench, workload |
| SLVT | at most 28% of cells per level | pipe 12.33%, rebuild 17.77%, top 4.27% | pipe 12.33%, rebuild 17.77%, top 4.27% | r15a, r15b, top20b |
| Utilization (routed) | pipe 52%, rebuild 54%, within one point | 52.04%, 53.98% | outlines frozen | r15a, r15b |
| Top channels | at most 10 um | 2.214 um between pipes, 2.376 um engine to pipe 0, south strip 9.72 um (routed) | outlines frozen | top20b |
| Static IR drop | at most 2% per rail, A0 1.85% summed | pipe 0.44%, rebuild 0.97%, top 0.73% alone; worst sum 1.67% (VSS, engine and top) | pipe 0.45%, rebuild 1.01%, top 0.75% alone; worst sum 1.72% (VSS) | r15a, r15b, top20b |
| Cells as placed | about 116,000 in all (estimate) | pipe 22,465 x 4, rebuild 17,590, top 15,490 (routed standard cells, 122,940 in all) | top 15,507 | r15a, r15b, top20b |
| SRAMs | 48 | 48 (10 per pipe, 8 in the engine) | 48 | |
| Added or moved cells, B0 | at most 4% per level | | pipe 0.000%, rebuild 0.000%, top 0.110% (17 of 15,490) | B0 of r15a, r15b, top20b |
| Power grid, B0 | unchanged | | the same special wires and vias at every level (check-grid-unchanged) | B0 |
| Scan shift | every chain shifts | pass at every level | pass at every level | make scan-shift, scan-shift-b0 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | every level above 99%; top 27/30 and 20/20, pipe 27/30 and 19/20, rebuild 28/30 and 18/20 | same RTL | build/tbwork runs |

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
| `make signoff` | every level of A0 and B0 to GDS, then a whole sign-off run of each with --record (partitions first) |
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

Figures below are from runs r15a, r15b, top20b (runs/r15_top_on_r14_views.rst) and r14 (runs/r14_eco_vt_first.rst).

- The A0 and B0 results above come from partition outputs that were marked current (make -t) after two
  eco.tcl changes that their runs do not reach (the record says why); a clean `make signoff` builds them
  again, and that whole clean run has not been made on this machine in one go.
- Release runs: A0's three levels pass under --release (runs/signoff/*_release.txt); B0's three
  configurations were not run with --release, and no release commit has been named from a single clean
  `make signoff`.
- bfc_pipe: a pipe ECO that needs a route still does not converge (r14: about 373 M1 and M2 spacing markers
  from the first iteration, DRT-1231 on an untouched scan-enable pin). The pipe's A0 and B0 rounds need no
  route, so this does not bind now; the cause is not known.
- The top's key inputs: those ports go straight to the pipes' pins, so their hold rests on the pipes' clock
  arrival against the top's reference register. In top20b the pipes' registers arrive 6 to 9 ps after the
  top's, and the ECO's 20 ps hold margin put 918 hold buffers on 479 endpoints (top routed cells 15,490,
  against 13,925 in top19). Clocking the partitions a little early in the tree stage would remove most of
  them; not tried.
- The router's own end report of the top's ECO keeps 73 markers at its work tiles' edges that sign-off's
  routing and drc checks do not find (both pass).
- About 1,170 of the pipe's hold buffers sit on input ports (r11), which the order of the chains cannot reach.
- The pipe's register skew (66.7 ps in r11) comes from the tree builder's clustering of clock gates.
- CI ran 969 s at the last landing; a local run of .ci/run on a clean clone took 21 min beside sign-off runs.
