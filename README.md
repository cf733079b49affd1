# bfc: four-pipe Bloomier exact-match flow classifier

bfc is the flow classifier of a security gateway in ASAP7. Four lookup pipes each take one 120-bit flow key
a cycle, hash it three ways into three 512-slot tables, and XOR the three slots into a rule index and a check.
A read of the key table and a full compare make the match exact. Keys that could not be placed wait in a
20-entry spill table. A rebuild engine holds the master key list and solves the inactive epoch, and the top
carries updates to the pipes, flips the epoch, counts hits and misses and talks to the host over a 32-bit ring.
The pipe is hardened once and placed four times; the rebuild engine is a second partition.

![bfc_top as placed](runs/bfc_top_placed.png)

The top as placed (run top02b): ring node column at the west end, then the rebuild engine and pipes 0 to 3,
the south strip with the update spine and counters.

**Status: not signed off.** The design is at the trial-netlist stage: every level is synthesized and placed,
and the RTL passes its testbench. Clock trees, routing, GDS and a whole sign-off run have not been made yet.

## Targets against measured results

A0 is 1.08 GHz (0.9259 ns); B0 is 1.125 GHz (0.8889 ns). Timing figures are at the SS corner with 5% derates,
10% on the SRAMs, 25 ps uncertainty, scan flops in and ideal clocks, on placed databases; SRAM timing rests on
the kit's typical-only fakeram views, so those figures are estimates.

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup WNS, A0, placed | met at sign-off (-46 ps at placement) | pipe +195.4 ps, rebuild +85.8 ps, top +11.1 ps | r07a, r07b, top03 |
| Setup WNS, B0, placed | met at sign-off after the timing ECO | pipe +158.4 ps, rebuild +48.8 ps, top -25.9 ps | r07a, r07b, top03 |
| Hold | 8 ps uncertainty, met | not repaired yet (-10.6 ps before the tree) | r07a |
| Lookup latency | at most 12 cycles | 8 | bench, workload |
| Throughput | one lookup a cycle, less one bubble per in-place insert | stall_excess 0 | bench, workload |
| Rebuild of 1,024 rules | at most 12,000 cycles | 7,210 | bench, workload |
| SLVT | at most 28% per level (A0 aim 20%) | pipe 12.4%, rebuild 17.5%, top 6.1% | r07a, r07b, top02b |
| Utilization (routed) | pipe 52%, rebuild 54% | placed 50.53%, 52.58% (not routed) | r07a, r07b |
| Top channels | at most 10 um | channels 2.376 um, south strip 9.72 um | top02b |
| Static IR drop | at most 2% per rail (A0 1.85% summed) | not run | |
| Cells as placed | pipe 21,000, rebuild 19,000, top 13,000 (estimates) | 19,297, 16,882, 8,885 | r07a, r07b, top03 |
| SRAMs | 48 | 48 (10 per pipe, 8 in the engine) | |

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
| `make ci` | the test command: model unit tests, sign-off lock, design, bench and mutants, the flow through the top's synthesis and the partitions' global placement, the floorplan check and the early sign-off runs |
| `make sim` | every testbench run in Verilator |
| `make model` | the Murphi models (outside CI, about seven minutes) |
| `make place-bfc_pipe place-bfc_rebuild` | partitions through placement |
| `make abstracts place-bfc_top` | partition views, then the top through placement |

## Open items

- Clock trees, routing, GDS, extraction and a whole sign-off run at every level are not done, so nothing is
  signed off. Hold, IR drop, DRC and LVS have not been judged.
- Scan flops are in and chains are stitched by location at every level, but the shift simulation through
  every chain has not been written.
- The B0 figure of the top misses by 25.9 ps on the partition reset net, which synthesis merged into one flop
  for all five partitions (top03).
- The mutant run catches 25 of 30 mutants over all modules against a bar of 26 (listed in signoff/pending);
  control logic passes with 19 of 20. CI takes longer than its 20-minute aim, mostly in the mutant run.
