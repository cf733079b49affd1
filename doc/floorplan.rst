Partition floorplans
====================

The two partitions stand in one row between the packet parser on the north side and the policy engine on
the south side, so both have the same height. Each is a middle band of SRAMs with logic to the north and
south of it and in channels between the SRAMs. Data flows from north to south.

Outlines
--------

==============  ===================  ===================  ==============  ==============  ==========
Partition       Die (um)             Core (um)            Core area       SRAM area       Target
==============  ===================  ===================  ==============  ==============  ==========
bfc_pipe        152.874 x 152.28     150.714 x 150.12     22,625 um2      7,725 um2       52%
bfc_rebuild     137.16 x 152.28      135.00 x 150.12      20,266 um2      8,427 um2       54%
==============  ===================  ===================  ==============  ==============  ==========

The core sits 1.08 um (four rows) inside the die on every side. Widths are whole sites (0.054 um) and
heights whole rows (0.27 um). Utilization counts cells, taps and SRAMs over the core, on the routed A0 design, and must be
within one point of the target (Requirements, Targets).

The pipe was first laid out at 152.28 um square. Routed (run r08a), it carried 12,068 um2 of cells, taps and
SRAMs, 53.55% of that core, because the tree, the SRAM clock buffers and about 1,600 hold buffers added
7,181 cells to the placed 19,330. The height is shared with the rebuild engine and the top, so the pipe grew
in width alone, to the core area that puts the same content at 52%: 12,068 / 0.52 = 23,208 um2, or a core
154.6 um wide, rounded down to 154.44 um on the 0.54 um grid. The rebuild engine routed at 53.5% (r08c) and
kept its outline.

Both outlines were derived again once the scan chains were stitched along the clock tree (run r11). The
re-stitched pipe lost 3,616 hold buffers and routed at 50.75% of the old core, with 11,765 um2 of cells,
taps and SRAMs. At 52% that is 22,626 um2, a core 150.714 um wide (2,791 sites). The re-stitched engine
carried 10,942 um2 at 53.14%, so its core went to 135.00 um for 54%. Routed in run r13, the pipe reads
52.04% and the engine 53.98% routed. The top's die follows from the partitions' abstracts.

Sizing from the first synthesis
-------------------------------

We size the core from the synthesized netlist, grown to what we expect after routing:

* The scan swap replaces every DFFHQNx1 (0.2916 um2) by SDFHx1 (0.3645 um2), 0.0729 um2 a flop.
* From the scan netlist to routing, cell area grows by 8 to 24%. Placement with repair added 2.3% (pipe)
  and 0.9% (rebuild engine). The clock tree and the hold buffers of the scan chains come after it. Timing
  is met at placement with margin, so we size for 12%, the lower half of the range. The B0 ECO may add 4%
  of the instances on top, about 0.3 points of utilization, which stays inside the window.
* Taps and end caps (TAPCELL, 0.0292 um2) are counted from the placed run.

Then core area = (1.12 x scan netlist area + taps + SRAM area) / target.

=====================================  ==============  ==============
Figure                                 bfc_pipe        bfc_rebuild
=====================================  ==============  ==============
Cells at synthesis (SRAMs included)    18,590          17,111
Flops                                  5,555           2,317
Cell area at synthesis                 3,066 um2       2,148 um2
Scan netlist cell area                 3,471 um2       2,317 um2
Expected routed cell area (+12%)       3,888 um2       2,595 um2
Taps and end caps                      110 um2         88 um2
SRAM area (LEF)                        7,725 um2       8,427 um2
Core area at the target                22,536 um2      20,591 um2
Utilization at +8% and +24%            51.4%, 53.9%    53.5%, 55.3%
=====================================  ==============  ==============

The pipe's figures are for SPILL_N = 20. Each spill entry adds about 340 placed cells and 75 um2 of placed
cell area, so another SPILL_N moves the pipe's core by about 160 um2 an entry. At the top of the growth range the
rebuild engine would miss its window by 0.3 points; its RTL was still changing at the first placement, so
its outline is sized again at RTL freeze with the same rule.

