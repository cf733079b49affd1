# bfc: four-pipe Bloomier exact-match flow classifier

bfc is the flow classifier of a security gateway in ASAP7. Four lookup pipes each take one 120-bit flow key
a cycle, hash it three ways into three 512-slot tables, and XOR the three slots into a rule index and a check.
A read of the key table and a full compare make the match exact. Keys that could not be placed wait in a
20-entry spill table. A rebuild engine holds the master key list and solves the inactive epoch, and the top
carries updates to the pipes, flips the epoch, counts hits and misses and talks to the host over a 32-bit ring.
The pipe is hardened once and placed four times; the rebuild engine is a second partition.

![bfc_pipe as routed](runs/bfc_pipe_routed.png)

The pipe as routed (run r09a): key-table banks and the six table SRAMs in the middle band, the input flops,
hash and spill compare to the north, the compare and result flops to the south. The routed top (top17) is in
runs/bfc_top_routed.png and the routed engine in runs/bfc_rebuild_routed.png.

**Status: partitions signed off, top not signed off.** bfc_pipe (r09a) and bfc_rebuild (r09b) each show
SIGNOFF PASS in a whole sign-off run (func and shift), with their figures in runs/signoff.csv; both were
rebuilt from make on a new machine and passed again with the same figures. The top is routed to GDS from make
(top17) and has had a whole sign-off run: it fails slack (hold -20.5 ps on 12 scan-input endpoints), clocks
(one synchronizer clock pin at 91.5 ps against 60), and drc (a 'tool:' row), each listed in
signoff/pending. The top's timing ECO, which would repair the first two, loses wires and is not used (see
Open items). The RTL is frozen as of commit acc590c.

## Targets against measured results

A0 is 1.08 GHz (0.9259 ns); B0 is 1.125 GHz (0.8889 ns). Partition figures are the sign-off command's on the
routed, extracted layout (5% derates, 10% on the SRAMs, 25 ps setup and 8 ps hold uncertainty); SRAM timing
rests on the kit's typical-only fakeram views, so those figures are estimates. The top's are from its whole sign-off run (top17), timed on the partitions' views.

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup WNS, A0 | met at sign-off | pipe +113.1 ps, rebuild +55.9 ps, top +23.1 ps (routed, sign-off); flat -41.3 ps (miss) | r09a, r09b, top17 |
| Hold WNS | met at sign-off | pipe +1.6 ps, rebuild +4.2 ps, top -20.5 ps (miss, SS, 12 scan-input endpoints); flat -20.5 ps | r09a, r09b, top17 |
| Setup WNS, B0 | met after the timing ECO | not run (ECO is later work) | |
| Lookup latency | at most 12 cycles | 8 | bench, workload |
| Throughput | one lookup a cycle, less one bubble per in-place insert | stall_excess 0 | bench, workload |
| Rebuild of 1,024 rules | at most 12,000 cycles | 7,210 | bench, workload |
| SLVT | at most 28% of cells per level | pipe 10.94%, rebuild 17.44%, top 4.24% (routed) | r09a, r09b, top17 |
| Utilization (routed) | pipe 52%, rebuild 54%, within one point | 51.89%, 53.46% | r09a, r09b |
| Top channels | at most 10 um | 2.376 um between partitions, south strip 9.72 um (routed) | top17 |
| Static IR drop | at most 2% per rail, A0 1.85% summed | pipe 0.93%, rebuild 0.57%, top 0.55% alone; sum 1.47% (pipe and top, VDD) | r09a, r09b, top17 |
| Cells as placed | about 116,000 in all (estimate) | pipe 25,960 x 4, rebuild 18,516, top 15,536 (routed, 137,892 in all) | r09a, r09b, top17 |
| SRAMs | 48 | 48 (10 per pipe, 8 in the engine) | |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | every level above 99%; top 27/30 and 20/20, pipe 27/30 and 19/20, rebuild 28/30 and 18/20 | build/tbwork runs |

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
| `make signoff` | every level to GDS, then a whole sign-off run of each (partitions first) |
| `make scan-shift` | the shift simulation through every chain of the routed netlists, and its self-test |
| `make flat-timing` | flat timing across the hierarchy from the routed netlists and SPEF |
| `make b0-headroom` | each partition alone and the flat top timed with clk at B0's 888.9 ps, by path class |
| `make check-slvt check-utilization check-channels check-ir-sum` | the project's own layout checks |
| `make check-self-tests` | shows each own check and the four-state run failing on a bad input |

## Open items

Figures below are from runs r09a, r09b and top17 (runs/top_05_routed.rst).

- The top is not signed off. Its misses (signoff/pending): hold -20.5 ps at SS on 12 scan inputs (SI) of the
  top's own flops; the clock pin of u_core_reset_to_ring.meta_q at 91.5 ps against 60 (TT), 87 um from its
  leaf.
- The top's timing ECO does not work. Run in the detailed route's session, its second detailed route wrote
  back only the nets it routed again (the DEF's routing fell from 305,774 to 76,907 lines, 13,631 Min_Area
  markers on M2 in sign-off), while reporting 0 markers. It now refuses any layout that lost wires, so 8_route
  is the detailed route. A new-session ECO with guides for every net, or a metal-only ECO variant, is open;
  it would take the two misses above (the ECO found both and had repaired them before its route).
- drc at the top: 24 M4.S.2 markers, all at fakeram pins inside pipes 2 and 3. The pipe's own runs take the
  SRAMs as their LEF pins and pass on three draws; the top's run does not for SRAMs nested in a partition.
  This stands as a 'tool:' row; scripts/checks/nested_macro_drc.py stands in and passes (24 of 24).
- Flat timing (own script, runs/signoff/flat_timing_top17.txt) misses: func SS setup -41.3 ps from scan_in[7]
  through pipe 3's hold buffers to u_update.token_index[2] SI (the func budget of a scan input), func SS hold
  -20.5 ps and func FF hold -7.9 ps, worse than the views-based sign-off on setup (+23.1 ps).
- The pipe carries 5,211 hold buffers, mostly on scan-chain SI inputs; they also set the flat setup miss above.
- The B0 timing ECO has not started.
