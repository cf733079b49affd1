r10: the timing ECO as a stage of its own
=========================================

The top's ECO ran in the detailed route's own session and wrote back only the nets that it routed again
(top16, top17). It is now a stage at every level, after the detailed route: the route stage writes
8_0_route, an extraction stage writes 8_0_route.spef, and flow/scripts/eco.tcl opens the routed database in
a new session and writes 8_route.

Two traps were found on the way, both on a copy of the engine's routed database (r09b rebuilt, commit
1e4567a):

- With fill removed and the incremental global route started after the parasitics were read, hold repair
  stopped with ``[ERROR EST-0104] inconsistent parasitics state``. The stage now estimates and reads the SPEF
  again after ``global_route -start_incremental``.
- A session that had run ``extract_parasitics`` before its detailed route got 236,313 markers at 30% of the
  first iteration and 378,168 at 60%, the form that left 489,077 on top10. The same edit without an
  extraction in the session routed in incremental mode (47 markers at 30%). OpenRCX rewrites the wires in
  memory, so the extraction is now a stage of its own, and the ECO extracts its own result only after
  saving it.

The routed database keeps every net's guides (19,328 of 19,344 signal nets, all those with wires), so the
incremental global route touches only the dirty nets, and the detailed router's first three iterations
skip every net that still has its wires.

Test on the engine
------------------

The engine passes, so the test forced work on it with a hold margin of 15 ps (ECO_HOLD_MARGIN=15, outside
make). The ECO added 296 hold buffers; with legalization and fill the command counts 501 cells added::

    eco: routed, setup 55.9 ps, hold 2.8 ps
    [INFO RSZ-0032] Inserted 296 hold buffers.
    eco: 501 new, resized or moved cells, 1001 nets touched
    [INFO DRT-0199]   Number of violations = 758.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 19328 signal nets had wires before the ECO and 19829 after it
    eco: of the untouched routed nets, 18728 kept their wires exactly, 100 were routed again by the
         detailed router beside the changes, and 0 lost their wires
    eco: after the ECO, setup 56.2 ps, hold 11.9 ps

A sign-off run of the result with a copy of signoff/bfc_rebuild.toml pointed at the test folder
(``--only routing,drc,lvs,frozen,slack``) passed all five checks (runs/signoff/r10_eco_rebuild_summary.txt):
frozen reports cells_added 501, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 1,101,
with logic, ports, pins, pin order and outline unchanged; sign-off reads setup +56.2 ps and hold +11.9 ps.
The DEF's net routing grew from 385,989 to 390,114 segments.

=========================================  ==========  ==========
Engine copy                                8_0_route   ECO result
=========================================  ==========  ==========
Signal nets with wires                     19,328      19,829
Router markers                             0           0
Setup WNS, func, SS (sign-off)             +55.9 ps    +56.2 ps
Hold WNS (sign-off)                        +4.2 ps     +11.9 ps
drc, lvs, routing                          pass        pass
=========================================  ==========  ==========

In make
-------

Without margins set (the partitions), the stage repairs only endpoints that miss. The engine reads no miss
and its detailed route stands as 8_route. The pipe's detailed route reads -2.4 ps of hold in the flow's
extraction (sign-off read +1.6 ps on r09a): the ECO added 2 hold buffers, kept 26,269 untouched nets'
wires exactly and routed 200 others again, and read +1.7 ps of hold and +81.8 ps of setup. A detailed route
in incremental mode still visits every worker in each iteration, so the pipe's ECO took about as long as
its first detailed route.

Not run here: the whole sign-off of either partition after the stage (see the next records).
