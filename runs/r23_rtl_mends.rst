r23: four RTL mends, laid out and signed off again
==================================================

Four faults were seen at the top's ports on release 1.1's RTL (and on B1's patched RTL). Each was mended at
its cause in commit 9cc7189, with a test that fails on the earlier RTL (commit 8bf9937), and every level was
laid out again from synthesis in a clean clone beside the specification lock.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault at the ports
     - Cause
     - Mend
   * - ADD or INSERT of a key that only a staged rule holds answered DUPLICATE
     - The duplicate check compared the key with the master word that the tables decode it to, whatever
       the word's state
     - The check's compares (``ENTRY_CHECK``) match only a word in state table or spill. The search after
       a failed peel still compares every valid word (``ENTRY_COMPARE``)
   * - A 1,024-rule rebuild took up to 24,391 cycles under one-bank lookup streams (27,154 in the new test)
     - A queued word's wait started only when it became the head, so a pipe wrote one word of its
       streamed bank every 22 cycles, and every token takes a credit from all four pipes
     - Each word ages from its push, and a bubble is forced while more words are due than forced bubbles
       travel to L5. Each word still causes one forced bubble at most
   * - key{p}_ready high at the first edge of a pipe's reset, and the key taken there lost
     - The pipe's ready flop resets from its rst_n pin, so it falls one edge after the logic behind the port
     - The top gates each key ready port with the pipe's reset register
   * - READ after a ring reset answered with the running REBUILD's DONE
     - The dispatch kept one "answer owed" flag for the engine and the read chain
     - One flag for the engine's answer and one for the read chain's

The other ports were checked for the same lag: the ring node's framing, the engine's command port and the
pipes' update ports all reset with the logic behind them or after their sender, so only key ready needed
the gate. B1's RTL patch was rebased on the mended dispatch (eco/b1/rtl.patch). A CLEAR no longer clears the
answer flags, which can only be set while no CLEAR reaches the core, so ECO-1 no longer gates a wanted flag
(one AND2 fewer).

Tests (testbench runs, Verilator, A0's period):

.. list-table::
   :header-rows: 1

   * - Test (part of run)
     - Earlier RTL
     - Mended RTL
   * - staged_duplicate (duplicate)
     - 10 errors (INSERT 9 and 12 answered DUPLICATE)
     - pass
   * - bank_runs (one_bank)
     - 27,154 cycles, over 12,000
     - 9,557 cycles in bank runs, about 8,200 in random order
   * - reset_between_edges (resets)
     - 24 errors, 12 keys lost
     - pass
   * - read_at_engine_end (core_reset)
     - READ answered with the REBUILD's status
     - 11 READs answered DATA, no REBUILD answered

The fixed rebuild counts of the one_bank run were recorded again (3,595, 4,123, 4,385, 4,425, 4,258; 3,595,
4,164, 5,022, 4,615 and 4,294 before), since the queue rule sets them. The update-protocol model follows the
new rule (doc/protocol_models.rst). The bench with Verilator's assertions on (``--assert``) ran every run
with neither ``queue_overflow`` nor the new ``bubble_at_l5`` firing.

Flow
----

The clone was made at 9cc7189 and the partitions' flows started from it; the later commits (tests and notes,
then the stage fixes below) were pulled into the clone before the stages that read them, and no file that
an earlier stage had read changed.

- **The pipe's timing ECO did not converge.** The A0 round moved seven of the queue's entry registers to
  other clock leaves (register clock pins over 60 ps from their clock's mean arrival). Its detailed route of
  15 nets read the tree's nets back without the taper of their pin vias, checked those vias at the tree's
  double spacing and kept 829, 719 and 715 markers after three passes, about 15 minutes a pass, before a
  DRT-1231 restart. It was stopped. flow/scripts/eco.tcl now routes untouched tree nets without their rule
  and gives each its own wire back where the route left it, as the metal-only stage does (commits 6bcc539,
  8a0a760: def_routes gives a net's words, so the taper marks are compared as words). The round then ended
  with 0 markers, 109 tree nets with their own wires back and 23,364 of the untouched nets' wires kept
  exactly. The engine's rounds at A0 and B0 changed nothing, so their route, where the change lies, never
  ran; their databases were made before the change.
- **The top's floorplan stopped on key ready** (FLW-0053: the port reaches no partition pin), since the port
  now comes from the gate. flow/bfc_top/floorplan.tcl follows it one cell back.

Results
-------

Each level was laid out from synthesis at the pinned thread counts (pipe and engine 4, top 8, B0 rounds 4).
Every detailed route ended with 0 markers.

============  ==================================================================================
Level         Flow
============  ==================================================================================
bfc_pipe      A0 round: 7 registers moved for clock skew, 0 markers, 109 tree nets with their own
              wires back; B0 round: nothing changed
bfc_rebuild   A0 and B0 rounds: nothing changed
bfc_top       A0 round kept (setup +19.5 ps, hold +18.6 ps in the flow's report); B0 round: 6 cells
              to a faster Vt, 1 to a slower, 2 cells added or moved, 20 nets touched, 0 markers
              (setup +18.0 ps, hold +20.1 ps at 888.9 ps in the flow's report)
bfc_top_b1    the metal-only stage stopped (below)
============  ==================================================================================

Sign-off runs made (clone's build/signoff and build/release)::

    bfc_pipe        whole run   FAIL (rtl only: age_q, key_ready, bubble_q), configuration of 9cc7189
    bfc_pipe        whole run   SIGNOFF PASS, configuration of c467355 ([[retimed]] age_q)
    bfc_pipe_b0     whole run   SIGNOFF PASS, configuration of c467355
    bfc_rebuild     whole run   SIGNOFF PASS
    bfc_rebuild     release     SIGNOFF PASS
    bfc_rebuild_b0  whole run   SIGNOFF PASS

==================  ===========  ===========  ===========  ===========
Figure              pipe A0      pipe B0      engine A0    engine B0
==================  ===========  ===========  ===========  ===========
setup slack         +61.7 ps     +24.7 ps     +58.8 ps     +21.8 ps
hold slack          +1.1 ps      +1.1 ps      +8.6 ps      +8.6 ps
placed cells        23,507       23,507       17,698       17,698
utilization         52.54%       52.54%       53.95%       53.95%
IR drop             0.47%        0.49%        0.62%        0.65%
power               68.82 mW     70.54 mW     56.01 mW     57.15 mW
mutants             28/30 19/20  28/30 19/20  28/30 18/20  28/30 18/20
==================  ===========  ===========  ===========  ===========

The pipe's first whole run failed its rtl check. Yosys stored the queue's eight 4-bit wait counts as two
16-bit words (netlist registers u_key_queue.age_q[0][0..15] and age_q[1][0..15]), so the check paired none
of them by name, and the registers they feed (key_ready, bubble_q, the counts themselves) showed next states
that differ. Every other check passed. The configurations now list u_key_queue.age_q under [[retimed]], and
the second run's rtl check passed (7 of 7 items, 33 of 17,645 points on random cycles).

The pipe's surviving mutants are 2 and 24 (the queue's write select) and 107 (argued in tb/README.rst). With
the waits of a queue's words side by side, no run now holds a queue in the states that killed 2 and 24. The
engine's survivors are 6, 12, 90 and 112, as argued in tb/README.rst.

B1
--

ECO-1's hand patch stopped twice on the mended top. First, the dispatch's idle term, which it finds as the
input that the answer load gate's NOR and send_q's NOR share, has a third load in this netlist
(FLW-0112); commit 8359dcf accepts other loads. Then it found no register
g_counters[3].u_counters.g_count[0].segment_q[3][0] (FLW-0110): in this top netlist Yosys stored each
counter's four 12-bit segments as one 48-bit word (segment_q[0][0..47]), where r22's netlist of the same
counter RTL kept segment_q[3][bit]. B1 was not made, and its sign-off runs and checks were not run.

Not run
-------

The top's whole and release runs at A0 and B0, B1, the partitions' release runs other than the engine's at A0,
the project checks (flat timing, scan shift, SLVT, utilization, channels, IR sums, the B0 budget and grid) and
the hand-off views. The pipe's hold of +1.1 ps has not been seen in flat timing, which read a partition's hold
4 to 6 ps worse than alone in earlier runs.

CI on a clean clone of 8bf9937 (the mends and their tests) passed 15 of 15 steps.
