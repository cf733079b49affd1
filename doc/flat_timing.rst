Flat timing
===========

The top holds four instances of the lookup pipe (u_pipe0 to u_pipe3, module bfc_pipe) and the rebuild engine
(u_rebuild, module bfc_rebuild) as hardened partitions. Sign-off times the top on the partitions' Liberty
views. A view stands for a partition by its port arcs, so it leaves out the paths inside the partition and
takes the partition's clock tree as a fixed latency. We cross-check the assembled design with flat timing:
the three levels' final netlists are linked into one hierarchical design, each level keeps its own extracted
parasitics, and the top's constraints are timed on all of it in OpenSTA.

Running it
----------

``make flat-timing`` runs scripts/flat_timing.sh, which starts scripts/flat_timing.tcl in OpenSTA's ``sta``
once for each mode (func, shift) and corner (slow, fast). Two sessions run at a time, one thread each
(``--parallel N`` changes that). With the routed partitions and the placed top, a session took under
3 minutes and 2.5 GB.

.. list-table::
   :header-rows: 1

   * - Input
     - Default
     - Variable
   * - Design
     - bfc_top
     - FLAT_DESIGN
   * - Netlists
     - build/LEVEL/8_route.v
     - BFC_PIPE_NETLIST, BFC_REBUILD_NETLIST, BFC_TOP_NETLIST
   * - Parasitics
     - build/LEVEL/9_final.spef
     - BFC_PIPE_SPEF, BFC_REBUILD_SPEF, BFC_TOP_SPEF
   * - Liberty lists
     - build/bfc_pipe/synth/objects/vars.tcl
     - FLOW_VARS
   * - Constraints
     - constraints/DESIGN.sdc
     - FLAT_SDC
   * - Sign-off result on the views
     - build/signoff/bfc_top/report.json
     - FLAT_SIGNOFF_REPORT

.. list-table::
   :header-rows: 1

   * - Output
     - Contents
   * - build/flat/summary.txt
     - One row for each mode, corner and check (setup, hold)
   * - build/flat/MODE/CORNER/classes.txt
     - Worst slack, TNS and number of failing endpoints of each class
   * - build/flat/MODE/CORNER/worst.txt
     - The worst five paths of each class, one line each
   * - build/flat/MODE/CORNER/paths.rpt
     - The worst five paths of each class, with the clock paths expanded
   * - build/flat/MODE/CORNER/session.log
     - Inputs, annotation counts, reference registers of the port delays, slack lists

``--no-spef`` times the netlists without parasitics, for work before routing. The summary and the log then
say that the timing is unannotated, and the summary's ``wires`` column reads ``none``. Without the option a
missing SPEF fails the session.

Method
------

Each session does the following:

1. It reads the kit's NLDM Liberty of its corner, for LVT, RVT and SLVT. These are the flow's own lists,
   WC_NLDM_LIB_FILES (SS) for slow and BC_NLDM_LIB_FILES (FF) for fast. The SRAM models fakeram7_256x32,
   fakeram_256x128 and fakeram_256x64 have one view, which is read at both corners.
2. It reads the three netlists and links bfc_top. The partitions' modules replace the black boxes that the
   top's netlist has for them.
3. It reads the top's SPEF, then the pipe's SPEF with ``-path`` for each pipe instance and the engine's
   with ``-path u_rebuild``.
4. It sets ``::clock_tree_built`` and reads constraints/bfc_top.sdc with SIGNOFF_MODE and SIGNOFF_CORNER
   set as the sign-off command sets them. Clocks are then propagated, and the port delays count from the
   mean clock arrival. CORE_PERIOD_PS in the environment takes effect as in the flow.
5. It derates the SRAM cells by 10%, early and late.
6. It reports worst slack and TNS for setup and hold, the worst five paths of each class, and the sign-off
   figures beside them.

A net that crosses a partition's edge has two parts, one in the top's SPEF and one in the partition's.
OpenSTA joins them only when the top's file is read first. Read later, or read a second time, the top's SPEF
drops the partition's part of each such net. In one test the load of a pipe output fell from 13.98 fF to
1.01 fF. The SDC's port loads need no second read, because nothing is timed before the SDC.

The partitions' own SDC files are not read. Apart from the SRAM derate they hold the clock, the general
derates, the scan_en case analysis, drivers and port budgets. In the flat design the top's clock and case
analysis reach the partitions through their pins, and their port budgets do not apply. The SRAM derate is
the one constraint that the top's file lacks, because the top has no SRAM of its own, so the script sets it.

Path classes
------------

Every partition input is captured by a flop and every output comes from one, so each path falls in exactly
one class.

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
     - Search
   * - partition
     - Start and end inside one partition instance
     - From and to that instance's cells, once for each instance
   * - crossing
     - Through a partition's boundary pins: top to partition, partition to top, partition to partition
     - Through the boundary pins of all five instances
   * - top
     - Among the top's own cells and ports
     - From and to the top's cells and ports

Each search keeps one path per endpoint. A path found by the partition or top search that passes through
another level is dropped from that list, since the crossing search has it. A class's TNS sums the worst slack
of each of its endpoints below zero, so an endpoint that is reached from two classes counts in both.

