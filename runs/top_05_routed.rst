top05 to top11: the top routed
===============================

The top on the routed partitions' views (pipe r09a, engine r09b), from make unless noted. Slacks are the
flow's own (OpenSTA, slow corner for setup with scan_en low, fast corner for hold with scan_en free) unless
marked as sign-off's.

=====  ===================================================================  ===========================================
Run    Change                                                               Result
=====  ===================================================================  ===========================================
top05  Ring column 8.64 to 17.28 um; partition pins balanced by delaying    Global route: no overflow, 8 s. Setup -68 ps
       the top's tree (the latest pin was 66.8 ps behind its target)        (counters of pipe 3, 490 um from their pipe),
                                                                            -39 ps at a pipe's scan input; hold -18 ps
top06  Counters' registers held to the whole strip under their pipe         Detailed placement failed (DPL-0036, 3,599
                                                                            cells): the placer keeps others out of a region
top07  Regions cut to the strip's lowest eight rows; 320 ps transition      Placed +11.7 ps. Global route: pipe 2 scan input
       limit at the top                                                     -56 ps, reset -3 ps, hold -4 ps. Routed by hand
                                                                            (not make): 0 markers in 26 min, hold -18 ps
top08  Scan inputs keep the func period (10 ps budget in func)              Global route: ICG enable of spine 3 -9 ps, rst_n
                                                                            to the ring-side synchronizer -21 ps
top09  Reset inputs count from the ideal edge; setup margin 30, hold 20     Repair read +38 ps, the next global route -28 ps
                                                                            on the ICG enable: repaired nets had been judged
                                                                            by placement estimates
top10  Second repair round on fresh global routes                           Routed (8_0_route): 0 router markers, setup
                                                                            +32.0 ps, hold +2.4 ps. Sign-off (preview): slack
                                                                            passes; clock slew 160 ps at TT, four data pins
                                                                            at 0.339 ns, four M4 end-of-line markers on a
                                                                            leaf net with the double-spacing rule, crossing
                                                                            entries named RTL registers that synthesis had
                                                                            renamed. The ECO's first form (old wires kept,
                                                                            new guides for 26 touched nets) left 489,077
                                                                            markers and crashed
top11  Leaf clusters of 30 um and 16 sinks for the top's tree             Stopped at the clock tree: leaves of 120 um
                                                                            along the strip, hold -64 ps after repair
top12  Builder's own clustering, no non-default rule on the clock;          Routed from make (8_0_route) with 0 router
       response crossing's registers held to the lower 40 um of the ring    markers: setup +44.3 ps, hold +4.0 ps (flow).
       column; slew margin 20%; ECO without repair_design, routing every    The ECO (7 hold buffers, full re-route) read
       net again, kept only if it improves the worst slack; crossing        +24.8 / -12.1 ps, so the routed input stands
       entries by netlist names                                             as 8_route. Whole sign-off run: see below
top13  Top grid M7 every 5.4 um, M8 and M9 every 10.8 um; scan chain ends   Balance on global routes: partitions from -35.9
       on the ungated clock net; hold margin 30 ps, slew margin 30%;        to -3.0 ps, then -8.2 to +7.8 ps. Routed: setup
       partition clock balance on global routes (first form)                +35.7, hold +14.5 ps, 0 markers; the ECO had
                                                                            nothing to repair, and its full re-route of the
                                                                            unchanged block read +2.4 ps of setup. The
                                                                            balance buffers' nets had their instances'
                                                                            names, which Verilator and the SPEF reader
                                                                            refuse: stopped before sign-off
top14  Balance nets named apart (_net); 0.6 of a buffer before a change;    Same routes and slack as top13. Whole sign-off:
       an ECO with nothing changed keeps its input without re-routing       hold and port skew pass, IR 0.54% per rail;
                                                                            3 data pins over 0.32 ns, one register clock
                                                                            pin at 67 ps (TT) against 60
top15  ECO in the detailed route's own session: drivers over the slew       The ECO sized up 4 drivers (two flops, an
       limits sized up in place, repair, and an incremental global and      inverter, a leaf clock buffer) and routed only
       detailed route of the touched nets only                              those nets again: 0 markers in 4 iterations,
                                                                            setup +35.7 ps, hold +14.9 ps, kept as 8_route.
                                                                            The whole sign-off run was stopped before its
                                                                            routing check; the same ECO form lost wires
                                                                            in top16 and top17, so this layout is suspect
top16  The same flow from a new machine, every level rebuilt from make;     Partitions reproduce r09a and r09b (both SIGNOFF
       the ECO may move a register's clock pin to another tree buffer       PASS, same figures). Routed: setup -25.1 ps on
       (first form: nearest leaf within 15 ps of its own)                   u_pipe3/scan_in[0] and hold -15.1 ps in the
                                                                            flow's reading; the ECO (one Vt swap, 13 hold
                                                                            buffers) read -14.2 / +10.8 ps and was kept.
                                                                            Sign-off timing (--only timing) failed clocks:
                                                                            chain 10's last flop
                                                                            (u_core_dispatch.rsp_status_q[6], in the
                                                                            north-west corner) 79 ps after the mean at SS
                                                                            against 46, and u_core_reset_to_ring.meta_q's
                                                                            clock pin at 66.5 ps (TT), 87 um from its leaf,
                                                                            where no other ring_clk leaf is nearer. Its
                                                                            slack figures do not stand: the ECO's
                                                                            8_route had lost most wires (found in top17)