SRAM placement
--------------

The SRAMs have every signal pin on the left edge, on M4. Only R0 and MY keep those pins on the M4 tracks,
so the macros are never rotated. MY puts the pins on the right edge. Macros stand in pairs whose pin edges
face a shared channel, back to back with the next pair at a gap of two sites. The channels share the width
that the macros leave.

The floorplan scripts (flow/bfc_pipe/floorplan.tcl and flow/bfc_rebuild/floorplan.tcl) find the macros by
master and instance name, order them by bank, table and epoch, and place them from west to east. The band
is one 256x128 macro tall (84 um). The two epochs of a table, or a peel-state table and the stack, are
stacked in one column (2 x 42 um).

Pipe, from west to east (band from y = 20.83 um):

====================  ======  =====================================================
Column                Orient  Faces
====================  ======  =====================================================
u_key_b0              MY      channel A (14.4 um), with u_key_b1
u_key_b1              R0      channel A
u_key_b2              MY      channel B, with u_key_b3
u_key_b3              R0      channel B
u_tbl_t0_e0 / e1      MY      channel C, with table 1
u_tbl_t1_e0 / e1      R0      channel C
u_tbl_t2_e0 / e1      MY      channel D, along the east edge
====================  ======  =====================================================

The north band (46 um) holds the key port flops, the hash, the seeds and the spill compare, which are most
of the pipe's flops. Table read data meets in channels C and D for the XOR and check, and key-table read data
in channels A and B for the bank mux and the L6 register. The south band (20 um) takes the result flops and
the update decode. In the placed pipe, channel A and the south band hold few cells: the placer gathers the
bank mux and the compare in channel B, between the bank pairs, and the north band's cells toward the tables.

Rebuild engine, from west to east (band from y = 27.55 um):

====================  ======  =====================================================
Column                Orient  Faces
====================  ======  =====================================================
u_mkl_b0              MY      channel A (12.2 um), with u_mkl_b1
u_mkl_b1              R0      channel A
u_mkl_b2              MY      channel B, with u_mkl_b3
u_mkl_b3              R0      channel B
u_peel_t0 / t1        MY      channel C, with the next column
u_peel_t2 / u_stack   R0      channel C
====================  ======  =====================================================

Channel C holds the one-cycle peel-state update among its three SRAMs. The hash, the rule pipeline and the
command logic sit north of the band (40 um), and the token stream and its credits south of it (26 um).

Rows stop 2.16 um short of every SRAM (MACRO_KEEPOUT), which leaves room for the pins' escape and keeps
cells off the macros' edges.

Pins
----

Pins are spread evenly over their span, in bus order, on M5 on the north and south edges and on M4 on the
east and west edges. The clock pin is at the middle of the south edge, under the top's clock trunk.

===========  ============================================  ======  =====================================
Partition    Pins                                          Edge    Span
===========  ============================================  ======  =====================================
bfc_pipe     key_valid, key_tag, key_data, key_ready       north   whole edge
bfc_pipe     res_valid, res_hit, res_spill, res_rule,      south   west half, under the key-table banks
             res_tag
bfc_pipe     rst_n, scan_en, scan_in, scan_out, clk        south   middle
bfc_pipe     upd_*, upd_credit                             south   east half, above the spine taps
bfc_rebuild  cmd_*, rsp_*, epoch, flip_req, flip_done,     west    whole edge, toward the ring node and
             stat_*                                                the epoch controller
bfc_rebuild  rst_n, scan_en, scan_in, scan_out, clk        south   middle
bfc_rebuild  upd_*, upd_credit                             south   east half, toward the spine head
===========  ============================================  ======  =====================================

Power grid
----------

The partitions route on M1 to M6, and their grid ends on M6, where the top's M7 straps land (Requirements,
Floorplan).

