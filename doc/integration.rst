Chip integration
================

bfc_top is the flow classifier of the security gateway, delivered as one hard block in ASAP7. It holds four
lookup pipes (u_pipe0 to u_pipe3, one bfc_pipe master placed four times, all R0), the rebuild engine
(u_rebuild, module bfc_rebuild) and the top's own logic: the ring node, the two crossings between the ring
and the core, the core dispatch, the epoch controller, the update spine and the hit and miss counters. The
block lies between the packet parser to the north and the policy engine to the south. Each pipe takes its
keys on the north edge and gives its results on the south edge, over its own span, and the ring enters and
leaves at the west end beside the rebuild engine.

A0 runs clk at 1.08 GHz and is built by make. B0 runs clk at 1.125 GHz and is reached by timing ECO on A0's
routed databases. Outlines, pins, macros, the power grid and the port budgets are the same for both
(Requirements, Late change). What the ports do, cycle by cycle, is specified in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 16 26 24 18 16

   * - Level
     - Instances
     - Outline (um)
     - Cells, routed
     - SRAMs
   * - bfc_top
     - the block
     - 778.194 x 166.320 (top25)
     - 14,411 of its own (top25)
     - none of its own
   * - bfc_pipe
     - u_pipe0 to u_pipe3
     - 152.874 x 152.280 (r13)
     - 22,465 (r18a)
     - 10 each
   * - bfc_rebuild
     - u_rebuild
     - 137.160 x 152.280 (r13)
     - 17,590 (r18b)
     - 8

Ports and budgets
-----------------

The block has 763 signal pins. The key ports (552 pins) are on the north edge on M5, each at the x of the
pipe pin that it drives. The result ports (116 pins) are on the south edge on M5 in the same way, with clk and
rst_n at the middle of that edge. The ring and test ports (93 pins) are on M4 on the west edge, the ring
ports in the upper part and the test ports in the lower part. The index p runs from 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 13 25 6 7 11 38

   * - Interface
     - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - Key, from the parser
     - key{p}_valid
     - in
     - 1
     - clk
     - 360 ps input delay
   * -
     - key{p}_data
     - in
     - 120
     - clk
     - 360 ps input delay
   * -
     - key{p}_tag
     - in
     - 16
     - clk
     - 360 ps input delay
   * -
     - key{p}_ready
     - out
     - 1
     - clk
     - 400 ps output delay
   * - Result, to the policy engine
     - res{p}_valid, res{p}_hit, res{p}_spill
     - out
     - 1 each
     - clk
     - 440 ps output delay
   * -
     - res{p}_rule
     - out
     - 10
     - clk
     - 440 ps output delay
   * -
     - res{p}_tag
     - out
     - 16
     - clk
     - 440 ps output delay
   * - Ring
     - ring_in_valid
     - in
     - 1
     - ring_clk
     - 2.0 ns input delay
   * -
     - ring_in_data
     - in
     - 32
     - ring_clk
     - 2.0 ns input delay
   * -
     - ring_out_valid
     - out
     - 1
     - ring_clk
     - 2.0 ns output delay, 10 fF load
   * -
     - ring_out_data
     - out
     - 32
     - ring_clk
     - 2.0 ns output delay, 10 fF load
   * - Clocks and resets
     - clk, ring_clk
     - in
     - 1 each
     -
     - clocks, see below
   * -
     - rst_n
     - in
     - 1
     - async
     - 0 ps input delay on clk, at most one core period to its synchronizers, no hold check
   * -
     - rst_ring_n
     - in
     - 1
     - async
     - 0 ps input delay on ring_clk, at most one core period to its synchronizers, no hold check
   * - Test
     - scan_en
     - in
     - 1
     - clk
     - 250 ps input delay in both modes
   * -
     - scan_in[10:0], scan_out[10:0]
     - in, out
     - 11 each
     - clk
     - 250 ps in shift, 10 ps in func
   * -
     - scan_in[11], scan_out[11]
     - in, out
     - 1 each
     - ring_clk
     - 250 ps in shift, 10 ps in func

