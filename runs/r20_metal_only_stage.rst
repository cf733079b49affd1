r20: the metal-only stage, the cause of the pipe's non-converging ECO route, and a demonstration on each partition
==================================================================================================================

The pipe's ECO routes in r13 and r14 started with 373 to 375 M1 and M2 spacing markers on nets that the
ECO had not touched, kept them through three iterations and stopped in the fourth with DRT-1231. We
found the cause on a scratch copy of B0's routed pipe (build/b0/bfc_pipe/8_route.odb, copied to
build/h4/pipe) and wrote the metal-only stage, flow/scripts/metal_eco.tcl, with a function-neutral demo
patch, eco/demo/inverter_pair.tcl.

Cause
-----

The markers do not depend on the change. A detailed route of the copied database with nothing changed
(``-droute_end_iter 0``) gives the same picture::

    [INFO DRT-0199]   Number of violations = 372.
    Viol/Layer          M1     M2
    Metal Spacing      184    188

Every one of the 372 markers names a clock net. 98 of the 119 signal nets in the report carry one of the
tree's non-default rules (CTS_NDR_*, double spacing, 36 nm on M1 to M3), and the other 21 are the
neighbours that those nets are measured against. 109 nets of the pipe carry such a rule. A typical marker
lies between the VDD rail and the pin via of a tree net::

    violation type: Metal Spacing
        srcs: net:VDD net:sram_clock_0_33886
        bbox = (17.2800, 107.1990) - (17.3130, 107.2170) on Layer M1

