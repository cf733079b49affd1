r07: both partitions placed, with worst paths
=============================================

The pipe (SPILL_N = 20) and the rebuild engine (its RTL as of this run) were placed on the outlines of r04,
with 50 ps of setup margin and a slew and capacitance margin of 10% in repair_design, which cleared eight
slew misses of 5 ps in the pipe. Figures are at the slow corner with derates and 25 ps of uncertainty, ideal
clocks and scan flops in. The functional view holds scan_en low, as sign-off does (r05).

==================================  ===============  ===============
Figure                              bfc_pipe         bfc_rebuild
==================================  ===============  ===============
Cells (no taps, SRAMs)              19,297           16,882
Flops, all scan                     5,555            2,318
Flops per scan chain                2,777, 2,778     1,159, 1,159
Setup WNS, A0 (925.9 ps)            +195.4 ps        +85.8 ps
Setup WNS, B0 (888.9 ps)            +158.4 ps        +48.8 ps
Setup WNS, scan_en free, A0 / B0    +78.7 / +41.7    +85.8 / +48.8
Hold WNS, FF, before the tree       -10.6 ps         -8.0 ps
Slew, capacitance, fanout misses    0                0
SLVT                                12.4%            17.5%
Utilization, placed                 50.53%           52.58%
Global placement overflow           0.099            0.099
==================================  ===============  ===============

Both meet the goal of -46 ps at placement, at A0 and at B0. scripts/check_floorplan.tcl passes on both.

Pipe, worst functional paths at B0 (port paths, then the key-table write data)::

    key_ready (output)                             393.9  235.5  158.4 (MET)
    res_hit (output)                               353.9  195.2  158.7 (MET)
    u_key_b0.u_macro/wd_in[97] (fakeram_256x128)   813.9  651.8  162.1 (MET)

The key_ready flop drives an inverter with 12.7 fF behind it (197 ps of slew) before the port buffer; it has
room to spare.

Rebuild engine, worst path at B0, from the master-list bank select to the duplicate rule register::

    114.8  114.8 ^ u_rule_pipe.k_rule[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   fanout 5, 10.9 fF
     60.0  174.8 ^ place2092/Y (BUFx3_ASAP7_75t_L)
     99.3  274.1 ^ place2090/Y (BUFx5_ASAP7_75t_L)                          fanout 61
     85.4  359.5 ^ place2089/Y (BUFx2_ASAP7_75t_L)                          fanout 16
     13.8  373.3 v _20651_/Y (NAND2x1_ASAP7_75t_L)                          bank mux
    ...
     81.7  655.7 v _24392_/Y (OR4x1_ASAP7_75t_SL)                           key compare
     68.2  723.9 v place1262/Y (BUFx6f_ASAP7_75t_L)                         fanout 17
     21.3  786.0 ^ _24404_/Y (OA21x2_ASAP7_75t_SL)
     48.8   slack (MET)

Of its 786 ps, 360 ps is the bank select reaching the 128 mux bits: the flop's own slow QN and a three-deep
buffer tree. The rest is a three-gate mux, a five-gate compare reduction and the register's enable. Earlier
netlists of the engine had their worst paths on the same pattern: the spill counter behind k_rule[8] (r03),
the seed select behind the master-list data (+58.2 ps at A0), and the peel-state forwarding select
forward_q, whose QN drove 20 fF at 260 ps of slew into a 67-load tree (+47.4 ps at A0, +10.4 ps at B0).

Hold is repaired after the clock tree. The misses before it are the scan chains' QN to SI hops (8 ps) and
the SRAMs' write data (up to 10.6 ps against their 50 ps hold), which the SRAM clocks' early arrival is
meant to cover.

Not run: clock tree, routing, extraction and every later check. The utilization window for the routed
design rests on the growth estimate in the floorplan document.