The budgets are maximum delays, with a minimum of 0. The key, result and ring budgets hold in both modes
and do not change for B0. Inputs, clocks included, are driven by BUFx2_ASAP7_75t_R, and outputs carry 4 fF
except the ring outputs. The scan inputs and outputs are sampled only while shifting, which is why they keep
nearly the whole period in func. The derivations are in :doc:`constraints`.

The budgets count from the mean clock arrival at the block's own registers, not from the clock pin. In chip
timing the block's clock pins therefore carry this arrival as their insertion delay, and the parser's and
the policy engine's registers are balanced against it. The partitions' Liberty views carry the arrival of
their own registers as clock-tree arcs on their clk pin.

.. list-table:: Mean register clock arrival from the clock pin (ps)
   :header-rows: 1
   :widths: 14 18 14 14 14 26

   * - Clock
     - Level
     - SS
     - TT
     - FF
     - Run
   * - clk
     - bfc_top
     - 601.9
     - 456.2
     - 373.8
     - top18
   * - ring_clk
     - bfc_top
     - 263.0
     - 185.8
     - 144.1
     - top18
   * - clk
     - bfc_pipe
     - 329.6
     - 238.2
     - 187.4
     - r10b
   * - clk
     - bfc_rebuild
     - 257.7
     - 188.6
     - 150.4
     - r09b

The top's constraints hold these exceptions, and chip timing needs the same ones:

* scan_en is held by case analysis, 0 in func and 1 in shift, because it is static within a mode.
* rst_n and rst_ring_n are bounded by set_max_delay of one core period, with clock latency ignored, and have
  no hold check. Each enters a synchronizer in both domains, and both domains must see an edge within one
  core cycle of each other.
* Every path between clk and ring_clk belongs to the command or the response crossing, whose data is held
  in a register until a toggle has passed a two-flop synchronizer. Each direction is bounded by
  set_max_delay of one core period and has no hold check.
* The maximum transition is 320 ps on every net.

One core period is 925.9 ps. In B0's func mode the bounds follow the core clock to 888.9 ps.

Partition ports
~~~~~~~~~~~~~~~

The top's netlist instantiates the partitions, whose views come with the hand-off, and their budgets are
given here too. A partition input is always captured by a flop, and an output always comes from one. All
ports are on clk, driven by BUFx2_ASAP7_75t_R and loaded with 4 fF, in both modes. The pipe's key and
result pins connect straight to the top's key{p} and res{p} ports through the top's port buffers.

.. list-table:: bfc_pipe
   :header-rows: 1
   :widths: 46 8 22 24

   * - Ports
     - Dir
     - Width
     - Budget
   * - key_valid, key_data, key_tag
     - in
     - 1, 120, 16
     - 430 ps input delay
   * - key_ready
     - out
     - 1
     - 470 ps output delay
   * - res_valid, res_hit, res_spill, res_rule, res_tag
     - out
     - 1, 1, 1, 10, 16
     - 510 ps output delay
   * - upd_valid, upd_op, upd_rule, upd_index, upd_table, upd_addr, upd_word, upd_key, upd_flag
     - in
     - 1, 4, 10, 5, 2, 8, 32, 120, 1
     - 250 ps input delay
   * - upd_credit
     - out
     - 1
     - 400 ps output delay
   * - rst_n, scan_en, scan_in
     - in
     - 1, 1, 2
     - 250 ps input delay
   * - scan_out
     - out
     - 2
     - 250 ps output delay

