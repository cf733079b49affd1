r18 and top25: make signoff from a clean checkout of f52e66f (release 1.0)
==========================================================================

A fresh clone with an empty build folder under /var/cache. The OpenROAD stages run at the thread counts
pinned in the Makefile (pipe and engine 4, top 8, B0 rounds 4, views 4); synthesis at 4; the partitions'
sign-off runs at 4 and the top's at 6.

How the run was made
--------------------

The clone was made at 06:07 UTC from commit 5c5f8a4, before the views' fix (run record r17) was committed,
so that the partitions, which the fix does not touch, could be built while it was tested. Three
invocations of make, in one clone and one build folder:

1. ``make -j4 NUM_CORES=4 SIGNOFF_CORES=4 release-bfc_pipe release-bfc_rebuild release-bfc_pipe_b0
   release-bfc_rebuild_b0`` at 06:07. It stopped after a few seconds: the pipe's synthesis ended in ORFS's
   mem_dump.py, which read an empty mem.json (JSONDecodeError); the cause was not found. The same command
   was started again at 06:28 and ran to its end (the log of the first start is kept beside the build).
2. At 07:40, while that ran, ``git pull`` brought the clone to f52e66f. Between the two commits only the
   views' scripts, the top's and the hand-off's make rules, documents, run records and self-tests differ;
   no input of a partition's flow or sign-off run changed. The partitions' layouts came out the same to
   the byte as r16's (8_route.def of both partitions at A0 and B0 have r16's md5 sums). The B0 round of the
   pipe wrote its views at 07:57, after the pull, with f52e66f's scripts; the engine's B0 views, written
   at 07:21 with the old script, were written again by step 3, since make saw the newer scripts.
3. ``make -j4 NUM_CORES=4 SIGNOFF_CORES=6 signoff`` at 08:07, with the eight partition sign-off targets
   (signoff-bfc_pipe, signoff-bfc_rebuild, signoff-b0-bfc_pipe, signoff-b0-bfc_rebuild and their four
   release targets) named with ``-o``, because step 1 had made them; the verdict list at its end reads
   all twelve reports.

Every one of the four views (A0 and B0, pipe and engine) is indexed by transition: 1,296 checks of the pipe
and 576 of the engine, each of whose nominal measures equalled write_timing_model's number.

Runs
----

========  ============  ==========================================================================
Run       Level         Result
========  ============  ==========================================================================
r18a      bfc_pipe      every figure as r16a's; B0 round as r16a's
r18b      bfc_rebuild   every figure as r16b's; B0 round changes nothing
top25     bfc_top       on the new views; the same to the byte as top24 (8_route.def md5 sum)
========  ============  ==========================================================================

Top25 (A0): 762 hold buffers at the tree stage and 66 at global route (top22: 1,244 and 67); routed view
setup -1.3 ps, hold 18.7 ps; the ECO stage swapped 3 cells to another Vt and made 4 new, resized or moved
cells (frozen table: 2 added, 5 resized, 1 moved, 12 nets routed again), and of the untouched routed nets
15,198 kept their wires exactly and 2 were routed again; setup 28.4 ps and hold 21.3 ps in its view.
Routed standard cells 14,411, SLVT 4.79%. Top25 (B0): routed view -8.6 ps at 888.9 ps; 4 resized and
1 moved cell (0.007% of 14,411), 15,204 untouched nets kept their wires; setup 15.5 ps, hold 21.3 ps in its
view.

Sign-off
--------

