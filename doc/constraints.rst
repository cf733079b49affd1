Timing constraints
==================

Each level has one SDC that serves both modes: constraints/bfc_pipe.sdc, constraints/bfc_rebuild.sdc and
constraints/bfc_top.sdc. The file reads the mode from the variable SIGNOFF_MODE, which sign-off sets for
each mode it times. The flow leaves it unset and gets functional timing. Times are in ps and loads in fF, the
units of the ASAP7 libraries.

Clocks and modes
----------------

The partitions have the core clock only. The top adds the ring clock, which is asynchronous to the core
(Requirements, Clocks and modes).

===========  ===========  ==========  =================  ================
Clock        func         shift       Setup uncertainty  Hold uncertainty
===========  ===========  ==========  =================  ================
clk          925.9 ps     10,000 ps   25 ps              8 ps
ring_clk     4,000 ps     10,000 ps   120 ps             8 ps
===========  ===========  ==========  =================  ================

B0 is timed with the same files. The variable CORE_PERIOD_PS, when set, replaces the functional core period
(888.9 ps for B0). Port budgets do not change with it, because A0's I/O budgets stay fixed for B0.

The mode also decides scan_en:

* In sign-off, scan_en is held by case analysis, low in func and high in shift.
* In the flow, scan_en is left free. Repair then sees the shift paths from each scan flop's QN to the next
  SI as well, and gives them their hold buffers.

Cells and nets take 5% derates early and late. The SRAMs have one typical Liberty view, which we use at every
corner, so the SRAM cells take 10% instead. The SRAM derate names only the macros that the level holds, so it
always matches.

Drivers and loads
-----------------