.. list-table:: bfc_rebuild
   :header-rows: 1
   :widths: 46 8 22 24

   * - Ports
     - Dir
     - Width
     - Budget
   * - cmd_valid, cmd_op, cmd_rule, cmd_key
     - in
     - 1, 3, 10, 120
     - 250 ps input delay
   * - rsp_valid, rsp_status, rsp_data
     - out
     - 1, 8, 32
     - 400 ps output delay
   * - upd_valid to upd_flag
     - out
     - as the pipe's
     - 400 ps output delay
   * - upd_credit
     - in
     - 4
     - 250 ps input delay
   * - epoch, flip_done
     - in
     - 1, 1
     - 250 ps input delay
   * - flip_req, stat_spill_used, stat_busy
     - out
     - 1, 5, 1
     - 400 ps output delay
   * - rst_n, scan_en, scan_in
     - in
     - 1, 1, 2
     - 250 ps input delay
   * - scan_out
     - out
     - 2
     - 250 ps output delay

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 20 20 12 14

   * - Clock
     - Pin
     - func, A0
     - func, B0
     - shift
     - Uncertainty, setup / hold
   * - clk
     - south edge, middle, M5
     - 925.9 ps (1.08 GHz)
     - 888.9 ps (1.125 GHz)
     - 10 ns (100 MHz)
     - 25 ps / 8 ps
   * - ring_clk
     - west edge, M4
     - 4.0 ns (250 MHz)
     - 4.0 ns (250 MHz)
     - 10 ns (100 MHz)
     - 120 ps / 8 ps

The two clocks are asynchronous to each other in both modes, and neither is divided inside the block. The
clock targets hold at SS, 0.63 V and 100 C (Requirements, Clocks and modes). Cells and nets are derated by
5% early and late. The partitions run on clk alone, and each partition's clk pin is fed from the top's
clk pin by a line of repeaters that the top's clock tree balances against the top's own registers.

In func mode ring_clk may stop only while the ring is idle, no command waits for its answer and both resets
are high.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes through a two-flop reset synchronizer
(bfc_reset_sync) in its own domain and through a two-flop synchronizer (bfc_sync) into the other domain, and
is then used synchronously, because no ASAP7 scan flop has an asynchronous reset. Both clocks must run while
a reset is low. The top registers the synchronized core reset once more for each partition's rst_n pin.

.. list-table::
   :header-rows: 1
   :widths: 14 12 36 38

   * - Reset
     - Domain
     - Minimum low time, both clocks running
     - Effect
   * - rst_n
     - clk
     - 8 ring_clk cycles (32 ns), which is 35 clk cycles at A0 and 36 at B0
     - empties the rule set and clears the epoch, the spine, the counters and the core side of both
       crossings
   * - rst_ring_n
     - ring_clk
     - 8 ring_clk cycles (32 ns)
     - clears the ring node and the ring side of both crossings, and keeps the rule set

The minimum length is the specification's (:doc:`spec`, Minimum reset length). It is derived there from the
two-flop synchronizers and from the clearing of the crossings, whose slow side must see a core reset before
it ends.

No order is required between the two resets. Either can be asserted and released alone, or both together
in any order, at any phase of the clocks. At power-up both must be applied once both clocks run, because
no flop and no SRAM word has a defined state before. A functional reset of both domains must also follow a
scan test, because the chains load the flops of both domains.

At the ports:

* key{p}_ready goes low within four clk cycles after rst_n falls and stays low until the pipes and the
  engine have written zero to every SRAM word, at least 256 clk cycles after rst_n rises. The four pipes
  raise it on the same edge. The first key taken then misses, since the rule set is empty.
* Ring commands that arrive during a core reset or the walk after it are answered BUSY.
* The ring node leaves its reset within four ring_clk cycles after rst_ring_n rises. It then discards
  words until it samples ring_in_valid low, and handles the frames that follow.

Scan
----

The block has full scan and two modes. There is no test-mode pin.

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 50

   * - Mode
     - scan_en
     - Clocks
     - Notes
   * - func
     - 0
     - clk 925.9 ps (A0) or 888.9 ps (B0), ring_clk 4.0 ns
     - normal operation, and the capture cycle of a scan test
   * - shift
     - 1
     - both at 10 ns
     - the chains shift, and the SRAM wrappers hold ce low to keep the macros from being written