With FLAT_DESIGN set to bfc_pipe or bfc_rebuild, the session times that partition alone with its own SDC,
netlist and SPEF. It then has two classes. The partition class holds the paths between its own cells, and
the port class holds those from an input or to an output, timed against the partition's port budgets.

Comparing with sign-off
-----------------------

The summary's ``views`` column is the top's own sign-off figure (setup_slack_MODE_CORNER_ns or
hold_slack_MODE_CORNER_ns, in ps here), and ``delta`` is the worse of the crossing and top classes less that
figure. The partition class has no counterpart there. Its figures are read against each partition's own
sign-off, which the script does not do. Hold inside a partition is expected to read a few ps worse flat than alone, because the top's tree drives the
partition's clock pin instead of the ideal driver of the partition's SDC.

The port budgets can refer to another register than in sign-off. sdc.tcl leaves macros out of the mean clock
arrival only in openroad. In ``sta`` the SRAMs' clock pins count as registers, and in the flat design the
partitions' registers count as well, while sign-off on the views counts the top's registers only. The
session log names the reference register of each clock. A port path then differs from sign-off by the
latency difference of the two reference registers.

The views also differed from flat at a partition's inputs, for two reasons that write_timing_model has.
It states each input's setup and hold as one number, found at the transition that the session sets (a
sharp edge, since the views' SDC has no driving cell), and it leaves the SDC's timing derates out of those
numbers (the model is the same to the last digit with and without set_timing_derate), while flat timing
derates the partition's data path late and its clock path early. In top22 (run record r16) this made
scan_in[6] to u_pipe3's first scan flop read +55.1 ps on the views and -4.4 ps flat (func, SS), the whole of
that run's -59.5 ps delta: the pin's edge was 175 ps slow at the end of a long route, which cost about
42 ps of setup, and the derates of the pipe's own data and clock insertion cost about 20 ps more.

Since run r17 the views are written by flow/scripts/slew_views.tcl. In each corner's session the model is
written at six input transitions (0 to 320 ps, the top's limit), and each input check is measured by STA at
the same transitions, with the partition's derates: the input's delay set to 0 against its clock and no
clock uncertainty, setup is the period less the worst max slack and hold is less the worst min slack. The
same measure without the derates must equal write_timing_model's number within 0.5 ps, or the view is not
written. flow/scripts/merge_slew_views.py then makes each check a table over the constrained pin's
transition. On top22's routed layout these views read setup -7.7 ps where flat read -4.4 ps.

What remains: the views' clock-to-output arcs are found with an ideal edge at the partition's clock pin,
where the top's tree gives about 30 ps, so a path from a partition's output to a top register reads a few
ps better on the views than flat (setup, func SS, top24: u_pipe3 to credit_q[3] +71.6 ps on the views,
+66.6 ps flat), and the views cannot hold a partition's internal paths, which the partition class and each
partition's own sign-off cover.

Checks
------

A session fails, and the summary shows FAIL for it, when any of these happens:

* An input file is missing, or SIGNOFF_MODE or SIGNOFF_CORNER is unset or unknown.
* Reading a netlist or linking gives a warning. link_design only warns about a port that an instance and
  its module don't share.
* A cell other than a tap, filler or decap has no Liberty view, or a partition stays a black box.
* read_spef fails or warns. A warning means a name that it can't place, that is, a SPEF of another netlist.
* A net with a load has no parasitics or only part of them, at any level.
* The SDC gives a warning, or a clock is not propagated.

Taps, fillers and decaps have no Liberty view. They are linked as black boxes and only counted. Slack itself
never fails a session.

B0 headroom
-----------

``make b0-headroom`` runs scripts/b0_headroom.sh. It sets CORE_PERIOD_PS to 888.9 and runs the sessions
above for each partition alone and for the flat top, four at a time with one thread each. Results go to
build/b0_headroom/LEVEL/MODE/CORNER, and build/b0_headroom/summary.txt collects the class tables and the
worst paths. ``--level`` picks levels, ``--period`` sets another period, and ``--parallel`` sets the
number of sessions.

Only the functional core period changes. The shift period, the ring clock and the port budgets stay as in
A0, so shift timing and hold are the same as A0's. The top's maximum delays on the resets and the clock
crossings are written as 925.9 ps and do not follow CORE_PERIOD_PS either. A func session fails when the
log shows another clk period than the one asked for.

Validation
----------

The method was tried before the top was routed. The top was its placed netlist with parasitics estimated
from placement. The partitions were first their placed netlists with estimated parasitics, then their
routed netlists with the flow's extracted SPEF. With ideal clocks the worst paths inside the partitions
matched those of each partition timed alone with its own SDC, to the 0.1 ps printed.

=============================  ===================  ===================
Worst path, func, slow         Placed, flat/alone   Routed, flat/alone
=============================  ===================  ===================
bfc_pipe setup                 199.1 / 199.1 ps     80.2 / 80.2 ps
bfc_pipe hold                  33.0 / 33.0 ps       40.3 / 40.3 ps
bfc_rebuild setup              112.3 / 112.3 ps     82.0 / 82.0 ps
=============================  ===================  ===================

With propagated clocks the placed top has no clock tree yet. Its clock net is one unbuffered net to every
flop and partition, so slack is off by nanoseconds, and figures become meaningful only on the routed levels.