Every input, clocks included, is driven by BUFx2_ASAP7_75t_R. Outputs carry 4 fF, and the top's ring outputs
10 fF. Every port budget is set against the mean clock arrival at the registers (at_mean_arrival from the
sign-off tool's sdc.tcl). Before the clock tree is built this is the ideal clock edge.

Top budgets
-----------

The top's port budgets are the specification's (Requirements, Targets). Each has a minimum delay of 0.

=====================================  =========  ===========  ===============================
Ports                                  Direction  Clock        Budget
=====================================  =========  ===========  ===============================
key{p}_valid, key{p}_data, key{p}_tag  in         clk          360 ps
key{p}_ready                           out        clk          400 ps
res{p}_*                               out        clk          440 ps
ring_in_valid, ring_in_data            in         ring_clk     2,000 ps
ring_out_valid, ring_out_data          out        ring_clk     2,000 ps
scan_en                                in         clk          250 ps
scan_in[10:0]                          in         clk          250 ps in shift, 10 ps in func
scan_out[10:0]                         out        clk          250 ps in shift, 10 ps in func
scan_in[11], scan_out[11]              in, out    ring_clk     250 ps in shift, 10 ps in func
=====================================  =========  ===========  ===============================

Chain 11 runs in the ring domain, so its scan ports are timed against ring_clk.

The scan inputs and outputs are sampled only while shifting, so in func they keep nearly the whole period.
The partitions' views time their scan inputs whatever scan_en holds, and the east pipes' chain ends lie
about 600 um from the west edge: with 250 ps in func, pipe 2's scan input missed by 56 ps at the top's
global route (top07).

Partition budgets
-----------------

Every partition input is captured by a flop and every output comes from a flop, so a path between levels
is launch flop, wires and buffers, capture flop. We give each partition port the share of the cycle that
the other level uses. Slow-corner figures from the ASAP7 libraries:

* BUFx2_ASAP7_75t_R driving 4 fF: 40 ps.
* A flop's clock to QN (DFFHQNx1 or SDFHx1, LVT): 50 ps. Setup of SDFHx1: 28 ps.
* 15 um of M4 or M5 between the top's port and the partition's pin: under 5 ps.
* Clock offset between the top's registers and a partition's registers: 25 ps. Sign-off holds the
  registers on port paths to within 30 ps of the mean in ASAP7, and the top's tree is balanced to the
  partition's insertion delay.

The key and result ports of a pipe connect straight to the top's ports. The partition budget is the top's
budget plus the top's input or output buffer (40 ps), the channel wire (5 ps) and the clock offset (25 ps),
70 ps in all.

Ports that meet a top flop get the top flop's clock to output (50 ps) plus room for the top's placement of
that flop. The spine taps sit in the south strip below their pipe, but the credit register and the
engine's command and response registers can sit some way off, so outputs get more room than inputs.

The pipe:

=============================================  =====  =========  =============================================
Ports                                          Dir    Budget     Derivation
=============================================  =====  =========  =============================================
key_valid, key_data, key_tag                   in     430 ps     360 + 70
key_ready                                      out    470 ps     400 + 70
res_valid, res_hit, res_spill, res_rule,       out    510 ps     440 + 70
res_tag
upd_valid, upd_op, upd_rule, upd_index,        in     250 ps     tap flop 50, buffer 40, wire 5, offset 25,
upd_table, upd_addr, upd_word, upd_key,                          130 for the top's wiring
upd_flag
upd_credit                                     out    400 ps     top flop setup 30, offset 25, 345 for the
                                                                 top's wiring to the credit register
rst_n, scan_en, scan_in                        in     250 ps     as upd_*
scan_out                                       out    250 ps     as upd_*
=============================================  =====  =========  =============================================

The rebuild engine:

=============================================  =====  =========  =============================================
Ports                                          Dir    Budget     Derivation
=============================================  =====  =========  =============================================
cmd_valid, cmd_op, cmd_rule, cmd_key           in     250 ps     as the pipe's upd_*
rsp_valid, rsp_status, rsp_data                out    400 ps     as the pipe's upd_credit
upd_valid .. upd_flag                          out    400 ps     as the pipe's upd_credit
upd_credit                                     in     250 ps     as the pipe's upd_*
epoch, flip_done                               in     250 ps     as the pipe's upd_*
flip_req, stat_spill_used, stat_busy           out    400 ps     as the pipe's upd_credit
rst_n, scan_en, scan_in                        in     250 ps     as the pipe's upd_*
scan_out                                       out    250 ps     as the pipe's upd_*
=============================================  =====  =========  =============================================

The partition's own share of an input path is then at least 925.9 - 25 - 250 = 651 ps, where a port buffer
and a flop need about 100 ps. On an output path it is at least 925.9 - 25 - 400 = 501 ps, where a flop and a
port buffer need about 110 ps. The top must meet the complement, which is where the slack is needed.

The sign-off configuration of each partition must give these budgets as its [[timing.port]] entries, with
BUFx2_ASAP7_75t_R and 4 fF for every port.

Exceptions
----------

The partitions have none apart from the case analysis on scan_en. The reset that a partition receives is the
top's registered core reset, so it is an ordinary synchronous input. The top has these:

===================================================  ==================================================
Exception                                            Reason
===================================================  ==================================================
set_case_analysis on scan_en, per mode (sign-off)    scan_en is static within a mode
set_max_delay 925.9 -ignore_clock_latency from       asynchronous reset pins, each into a synchronizer
rst_n and rst_ring_n; set_false_path -hold           in both domains; both domains must see the edge
                                                     within one core cycle of each other
set_max_delay 925.9 -ignore_clock_latency between    every path between the clocks belongs to the
ring_clk and clk, each way; set_false_path -hold     command or the response crossing, whose data is
                                                     held in a register until a synchronized toggle
                                                     takes it; the bound keeps the data ahead of the
                                                     toggle
===================================================  ==================================================

The bound is one core period, the specification's longest delay on a crossing or an asynchronous input.
The reset pins also have an input delay of 0 against their own clock. That keeps their synchronizers'
first stages among the constrained endpoints, while the maximum delay still bounds them.

Notes for the flow
------------------

* The flow reads the SDC as written and stops when reading it gives any warning, so a name that matches
  nothing ends the stage.
* At placement the clocks are ideal and at_mean_arrival gives the bare clock. After the clock tree is
  built, the SDC must be read again with clock_tree_built set, so that the budgets count from the mean
  arrival.
* OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift mode a plain timer leaves
  the gated registers untimed. The flow does not hold scan_en, and sign-off times them.