Clock gates are the kit's ICG cells behind bfc_clock_gate, with SE driven by scan_en, which lets gated flops
shift. No chain mixes the two clock domains, and the chains need no lockup latch. ASAP7's scan flop has QN
only, and each link of a chain inverts. A bit that has passed n flops leaves scan_out inverted if n is odd,
and the test patterns must allow for it.

.. list-table:: Chains, as counted by the scan shift run on top25 (pipe r18a, engine r18b)
   :header-rows: 1
   :widths: 22 22 16 40

   * - scan_in, scan_out
     - Level
     - Clock
     - Flops
   * - [1:0], [3:2], [5:4], [7:6]
     - u_pipe0 to u_pipe3
     - clk
     - 2,754 and 2,801 in each pipe
   * - [9:8]
     - u_rebuild
     - clk
     - 1,168 and 1,161
   * - [10]
     - bfc_top
     - clk
     - 1,674
   * - [11]
     - bfc_top
     - ring_clk
     - 578

Each partition has two chains on clk, and the top has one chain per clock. The chains are stitched in the
flow, and the RTL leaves scan_in unread and ties scan_out to 0. The 12 chains hold 26,801 flops, and
``make scan-shift`` shifts a pattern through each of them on the routed netlists.

Power
-----

The block has one supply, VDD and VSS, with the SRAMs on the same rails. The top's supply pins are its M9
straps, and the chip's grid lands on them.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 52

   * - Level
     - Layer
     - Width
     - Pitch
     - Use
   * - bfc_top
     - M9
     - 1.6 um
     - 10.8 um
     - vertical straps, the block's supply pins (219 shapes a net)
   * -
     - M8
     - 1.6 um
     - 10.8 um
     - horizontal straps
   * -
     - M7
     - 0.544 um
     - 5.4 um
     - vertical straps over the whole block, with a V6 array on every partition M6 strap of the same net
   * - bfc_pipe, bfc_rebuild
     - M6
     - 0.288 um
     - 5.4 um
     - horizontal straps to the die edge, the partitions' supply pins (84 shapes a net)
   * -
     - M5
     - 0.12 um
     - 5.4 um
     - vertical straps, also over the SRAMs, whose supply comes on M4 bars

Each pitch holds one VDD and one VSS strap. The grids are written in flow/bfc_top/pdn.tcl and
flow/scripts/pdn.tcl. The top routes signals on M2 to M7, and the partitions on M2 to M6. M8 and M9 carry only
the power mesh.

Static IR drop is analysed with ideal supplies at the supply pins, so the chip is taken to feed each M9
strap along its whole length. The chip's drop down to the M9 straps comes on top of the figures below.
Fed at bumps instead, 50 um apart per rail with 16 um pads (make ir-bumps), the A0 top alone drops 1.49%
(VDD) and 1.68% (VSS), and with a partition's own drop 1.93% to 2.28% (run r25). With a bump every 35 um
per rail the worst sum is 1.81%, within the 1.85% held for A0. The limit of 2% per rail applies to the top and a partition
together, and A0 is held to 1.85% so that B0 stays within 2% (Requirements, Targets).

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Level
     - Static IR drop
     - Power, workload, TT
     - Run
   * - bfc_pipe
     - 0.93%
     - 68.4 mW
     - r10b
   * - bfc_rebuild
     - 0.57%
     - 55.9 mW
     - r09b
   * - bfc_top
     - 0.54% of its own
     - 333.1 mW with its partitions
     - top18
   * - pipe and top, summed
     - 1.47% (VDD)
     -
     - top18

Views
-----