Whole runs with --record, then with --release, in build/signoff/NAME and build/release/NAME
(``runs/signoff/*_summary.txt`` and ``*_release.txt`` are excerpts written by scripts/signoff_excerpt.py from
each run's report):

==============  ==============================  ==============================  =========================
Configuration   Whole run, --record             --release                       Figures (setup, hold)
==============  ==============================  ==============================  =========================
bfc_pipe        SIGNOFF PASS, 28 pass, 6 n/a    SIGNOFF PASS, 29 pass, 5 n/a    +96.4 ps, +1.0 ps
bfc_rebuild     SIGNOFF PASS, 28 pass, 6 n/a    SIGNOFF PASS, 29 pass, 5 n/a    +54.0 ps, +4.0 ps
bfc_top         SIGNOFF PASS, 29 pass, 5 n/a    SIGNOFF PASS, 30 pass, 4 n/a    +28.4 ps, +5.2 ps
bfc_pipe_b0     SIGNOFF PASS, 28 pass, 6 n/a    SIGNOFF PASS, 29 pass, 5 n/a    +59.4 ps, +1.0 ps
bfc_rebuild_b0  SIGNOFF PASS, 28 pass, 6 n/a    SIGNOFF PASS, 29 pass, 5 n/a    +17.0 ps, +4.0 ps
bfc_top_b0      SIGNOFF PASS, 29 pass, 5 n/a    SIGNOFF PASS, 30 pass, 4 n/a    +17.3 ps, +5.2 ps
==============  ==============================  ==============================  =========================

The not-applicable items are lock (the clone has no specification lock folder beside it; ``signoff lock``
and ``--only lock`` pass in the project's checkout), antenna (the kit has no antenna rules), rebuilt and
faults (none listed), levels at the partitions, and record in a recorded run. runs/signoff.csv as this run
rewrote it equals the committed file in every partition row; the top's rows take top25's figures.

The top's worst setup path on the views is u_core_reset_sync.rst_n_out to the clock gate of
g_spine[3].u_tap's token register (ENA), a top path, at A0 (+28.4 ps) and at B0 (+17.3 ps); its worst hold is
scan_in[10] to u_cmd_crossing.core_key[39] at FF (+5.2 ps), at both.

Project checks
--------------

All pass, from make:

==========================  ======================================  ======================================
Check                       A0                                      B0
==========================  ======================================  ======================================
flat timing                 FLAT PASS: func SS setup +28.4 ps (top  FLAT PASS: func SS setup +17.3 ps (top
                            path; crossing +66.6 ps), func FF hold  path; crossing +29.6 ps), func FF hold
                            +1.0 ps (inside a pipe); delta 0.0 in   +1.0 ps; delta 0.0 in every row
                            every row
scan shift                  SCAN PASS, every chain of the three     SCAN PASS on B0's netlists
                            levels; self-test fails both faulty
                            netlists as it should
four-state run              FOURSTATE PASS                          same RTL
SLVT                        12.33%, 17.77%, 4.79%                   12.33%, 17.77%, 4.79%
utilization, channels       52.04%, 53.98%; channels pass           outlines frozen
IR sum                      worst 1.665% (VSS, engine and top),     worst 1.724% (VSS, engine and top), at
                            at most 1.85%                           most 2.0%
nested drc stand-in         nothing stands in (drc fails no item)
ECO budget, grid            -                                       0.000%, 0.000%, 0.007%; grids the same
                                                                    (46,228, 37,294 and 50,727 shapes)
hand-off                    build/handoff/A0 (MANIFEST.txt, 36      build/handoff/B0 (MANIFEST.txt, 36
                            files)                                  files)
==========================  ======================================  ======================================

The verdict list (scripts/signoff_verdicts.py over the twelve folders, the last step of make signoff)::

  folder                                       verdict  run
  build/signoff/bfc_pipe                       PASS     bfc_pipe (whole run)
  build/signoff/bfc_rebuild                    PASS     bfc_rebuild (whole run)
  build/signoff/bfc_top                        PASS     bfc_top (whole run)
  build/signoff/bfc_pipe_b0                    PASS     bfc_pipe_b0 (whole run)
  build/signoff/bfc_rebuild_b0                 PASS     bfc_rebuild_b0 (whole run)
  build/signoff/bfc_top_b0                     PASS     bfc_top_b0 (whole run)
  build/release/bfc_pipe                       PASS     bfc_pipe (release)
  build/release/bfc_rebuild                    PASS     bfc_rebuild (release)
  build/release/bfc_top                        PASS     bfc_top (release)
  build/release/bfc_pipe_b0                    PASS     bfc_pipe_b0 (release)
  build/release/bfc_rebuild_b0                 PASS     bfc_rebuild_b0 (release)
  build/release/bfc_top_b0                     PASS     bfc_top_b0 (release)
  SIGNOFF VERDICTS PASS: 12 runs

make ended without an error.

Times
-----

All UTC. Step 1: the engine routed and extracted by 07:19 and the pipe by 07:56 (its detailed route 06:38 to
07:50 at 4 threads); the partitions' whole runs 07:20 to 08:26 and their release runs to 08:59. Step 3:
views 08:07 to about 08:10, the top routed with its ECO by 08:27 and its B0 round by 08:35, the top's whole runs
08:28 to 09:10 (A0) and 08:36 to 09:19 (B0) at -j 6, its release runs to 09:55 and 10:04, and the verdict
list at 10:08. From the clean clone to the verdicts took about 4 hours, of which the partitions' part ran
while the views' fix was tested.

CI
--

.ci/run on a clean clone of f52e66f with HOME empty, at nice 19 beside steps 1 and 2: 11 of 11 steps passed
in 1,158 s (19.3 min).
