# bfc: four-pipe Bloomier exact-match flow classifier

bfc is the flow classifier of a security gateway in ASAP7. Four lookup pipes each take one 120-bit flow key
a cycle, hash it three ways into three 512-slot tables, and XOR the three slots into a rule index and a check.
A read of the key table and a full compare make the match exact. Keys that could not be placed wait in a
20-entry spill table. A rebuild engine holds the master key list and solves the inactive epoch, and the top
carries updates to the pipes, flips the epoch, counts hits and misses and talks to the host over a 32-bit ring.
The pipe is hardened once and placed four times; the rebuild engine is a second partition.

![bfc_pipe as routed](runs/bfc_pipe_routed.png)

The pipe as routed (run r09a): key-table banks and the six table SRAMs in the middle band, the input flops,
hash and spill compare to the north, the compare and result flops to the south. The routed top (top18, drawn from its merged GDS) is in
runs/bfc_top_routed.png and the routed engine in runs/bfc_rebuild_routed.png.

**Status: partitions signed off, top not signed off.** bfc_pipe and bfc_rebuild each show SIGNOFF PASS in
a whole sign-off run (func and shift) on this machine, with the timing ECO stage in the flow (the pipe's ECO
added two hold buffers), and their figures are in runs/signoff.csv. The top (top18) was rebuilt from make on
them and passes every check of its whole sign-off run except drc, which stays open under a 'tool:' row
(signoff/pending): its markers are the pipe's own shapes at an SRAM nested in the partition, which the top's
run does not take as the SRAM's abstract. The top is therefore SIGNOFF OPEN, not signed off. Flat timing
misses func SS setup by -13.5 ps on one scan input. The RTL is frozen as of commit acc590c.

## Targets against measured results

A0 is 1.08 GHz (0.9259 ns); B0 is 1.125 GHz (0.8889 ns). Partition figures are the sign-off command's on the
routed, extracted layout (5% derates, 10% on the SRAMs, 25 ps setup and 8 ps hold uncertainty); SRAM timing
rests on the kit's typical-only fakeram views, so those figures are estimates. The top's are from its whole sign-off run (top18), timed on the partitions' views.

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup WNS, A0 | met at sign-off | pipe +113.3 ps, rebuild +55.9 ps, top +13.7 ps (routed, sign-off); flat -13.5 ps (miss, one scan input) | r10, r09b, top18 |
| Hold WNS | met at sign-off | pipe +1.7 ps, rebuild +4.2 ps, top +21.7 ps (routed, sign-off); flat +1.9 ps | r10, r09b, top18 |
| Setup WNS, B0 | met after the timing ECO | not run; headroom at 888.9 ps before any B0 ECO: pipe +76.3 ps, rebuild +18.9 ps, flat top -50.5 ps on two crossing endpoints | r12 |
| Lookup latency | at most 12 cycles | 8 | bench, workload |
| Throughput | one lookup a cycle, less one bubble per in-place insert | stall_excess 0 | bench, workload |
| Rebuild of 1,024 rules | at most 12,000 cycles | 7,210 | bench, workload |
| SLVT | at most 28% of cells per level | pipe 10.94%, rebuild 17.44%, top 4.38% (routed) | r10, r09b, top18 |
| Utilization (routed) | pipe 52%, rebuild 54%, within one point | 51.89%, 53.46% | r10, r09b |
| Top channels | at most 10 um | 2.376 um between partitions, south strip 9.72 um (routed) | top18 |
| Static IR drop | at most 2% per rail, A0 1.85% summed | pipe 0.93%, rebuild 0.57%, top 0.54% alone; sum 1.47% (pipe and top, VDD) | r10, r09b, top18 |
| Cells as placed | about 116,000 in all (estimate) | pipe 25,962 x 4, rebuild 18,516, top 14,393 (routed, 136,757 in all) | r10, r09b, top18 |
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

Figures below are from runs r10, r11, r12 and top18 (runs/top_06_eco.rst).

- drc at the top: 32 M4.S.2 markers (16 gaps of 37 nm against 40), all at u_key_b3's left pin edge in pipes 2
  and 3, between a router wire end on a data pin and the pipe grid's VIA45 pad on VSS. Every shape belongs to
  the pipe (scripts/checks/marker_owners.py), pipes 0 and 1 hold the same shapes where the deck drew no window,
  and the pipe's own run takes them as inside the SRAM's abstract. This stands as a 'tool:' row, and
  scripts/checks/nested_macro_drc.py stands in and passes (32 of 32). Moving the pipe's M5 VSS strap off the
  SRAM's pin column would remove the gaps, with a pipe rebuild.
- Flat timing (own script, runs/signoff/flat_timing_top18.txt) misses func SS setup by -13.5 ps on scan_in[6]
  into pipe 3 (seven placement buffers across the top and five of the pipe's hold buffers), which the
  views-based sign-off passes. The two count port delays from different registers: sign-off from the top
  register nearest the mean of the top's own registers, flat timing from the one nearest the mean of every
  register, most of them inside the partitions (a pipe register at 671.0 ps). Hold passes flat everywhere.
- The pipe carries 5,211 hold buffers, most on SI inputs between flops of different clock gates. Stitching
  the chains along the tree (SCAN_RESTITCH = 1, r11) takes that to 1,595, but the pipe then routes at 50.75%
  utilization, so both outlines must be derived again (a pipe core about 3.7 um narrower) before it is on.
- The top's ECO moved u_core_reset_sync's first stage 103 um from its second stage to mend its clock slew;
  the tree stage should give a synchronizer a leaf beside it instead.
- The pipe's register skew (66.7 ps) comes from the tree builder's clustering of clock gates (r11).
- B0: headroom is measured (r12); the B0 configurations and ECO rounds are not started.
- CI ran 1,367 s at the last landing; its mutant runs now take more jobs, and its time is measured at landing.