``make handoff`` writes the views of each revision into build/handoff/A0 and build/handoff/B0, one folder
per level (bfc_top, bfc_pipe and bfc_rebuild). Each folder has a README.txt, and each revision a
MANIFEST.txt with the size and sha256 of every file. A0's views come from the make build and B0's from its
ECO flow.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - LEVEL.gds
     - the routed layout streamed by KLayout with the kit's cells, and at the top with the partitions' GDS
       merged in
   * - LEVEL.lef
     - abstract of the routed database, with outline, pins and blockages
   * - LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib
     - timing model at SS, TT and FF, written from the routed database and its SPEF in one session per
       corner. The top's models are written on the partitions' models of the same revision.
   * - LEVEL.v
     - routed netlist after the timing ECO, with the partitions as instances of their masters at the top
   * - LEVEL_slow.spef, LEVEL_typical.spef, LEVEL_fast.spef
     - parasitics of the final database. The kit has one set of extraction rules, and the three files hold
       the same extraction.
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - the level's constraints read with the mode set (and in B0's func with clk at 888.9 ps) and written
       out again. The port delays name the clock pin of the register nearest the mean arrival as their
       reference pin.

The kit's SRAM models (fakeram7_256x32, fakeram_256x128, fakeram_256x64) have no layout, and their cells in
the GDS are empty. DRC and LVS take them as black boxes with their LEF pins. The chip must replace them with
the layouts and views of the real memories.

The SRAM models have one Liberty view, typical, which we use at every corner with a 10% derate. The figures
that rest on it are estimates:

* Timing paths that start or end at an SRAM pin inside a partition. The worst setup paths of both
  partitions end at SRAM write-data pins, which makes their setup slack (pipe +96.4 ps in r18a, engine
  +54.0 ps in r18b at A0) an estimate, as is the hold margin at the SRAM inputs.
* The power of the SRAMs, which is the Requirements' estimate at full rate, and with it all power and IR
  drop figures above.

The partitions' views hold only port arcs and clock-tree arcs, and each partition port meets a flop. The
top's timing on the views (setup +28.4 ps and hold +5.2 ps in top25 at A0) therefore passes through no SRAM.
Each input check in a view (the partitions' and the top's hand-off Liberty) is a table over the input's
transition, from 0 to 320 ps, with the level's own 5% derates measured in; write_timing_model alone gives
one number at a sharp edge and without derates (runs/r17_views_by_transition.rst, doc/flat_timing.rst).
In the top's hand-off Liberty, the checks of rst_n, rst_ring_n and scan_en keep that nominal number, since
their paths end in a max delay or cross clocks. A chip that drives a block input with a slower edge than
320 ps is outside the tables.

Spare cells
-----------

Every level carries spare groups, placed after global placement and before the clock tree
(flow/scripts/spares.tcl, flow/bfc_top/spares.tcl). Instance names begin with ``spare_``, so a fix finds them by
query.

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - Level
     - Where
     - Groups, cells
     - Share of the level's standard-cell area (the partitions of r23, the top of r24)
   * - bfc_pipe
     - a square grid over the rows, 17 um pitch
     - 51, 714
     - 1.74%
   * - bfc_rebuild
     - a square grid over the rows, 17.5 um pitch
     - 29, 406
     - 1.66%
   * - bfc_top
     - a 40 um lattice along the south strip (19) and up the ring column (3); two groups by each pipe's
       counters, two beside the core dispatch and one at the ring node carry extra gates
     - 22, 406
     - 1.87% (36.95 of 1,979.5 um2; release 1.1's top of r22 took 2.03% of its 1,822.7 um2)

A group holds a TIELOx1, one each of NAND2, NAND4, NOR2, NOR4, AND2, AND4, two inverters, BUFx2, BUFx3,
an AOI and an OAI (LVT; the four-input gates, the AOI and the OAI are the small variants), and one SDFHx1
scan flop. In the partitions the inverters are INVx1 and INVx2 and the AOI and OAI are AOI22 and OAI22. The
top sizes them per place (release 1.1 as made in r22): a group away from every place that ECO-1 patches
holds AOI21, OAI21, INVxp67 and INVx1, all of one footprint; a group at a place holds the AOI22 that the
patch takes there and OAI21; only the four groups by the counters of pipes 0 and 1 keep INVx2, which the
counter reset head takes. The gates' inputs are tied low through the group's tie cell and their outputs are open. Gates,
tie cell and tie net are dont_touch. The flop has D tied, sits on its area's clock tree (ring_clk in the
ring column, clk elsewhere) and is stitched into a scan chain like any other flop, so a flop put to use
stays on its chain.