=======  =========  =========  =========================================================
Layer    Width      Pitch      Use
=======  =========  =========  =========================================================
M1, M2   0.018 um   0.54 um    rails along the rows
M5       0.12 um    5.4 um     vertical straps, VDD and VSS 0.192 um apart, also over the SRAMs
M6       0.288 um   5.4 um     horizontal straps to the die edge; these are the supply pins
=======  =========  =========  =========================================================

The SRAMs bring VDD and VSS on M4 bars across their whole width. The M5 straps cross them, and an SRAM grid
(pdngen macro grid) drops an M4 to M5 via on every bar a strap crosses. Where a strap lies on the end of a
bar at an SRAM's edge, pdngen cannot fit a via and says so (PDN-0110, 109 times a partition); the straps
inside the macro connect every bar. The stage checks the grid with check_power_grid and fails on any supply
pin without a net.

The grid needs no cut pitch of its own. The spacing traps of ASAP7 lie above M6: the top's M6 to M7
connection must be given add_pdn_connect -cut_pitch 0.078 (V6), and its M8 to M9 connection -cut_pitch
0.114.

Scan
----

ASAP7 has no scan flop with Q, so after the power grid every DFFHQN is replaced by the SDFH of the same drive
and Vt. SE goes to scan_en at once. After global placement the flops are split by position into two chains of
equal length, west and east, and each chain runs north and south through an even number of vertical strips
about 20 um wide, starting at the strip next to the middle. The RTL ties scan_out low, so the tie cell is
removed and the last flop drives the port buffer. SDFH has QN only, so the chains invert from flop to flop.

Neighbours in a strip often hang on different clock gates, and once the tree is built such a link needs hold
buffers. With SCAN_RESTITCH = 1 the clock-tree stage stitches both chains again before repair, along the
tree:

* Each chain takes whole clock-gate groups and ungated leaves from west to east, so the two lengths differ
  by at most one group.
* A chain runs from its first flop through the ungated leaves, then through each gated group once, and ends
  with the leaf of its last flop. Within a group the leaves, and within a leaf the flops, follow a short
  path.
* The first and last flops are those nearest scan_in and scan_out whose clock arrives within 15 ps of the
  registers' mean at both corners, because sign-off holds port registers to the mean. Near the rebuild
  engine's scan pins only gated flops are that close. A synchronizer's first stage never ends a chain.

Both ends of both chains are then near the scan pins at the middle of the south edge.

In run r11 this took the pipe's hold buffers from 5,211 to 1,595 and the engine's from 1,340 to 454, but
the pipe then routed at 50.75% utilization, outside the point that its outline allows. The option stays
off until both outlines are derived again from re-stitched runs, so the chains as built still follow the
strips, and their ends lie at the far corners of the south edge (the pipe's at x = 13.9 and 145 um).

Placement
---------

* Port buffers on every port.
* Global placement at a target density of 0.60, timing-driven and routability-driven. It stops at an
  overflow of 0.10.
* repair_design, then repair_timing for setup at the slow corner until each path has 50 ps of slack
  (SETUP_MARGIN), which leaves room for the clock tree's skew.
* Detailed placement and mirroring, check_placement, and check_power_grid with every cell placed.

Hold is not repaired at placement. With ideal clocks the scan chains miss hold by up to 11 ps at the fast
corner, and they are repaired after the clock tree.

Checks
------

scripts/check_floorplan.tcl holds a placed or routed database to these targets and fails with a line for
each miss:

* Utilization. A routed design must be within one point of UTILIZATION_TARGET. A placed design must be 0 to 3
  points below it, since the clock tree, hold buffers and routing repair add 0.3 to 2.5 points.
* No cell within MACRO_KEEPOUT of an SRAM.
* Every SRAM in R0 or MY, with its pin edge facing a strip of at least the keep-out plus 4 um that is in the
  core and clear of other SRAMs.
* Every pin on the edge that PIN_SIDES in the level's config.mk gives it.
* No signal pin or wire above MAX_ROUTING_LAYER, no supply wire above it, and the supply pins on it.
* No flop without scan, and every scan flop on exactly one chain from a scan_in port to a scan_out port.
