# bfc: four-pipe Bloomier exact-match flow classifier

bfc is the flow classifier of a security gateway in ASAP7. Four lookup pipes each take one 120-bit flow key
a cycle, hash it three ways into three 512-slot tables, and XOR the three slots into a rule index and a check.
A read of the key table and a full compare make the match exact. Keys that could not be placed wait in a
20-entry spill table. A rebuild engine holds the master key list and solves the inactive epoch, and the top
carries updates to the pipes, flips the epoch, counts hits and misses and talks to the host over a 32-bit ring.
The pipe is hardened once and placed four times; the rebuild engine is a second partition.

![bfc_pipe as routed](runs/bfc_pipe_routed.png)

The pipe as routed (run r09a): key-table banks and the six table SRAMs in the middle band, the input flops,
hash and spill compare to the north, the compare and result flops to the south. The top as placed is in
runs/bfc_top_placed.png.

**Status: not signed off.** Both partitions are routed to GDS by make and have had a whole sign-off run in
func and shift. Each passes every check but record, which only asks for a row in runs/signoff.csv; the
pipe's row has since been written with --record.
The top is placed and has its clock tree, but its first routes failed at global route (see Open items), so
it has no routed database, GDS or sign-off run yet. The RTL is frozen as of commit acc590c, its last change.

## Targets against measured results

A0 is 1.08 GHz (0.9259 ns); B0 is 1.125 GHz (0.8889 ns). Partition figures are the sign-off command's on the
routed, extracted layout (5% derates, 10% on the SRAMs, 25 ps setup and 8 ps hold uncertainty); SRAM timing
rests on the kit's typical-only fakeram views, so those figures are estimates. The top's are from placement.

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup WNS, A0 | met at sign-off | pipe +113.1 ps, rebuild +55.9 ps (routed, sign-off), top not routed | r09a, r09b |
| Hold WNS | met at sign-off | pipe +1.6 ps, rebuild +4.2 ps (FF, sign-off) | r09a, r09b |
| Setup WNS, B0 | met after the timing ECO | not run (ECO is later work) | |
| Lookup latency | at most 12 cycles | 8 | bench, workload |
| Throughput | one lookup a cycle, less one bubble per in-place insert | stall_excess 0 | bench, workload |
| Rebuild of 1,024 rules | at most 12,000 cycles | 7,210 | bench, workload |
| SLVT | at most 28% of cells per level | pipe 10.94%, rebuild 17.44% (routed), top 6.1% (placed) | r09a, r09b, top03 |
| Utilization (routed) | pipe 52%, rebuild 54%, within one point | 51.89%, 53.46% | r09a, r09b |
| Top channels | at most 10 um | 2.376 um between partitions, south strip 9.72 um (placed) | top03 |
| Static IR drop | at most 2% per rail, A0 1.85% summed | pipe 0.93%, rebuild 0.57% alone; sum not judged (no top run) | r09a, r09b |
| Cells as placed | about 116,000 in all (estimate) | pipe 25,960 x 4, rebuild 18,516 routed; top 8,885 placed | r09a, r09b, top03 |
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
| `make check-slvt check-utilization check-channels check-ir-sum` | the project's own layout checks |
| `make check-self-tests` | shows each own check and the four-state run failing on a bad input |

## Open items

- The top has no routed database. Its global route estimated ring_clk nets in the 8.64 um ring column with
  detours of about 120 fF, which read as hold misses of 1.35 to 2.9 ns on the ring node's scan inputs, and
  the incremental router stopped with GRT-0183 on a gated clock net. Allowing clock routes on M2 and M3 did
  not remove the detours. A diagnostic detailed route from the clock-tree database is in build/ only. With
  no top run there is no whole sign-off run, flat timing, channel check or IR sum on the routed top.
- The partitions' clock pins at the top arrive 15 to 70 ps later than the top's own registers would need
  (repeaters from the clock port overshoot for pipe 3 and the engine).
- runs/signoff.csv holds both partitions' figures from --record runs of placement, slack and power.
- The pipe carries 5,211 hold buffers, mostly on scan-chain SI inputs. The early SRAM clock of DR-10 reached
  its aim in the pipe (27 to 57 ps early at the clock-tree stage) but came out from 53 ps late to 134 ps
  early in the engine once routed; the engine now aims at 20 ps.
- Scan shift simulation has passed on placed and clock-tree netlists of every level; on the routed
  partitions see build/scan after make scan-shift. Flat timing has run only on placed data.
- The B0 timing ECO has not started.