top17  Chain ends nearest their scan ports; the ECO moves a register        ECO: both ring_clk synchronizer first stages
       beside its leaf where no nearer tree buffer arrives alike, and a     moved, 21 hold buffers, 0 markers reported,
       port register to a tree buffer near the mean                         but the whole run's routing check found
                                                                            13,631 Min_Area markers on M2: the second
                                                                            detailed route had written back only the nets
                                                                            it routed (DEF routing 305,774 lines before,
                                                                            76,907 after). The ECO now keeps its layout
                                                                            only if no net lost its wires, so 8_route is
                                                                            the detailed route (8_0_route). Whole
                                                                            sign-off: see below
=====  ===================================================================  ===========================================

The preview sign-off of top10 was run on 8_0_route copied to 8_route, outside make, to find the top's
failing checks early. Its figures are not results.

top12 sign-off (whole run, func and shift)
------------------------------------------

SIGNOFF FAIL: 25 checks pass (among them lvs, ir, routing, crossings, levels, equiv, gatesim, power, bench,
coverage, mutants); drc, slack, clocks, electrical and record fail. Every miss is in signoff/pending::

    slack       hold/func/FF: -0.04 ps, scan_in[10] to u_cmd_crossing.core_seq[1] SI, 1 of 5,742 endpoints
    clocks      port_skew/func/SS: u_rsp_crossing.held_seq_q[3] at 678.5 ps, mean 606.9 ps (limit 46.3 ps)
    electrical  slew/SS: 6 pins over 0.32 ns, worst 0.350 ns
    drc         M4.S.2: 32 markers, all at fakeram pins inside pipes 2 and 3 (a 'tool:' row)
    record      no bfc_top row in runs/signoff.csv

Figures: setup +41.8 ps (func, SS), power 332.8 mW (the whole block), IR drop 1.73% VDD and 1.79% VSS at
u_pipe1's straps, 13,431 cells, SLVT 4.62%, die 795.744 x 166.32 um. Console summary:
runs/signoff/bfc_top_summary.txt.

Own checks on top12: channels pass (2.376 um, south strip 9.72 um); SLVT pass at every level; scan shift
passes through all 11 chains of the routed top and both partitions; IR sum MISS (top 1.79% plus pipe
0.93% = 2.65% on VSS, against A0's 1.85%). Flat timing (runs/signoff/flat_timing_top12.txt): func SS
setup -0.1 ps at a path through a partition boundary, func FF hold -7.8 ps (TNS -318 ps), shift FF hold
-10.4 ps, while the top's views-based sign-off reads -0.04 ps.

Next steps, not run: take the scan chains' ends from the ungated clock net (port skew), a hold margin of 30 ps
and a slew margin of 30% at the top, and a denser top grid (M7 every 5.4 um, M8 and M9 of 3.2 um) for the
IR sum; an in-session ECO after the detailed route, since a full re-route moves slack by up to 40 ps.

top17 sign-off (whole run, func and shift)
------------------------------------------

Every level was built from make on a new machine: the partitions reproduced r09a and r09b (SIGNOFF PASS
again, same figures), and the top was routed with its chain ends by their scan ports. The route stage's ECO
lost wires (see top17 above); 8_route here is the detailed route, as the ECO now leaves it when a net loses
its wires. SIGNOFF FAIL: 26 checks pass (among them routing, lvs, ir, equiv, crossings, gatesim, power,
bench, coverage, mutants, levels); slack and clocks fail and drc is open under its 'tool:' row::

    slack   hold/func/SS: -20.5 ps, u_core_dispatch.read_valid to g_spine[0].u_tap.out_key[26] SI, 12 of 5,742
    slack   hold/func/FF: -7.9 ps, u_core_dispatch.rsp_data_q[27] to u_cmd_crossing.core_arg[2] SI, 5 of 5,742
    clocks  slew/TT: 91.5 ps on u_core_reset_to_ring.meta_q CLK (limit 60), 1 of 2,252 pins
    drc     M4.S.2: 24 markers, all at fakeram pins inside pipes 2 and 3 (open: 'tool:' row)

Figures: setup +23.1 ps (func, SS), power 333.0 mW, 15,536 cells, SLVT 4.24%, wire 262,954 um; port skew
passes with chain 10's ends by the scan ports. Console summary: runs/signoff/bfc_top_summary.txt; the record
row is in runs/signoff.csv.

Own checks on top17: scan shift passes through all 12 chains of the routed top (26,801 scan flops) and
both partitions; SLVT, utilization and channels pass; IR sum passes on A0 (pipe and top 1.470% VDD and
1.258% VSS, rebuild engine and top 1.008% and 1.113%); the nested-memory drc check passes (24 of 24).
Flat timing (runs/signoff/flat_timing_top17.txt): func SS setup -41.3 ps on scan_in[7] through pipe 3's
hold buffers to an SI pin, func SS hold -20.5 ps and func FF hold -7.9 ps (misses).