The route that drew these nets marked their pin vias as tapered, that is, drawn to the default rule
(18 nm), and the DEF shows it::

    - sram_clock_0_33886 ( u_key_b0.u_macro clk ) ( sram_clock_delay_0_33887 Y ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      ...
      NEW M1 TAPER ( 17289 107235 ) VIA12
      NEW M2 TAPER ( 17289 107235 ) VIA23

When the router reads a routed database back, it drops the taper and checks those vias at the rule's
double spacing. The gap to the rail is 18 nm, which passes the default rule and sign-off, but not 36 nm.
In iterations 0 to 2 the router leaves nets that have wires alone, so the markers stay. From the fourth
iteration it rips up the tree nets and their neighbours and cannot place them again at double spacing
beside fixed pins and rails. We take this to be how r13 came to stop with DRT-1231 on a spill flop's SE
pin, but did not run that far here.

Fill was not the cause. Removing all fill and placing it again on an unchanged database gives the same
50,689 cells at the same places, and the run with nothing changed above kept every fill cell.

Fix
---

The stage takes the rule off every untouched net for the detailed route and puts it back afterwards.
Because the router also writes those nets back without the taper, each keeps a copy of its wire
(``dbWire_create`` on the block, ``append``), which is attached again when the route has left the net's
shapes as they were (compared in the DEF, taper aside). Nets that the patch changes keep their rule and
are routed with it.

Scratch test
------------

The scratch base has two INVx1_ASAP7_75t_L cells, spare_inv_0 and spare_inv_1, in place of two
DECAPx1_ASAP7_75t_L fill cells near the driver of _00016_ (u_hash.stage1_q[16]/D), each with a
FILLERxp5_ASAP7_75t_L in the fourth site. The demo patch takes both, splices them between _00016_'s
driver and its load, and the stage routes 3 changed nets.

=========================================  ======================  ======================
Scratch pipe, same patch, 4 threads        Without the fix (run1)  With the fix (run4)
=========================================  ======================  ======================
Markers after iteration 0                  375                     3
Time of iteration 0                        16 min 22 s             5 min 43 s
Markers at the end                         stopped by hand         0 (after iteration 1)
Detailed route, pin access included        not reached             13 min 24 s
Wall time of the stage                     not reached             14 min 8 s
Cells added, moved, resized or removed     0                       0
Untouched routed nets kept exactly         not reached             22,955 of 22,955
=========================================  ======================  ======================

The three markers left by iteration 0 of the fixed run are shorts of the new route (M2, V2, M3), which
iteration 1 cleared. Run1 was stopped after its first iteration, since r13 and r14 had shown
where it leads. Lines from run4::

    metal_eco: 2 spares taken, 3 nets changed, wires of 1 removed
    metal_eco: 109 untouched nets routed without their clock tree rule
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    metal_eco: 109 tree nets have their own wires back
    metal_eco: 76946 cells at the start, 76946 now, 0 differ
    metal_eco: the detailed route ended with 0 markers
    metal_eco: of 22955 untouched routed nets, 22955 kept their wires exactly, 0 were routed again beside the change and 0 lost their wires

A separate comparison of B0's own DEF (build/b0/bfc_pipe/8_route.def) with the result found all 22,955
routed nets other than _00016_ identical segment for segment, tapers included. The machine was also
running two other 4-thread OpenROAD jobs during run4, so the times are upper bounds.

Two intermediate runs took the rule off without putting the wires back (run2), or with a comparison
that split the DEF into words instead of segments and so restored nothing (run3). Both ended with 0
markers, but the 109 tree nets came back without their tapers, that is, with the same shapes and the
pin vias now under the double-spacing rule, which a later route would read as markers again. The
words-not-segments comparison came from flow/scripts/eco.tcl's def_routes, which has the same fault
(its "kept their wires exactly" compares bags of words).

The checks of the stage were each seen to fail once: a patch that moves _20823_ by one site stops with
FLW-0120 before the route, and a patch that asks for a third inverter stops with FLW-0123. A probe patch
that made the two spares dont_touch with their inputs on a dont_touch tie net, as the 1.1 base has them,
took both, connected them, and left the tie net dont_touch, and a spare whose input was on a signal net
was not offered (stopped before the route on purpose). These two behaviours (a spare is free while its
data inputs are open or tied, and dont_touch is released for the change) were added after run4, which
used the earlier test (a spare is free while its output is open). The stage in its final form then
made the same route again (run5, 15 min 0 s wall, 0 markers, 22,955 of 22,955 untouched nets kept), and
its DEF has the same components, nets and special nets as run4's, which sign-off judged.

Sign-off
--------

A scratch configuration (build/h4/bfc_pipe_h4.toml) includes signoff/bfc_pipe.limits.toml, copies
signoff/bfc_pipe_b0.toml's settings with files.odb and files.gds pointing at the result, and has [frozen]
start = build/b0/bfc_pipe/8_route.odb with keep base_layers, logic, ports, pins, pin_order and outline.
The GDS was streamed by scripts/stream_gds.sh from the result's DEF in build/h4/gds.
``signoff run build/h4/bfc_pipe_h4.toml --only drc,lvs,routing,frozen --out build/h4/signoff``::

    FAIL  frozen       5 of 6 items passed, 47 s
            fail base_layers: 6 changes: FILLER_398_2514 (DECAPx1_ASAP7_75t_L gone from 136.836 108.54 R0), FILLER_399_2533 (DECAPx1_ASAP7_75t_L gone from 137.862 108.81 MX), spare_inv_0 (INVx1_ASAP7_75t_L new at 136.836 108.54 R0), spare_inv_1 (INVx1_ASAP7_75t_L new at 137.862 108.81 MX), FILLER_398_2514_rest (FILLERxp5_ASAP7_75t_L new at 136.998 108.54 R0) and 1 more
    PASS  lvs          7 of 7 items passed, 88 s
    PASS  routing      6 of 6 items passed, 204 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 248 s
            note: the deck ran on 52 of the die's 256 windows; --seed draws others
    SIGNOFF FAIL bfc_pipe_h4 (not signed off): 3 passed; failed: frozen; ...

frozen counts cells_added 2, cells_moved 0, cells_resized 0, cells_removed 0 and nets_rerouted 3, and
logic passes (an inverter pair). The six base_layers changes are exactly the scratch spares and the fill
that they replaced, since release 1.0 has no spares. That failure is expected in this scratch case only;
on a base with spares the same patch adds no cell. The routing check's note agrees with the cause: it
holds tree nets to the LEF's spacing, and passed on B0 as it does here. Whether drc's 52 windows cover
the change at (137, 109) um is not known.

Open items
----------

- flow/scripts/eco.tcl routes a reopened database in the same way and has the same trap. It was not
  changed here: the same few lines (take the rule off untouched tree nets, copy their wires, put both
  back) belong in its detailed route, and every level's B0 round would then run again.
- The rebuild engine and the top were not tried. The engine's ECO routes in r10 and r13 converged, so the
  trap may depend on how many tree nets have pin vias beside a rail.
- DRT-1231 itself was not reproduced here (run1 was stopped after iteration 0).

Demonstration on release 1.1's partitions
-----------------------------------------

Release 1.1 puts spare groups into the base of both partitions, so the metal-only stage
(flow/scripts/metal_eco.tcl) can now be tried on the real B0 databases instead of a copy with
hand-placed inverters. We ran it once on each partition with the demo patch
(eco/demo/inverter_pair.tcl), which takes the two spare INVx1 cells nearest a driver and puts them in
series between that driver and its loads. The function is unchanged and no cell is added, moved,
resized or removed. These are scratch builds under build/h8 and do not ship.

Setup
~~~~~

Each partition's B0 database (build/b0/LEVEL/8_route.odb) was copied to build/h8/LEVEL/8_0_route.odb
together with its flow variables. The copied vars.tcl held two dumps of the variables, the first from
another clone, so we kept only the second (the one that sets SPARE_PERCENT) and pointed the results,
log, report and object folders at the scratch folder. clock_period.txt was copied there as well. Every
input path in the variables then names a file that exists.

The stage ran with ``CORE_PERIOD_PS=888.9``, ``NUM_CORES=4`` and ``openroad -threads 4``. The demo net
was picked by a short query on the B0 database and its SPEF. It is an ordinary logic net with one load,
no clock, no scan pin, no port, no macro and no non-default rule, whose driver lies about 5 um from a
spare INVx1, and which has ample setup slack.

=====================  ======================================  ======================================
Item                   bfc_pipe                                bfc_rebuild
=====================  ======================================  ======================================
Demo net               _13644_ (_26866_ INVx1 to _26868_/B2)   _03807_ (_26325_ OA21x2, one load)
Setup slack at driver  +503 ps (B0 SPEF, 0.8889 ns)            +640 ps (B0 SPEF, 0.8889 ns)
Spares taken           spare_30_invx1_6 (4.97 um),             spare_11_invx1_6 (5.78 um),
                       spare_39_invx1_6 (11.39 um)             spare_12_invx1_6 (11.72 um)
Nets changed           5                                       5
Untouched tree nets    109 routed without their rule,          24 routed without their rule,
                       109 wires restored                      24 wires restored
Markers, iteration 0   30                                      6
Markers at the end     0 (after iteration 1)                   0 (after iteration 1)
Pin access             2 min 0 s                               1 min 13 s
Detailed route         13 min 27 s                             10 min 5 s
Stage, wall            16 min 13 s                             11 min 55 s
Cells, start and end   77,537 and 77,537, 0 differ             64,180 and 64,180, 0 differ
Untouched routed nets  23,055 of 23,055 kept exactly           18,881 of 18,881 kept exactly
=====================  ======================================  ======================================

The five changed nets on each level are the demo net, the two new nets between the inverters
(eco_demo_inverted, eco_demo_restored) and the tie nets of the two groups, which each lost one load.
Iteration 0 left shorts, end-of-line, spacing and recheck markers on M2 to M5 in the pipe and on M2
and M4 in the engine. We did not locate them, since iteration 1 cleared every one. Lines from the pipe's
log (build/h8/bfc_pipe/logs/metal_eco.log)::

    metal_eco: spare_30_invx1_6 (INVx1_ASAP7_75t_*) taken, 4.97 um from _26866_
    metal_eco: spare_39_invx1_6 (INVx1_ASAP7_75t_*) taken, 11.39 um from _26866_
    metal_eco: 2 spares taken, 5 nets changed, wires of 3 removed
    metal_eco: changed nets _13644_ eco_demo_inverted eco_demo_restored spare_30_tie_net spare_39_tie_net
    metal_eco: 109 untouched nets routed without their clock tree rule
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 0.
    metal_eco: 109 tree nets have their own wires back
    metal_eco: the detailed route ended with 0 markers
    metal_eco: of 23055 untouched routed nets, 23055 kept their wires exactly, 0 were routed again beside the change and 0 lost their wires

and from the engine's::

    metal_eco: changed nets _03807_ eco_demo_inverted eco_demo_restored spare_11_tie_net spare_12_tie_net
    metal_eco: 24 untouched nets routed without their clock tree rule
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    metal_eco: the detailed route ended with 0 markers
    metal_eco: of 18881 untouched routed nets, 18881 kept their wires exactly, 0 were routed again beside the change and 0 lost their wires

Sign-off of the demonstrations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each GDS was streamed by scripts/stream_gds.sh from the stage's DEF. The configurations
build/h8/bfc_pipe.toml and build/h8/bfc_rebuild.toml include the partitions' limits and copy
signoff/LEVEL_b0.toml, with files.odb and files.gds on the scratch results and [frozen] started from
B0's database with keep base_layers, ports, pins, pin_order and outline. We ran
``signoff run build/h8/LEVEL.toml --only drc,lvs,routing,frozen -j 4 --out build/h8/signoff_LEVEL``.

bfc_pipe::

    PASS  frozen       5 of 5 items passed, 60 s
    PASS  lvs          7 of 7 items passed, 82 s
    PASS  routing      6 of 6 items passed, 212 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 488 s
            note: the deck ran on 52 of the die's 256 windows; --seed draws others
            note: 19335 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL bfc_pipe (not signed off): 4 passed; not run: ...

bfc_rebuild::

    PASS  frozen       5 of 5 items passed, 42 s
    PASS  lvs          7 of 7 items passed, 59 s
    PASS  routing      6 of 6 items passed, 113 s
    PASS  drc          3 of 3 items passed, 340 s
            note: the deck ran on 45 of the die's 224 windows; --seed draws others
            note: 12685 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL bfc_rebuild (not signed off): 4 passed; not run: ...

================  ==========  ===========
Figure            bfc_pipe    bfc_rebuild
================  ==========  ===========
cells_added       0           0
cells_removed     0           0
cells_resized     0           0
cells_moved       0           0
nets_rerouted     5           5
drc_violations    0           0
wire_length_um    230,533     175,485
vias              263,811     194,829
================  ==========  ===========

base_layers reports 0 changes on both levels, so the spare groups carried the patch with no change
below the metal. The nets that sign-off counts as rerouted are exactly the five that the stage changed.
B0's own sign-off of the same pipe database reads 230,498 um of wire and 263,776 vias, so the demo
added about 35 um and 35 vias. B0's engine figures were not available when this was written.

What the demonstrations did not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The drc deck samples windows of 10 um. Judged from where the shapes of each window's GDS lie, the
  pipe's whole change (x 108.9 to 113.1 um, y 110.8 to 129.5 um) falls in sampled windows. The
  engine's change runs along one row from x 59.7 to 81.3 um, and the window from x 68.6 to 78.4 um,
  which holds the middle of the two new nets, was not sampled. The routing check's rules item, which
  covers the whole die, passed there.
- Timing, equivalence and logic were not part of these runs, so the inverter pair is shown
  neutral only by the netlist (spare_30_invx1_6 drives spare_39_invx1_6, which drives _26868_/B2).
  The chosen nets had 503 and 640 ps of setup slack before the change.
- The stage times are upper bounds, because a sign-off run of B0's pipe (-j 3) and a four-thread
  abstract run of the engine were on the machine at the same time.
