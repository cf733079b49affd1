top18: top with the ECO stage, re-stitched chains and grouped synchronizers
===========================================================================

The top was built from make on the partitions of this machine (pipe r09a with the ECO stage's two hold
buffers, engine r09b as routed) with three changes: both stages of every synchronizer placed beside the
cells that the second stage drives, chains 10 and 11 stitched again along their clock's tree before repair,
and the ECO as a stage of its own (r10).

Tree stage
----------

The first attempt, without the re-stitch, stopped in hold repair::

    [INFO RSZ-0046] Found 2940 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -83.979 | -5278.148 | g_spine[0].u_tap.out_key[9]$_SDFF_PP0_/SI
    [ERROR RSZ-0060] Max buffer count reached.

The chains had been stitched by position before the tree existed, so chain neighbours sat on leaves of
different clock gates. Stitched again along the tree, the chains changed gate group 11 and 14 times, their SI
wire fell from 13,771 to 6,192 um, and before repair the worst hold was -55.2 ps with a TNS of -413 ps. Repair
added 4,221 hold buffers, since its 30 ps margin still puts most direct links under target.

=================================  ===================  ===================
Figure                             top17                top18
=================================  ===================  ===================
Cells (own count, routed)          15,536               14,393
Router markers                     0                    0
Setup WNS, func SS (sign-off)      +23.1 ps             +13.7 ps
Hold WNS (sign-off)                -20.5 ps (SS)        +21.7 ps (FF)
Worst register clock pin slew, TT  91.5 ps              within 60 ps (clocks pass)
Power (workload, TT)               333.0 mW             277.3 mW
SLVT by count                      4.24%                4.38%
=================================  ===================  ===================

ECO stage
---------

The detailed route read -2.7 ps of setup and +14.4 ps of hold in the flow's extraction, with two register
clock pins over 60 ps at SS. The ECO moved both beside the other registers of their leaves and swapped one
cell's Vt for setup::

    eco: g_counters\[3\].u_counters.g_count\[1\].segment_q\[0\]\[6\]$_SDFFCE_PN0P_ moves from 638280 1890 to 570708 2250, ...
    eco: u_core_reset_sync.meta_q$_DFF_P_ moves from 138996 6210 to 35575 6588, beside the other registers of clkbuf_leaf_51_clk_regs (clock slew)
    eco: of the untouched routed nets, 15180 kept their wires exactly, 0 were routed again by the detailed router beside the changes, and 0 lost their wires
    eco: after the ECO, setup 13.7 ps, hold 14.4 ps

Sign-off's frozen check counts cells_resized 1, cells_moved 2 and nets_rerouted 12 against 8_0_route, with
logic, ports, pins, pin order and outline unchanged.

The second move is a weakness. The tree gave u_core_reset_sync's stages, placed together at the south
centre, a leaf whose other registers lie about 100 um west, and the ECO then moved the first stage 103 um
from its second stage. The crossings check passes, but the two stages should stay together: the tree stage
should give a synchronizer a leaf beside it, or the ECO should move both stages.

Sign-off
--------

The first whole run (--record) failed slack and clocks only because their pending rows no longer had
anything to cover, and levels because the engine's run on record had failed its frozen check on a byte
copy of its input (fixed in the ECO stage, engine run again: SIGNOFF PASS). drc stays open under its
'tool:' row with 32 markers. scripts/checks/marker_owners.py traced every shape at every marker to the
pipe's own cell (runs/signoff/marker_owners_top18.txt): a router wire end on a u_key_b3 data pin and the M4
pad of the pipe grid's VIA45 on VSS, 37 nm apart. No shape of the top lies within 40 nm, and pipes 0 and 1
hold the same shapes at the same offsets, where the deck drew no window. With the pending rows brought up to date,
the second whole run (--record) gave SIGNOFF OPEN: 29 checks pass, drc is open under its 'tool:' row and
nothing else fails (runs/signoff/bfc_top_summary.txt).

Own checks on top18: scan shift passes through every chain of the three levels; SLVT, utilization,
channels, the four-state run and the nested-memory drc check (32 of 32) pass; IR sum passes on A0 (pipe and
top 1.470% VDD). Flat timing misses func SS setup by -13.5 ps on scan_in[6] into pipe 3 (the func check of a
scan input); hold passes flat at every mode and corner (runs/signoff/flat_timing_top18.txt).