A fix uses them with the metal-only stage, flow/scripts/metal_eco.tcl. It reads a routed database, defines
eco_spare (the nearest free spare of a kind; a flop must be on its register's clock), eco_spare_at (the
nearest to a point, for repeaters), eco_net, eco_pin_net and eco_connect, and sources a patch written by hand
in the spare types. It destroys the wires of the nets whose pins changed, routes them incrementally, and fails
if any cell was added, moved, resized or removed, if the route leaves a marker, or if an untouched net loses
its wires. The stage takes the tree's double-spacing rule off untouched tree nets for the detailed route and
puts rule and wires back afterwards (run record r20). A patch should draw each kind from spares within about
20 um and keep long nets on repeaters every 80 um.

Revision B1
-----------

B1 is ECO-1 (:doc:`spec`, section Revision B1) connected in spare cells on B0's routed top, by metal and vias
only; its partitions are B0's. Its ports, pins, outline, grid and port budgets are B0's, and its clk period
is B0's 0.8889 ns. The patch (eco/b1/bfc_top.tcl) takes 90 spares (r25): per pipe 8 NOR4, 2 AND4, an AND2,
an AOI22, an inverter and a buffer at the counters, about 20 cells at the dispatch, the response crossing and
the counters' reset head with repeaters along the strip, and 12 at the ring node. The stage's log gives,
for each place, what that place's part of the patch took against the spares within 20 um of the place's
registers that no other part took, by kind, and how many kinds are short of twice (none in r22); repeaters
belong to no place. Its hand-off views are
built by `make handoff` in build/handoff/B1, with B0's partition views. B1 is judged by
signoff/bfc_top_b1.toml against its own reference, the frozen RTL with eco/b1/rtl.patch synthesized.
Yosys keeps a counter's segments as four 12-bit words or as one 48-bit word, and not for the same counters
in every synthesis, so the reference takes the name that B0's routed top gives each segment register
(flow/b1/register_names.py). Only names change, and the script stops on any other form of a counter.

Open items
----------

The present layout (the partitions of r23, the tops of r24, B1 of r25) is not signed off: the throughput
figure under one-bank lookup streams misses its target and leaves the pipe and the top SIGNOFF OPEN at A0,
B0 and B1 (README, Status). Every other sign-off check passes, and flat timing passes at every revision.
These items stay open for integration:

* The partitions' views read 6.2 ps more setup slack than flat timing on the worst path out of a
  partition, u_pipe3/upd_credit to credit_q[3] at SS: +19.5, +23.2 and +22.9 ps on the views at A0, B0
  and B1 against +13.3, +17.0 and +16.7 ps flat (r24, r25). Their clock-to-output arcs are found with an
  ideal edge at the partition's clock pin, so a path from a partition's output reads better on the views
  than flat. Flat timing of the three netlists with their SPEF is the figure to use at the chip.
* The top's key inputs run straight from the ports to the pipes' pins. Their hold rests on the pipes' clock
  arrival against the top's reference register (r24's A0 top: +27.7 ps at FF on key3_data[107] into
  u_pipe3; the database holds 5,279 hold buffers after the tree stage and 5,756 as routed, counted with
  scripts/count_hold_buffers.tcl). A chip that drives these ports from registers clocked earlier than the
  block's reference register must allow for the minimum input delay of 0.
* The flow's final report of the top shows paths from scan_en to ring-domain registers that miss the
  crossing's maximum delay (r24's A0 top: -746.7 ps to spare_21_flop), since the flow leaves scan_en free.
  Sign-off holds scan_en per mode and does not time it, and flat timing leaves scan_en static too, so
  scan_en is a static test control: the chip's test controller lets it settle in both clock domains before
  the first edge of the new mode.
* The hand-off folders (build/handoff/A0, build/handoff/B0, build/handoff/B1) are built by make handoff;
  their Liberty views carry the same typical-only SRAM estimate as above.
