Design review
=============

The architecture was reviewed against the Requirements before any design work, by reviewers who had no part
in it and were given only the Requirements and the architecture. They worked concrete cases through it step
by step: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. They recomputed its budgets and reported only faults they
could show with a failing case. The first round found DR-1 to DR-10. A second round on the revised
architecture found R2-1 to R2-4. Each fix is part of :doc:`spec` and :doc:`interface`, and each finding is
covered by a test or a run.

Later changes to the architecture get the same review, and their findings are added to this table. The plan
of release 1.1 (spare cells in every level and revision B1) was reviewed so and gave R3-1 to R3-6. The ECO-1
change itself (specification, RTL patch, benches and hand patch) was reviewed before its layout by a reviewer
with no part in it, who showed each fault with a failing case. That review gave E1-1 to E1-7.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - serious
     - Rules A and B share a table-1 slot. A successful rebuild peels every edge, which leaves that slot at
       degree 0. After the flip, an INSERT of C that uses the slot writes it in place, and lookups of A and B
       miss. A later DELETE of A takes the slot's degree from 0 to 63.
     - The assign pass adds each rule's three edges back in its read-modify-write, so the peel state
       describes the new epoch when the flip lands. DELETE removes edges only for rules in table state.
     - +test=dr1, +test=delete_repeat, the engine's degree assertions, murphi/peel_rmw.m
   * - DR-2
     - serious
     - No SRAM is initialized. After power-up ADD answers IN_USE at random, INSERT places a rule from random
       shadows and it misses after ACK_TABLE, lookups return X in a four-state simulation, scan shift writes
       the macros, and a core reset alone leaves stale tables under a reset epoch and seed.
     - Each core reset empties the rule set and is followed by a 256-cycle walk that writes zero to all
       SRAM words, with key ready low and commands answered BUSY. The wrappers hold ce low in shift. Result
       fields are zero while res_valid is low.
     - signoff gate simulation from random starts, the four-state run after reset (scripts/fourstate.sh), +test=core_reset,
       +test=resets (key ready low at every edge at which a pipe is in reset)
   * - DR-3
     - serious
     - 1,024 ADDs and a REBUILD send 1,024 KEY_WRITE bubbles through each pipe, and each DELETE and spill
       insert costs one more. The Requirements allow one bubble per in-place insert only.
     - Only INSERT_TABLE takes a bubble. Key-table words go through a queue into L5 cycles that read another
       bank or none, and answers and FLIP wait for empty queues. A word that waits too long takes a forced
       bubble, which the Requirements do not allow. Open: under a stream to one bank the throughput target
       is missed (255 forced bubbles per pipe in a 1,024-rule rebuild), listed in signoff/pending.
     - +test=one_bank (FIGURE stall_excess at most 0, missed), +test=workload, murphi/update_protocol.m
   * - DR-4
     - serious
     - ADD r1 K then ADD r2 K, or ADD then INSERT of the same key, gives two rules with the same three slots
       under any seed. Each REBUILD answers PEEL_FAIL, and the spill never drains.
     - ADD and INSERT check the installed rules (shadow lookup and spill) and answer DUPLICATE. On a failed
       rebuild the engine compares the keys of the unpeeled rules and answers DUPLICATE with two indices.
     - +test=duplicate, +test=peel_fail
   * - DR-5
     - serious
     - A ring reset after word 2 of a six-word frame for a downstream node. That node takes the next frame's
       words as payload and runs a command nobody sent, and this node parses a payload word as a header
       after its reset.
     - Frames are contiguous and separated by an idle word, ring_in_valid falling inside a frame aborts it
       at each node, and a node discards words after its reset until it sees an idle word.
     - +test=ring (ring reset at each word position), +test=resets
   * - DR-6
     - moderate
     - READ in one ring cycle and DELETE right behind it. The holding register still waits for the core's
       acknowledge and the ring cannot be stalled, so the DELETE is lost or torn.
     - The ring node answers BUSY itself while a command is in progress.
     - +test=ring (back-to-back frames, the second answered BUSY with no effect)
   * - DR-7
     - moderate
     - One idle word, then a foreign six-word frame. A three-word answer started in the idle slot collides
       with the foreign frame's fixed two-cycle pass-through.
     - A six-word elastic buffer on the pass-through path. Answers start only when it is empty.
     - +test=ring (foreign frames around each answer leave intact and in order)
   * - DR-8
     - moderate
     - The rebuild budget left out the 1,024 KEY_WRITEs of staged rules and the edge restore of DR-1, which
       give 9,542 to 11,642 cycles against the stated 8,500.
     - Both are folded into the assign pass, and the budget is about 8,900 cycles.
     - +test=workload (FIGURE rebuild_cycles at most 12,000), +test=one_bank (1,024 rules under one-bank
       streams in bank runs, at most 12,000)
   * - DR-9
     - moderate
     - B0 raises dynamic power by 4.2% and may add 4% of the instances and SLVT leakage on a grid frozen at
       A0. An A0 sum of 1.93% becomes more than 2% at B0.
     - A0's summed static drop, top and partition, is held to 1.85%.
     - IR-sum check on A0 and on the B0 run
   * - DR-10
     - moderate
     - Outlines and SPILL_N taken from synthesized counts. Macros fill 36.7% of a 145 x 145 um pipe. About
       4,000 hold buffers on 804 SRAM inputs and 8 to 24% growth to routing give 53.2 to 55.7% against 52%
       (rebuild 55.1 to 57.3% against 54%), and the placed pipe carries 4,000 to 5,000 more cells than
       synthesis.
     - Outlines are sized from the first placed run with repair, with B0's 4% allowed for. SPILL_N is set
       against the placed count. The SRAM clock pins arrive early to cover the macros' hold.
     - utilization check on the routed design, placed cell counts in runs/
   * - R2-1
     - serious
     - With one S-box layer and linear XOR trees, a product-structured rule set (a /24 times two protocols
       times two zones) maps to each table as an affine function of a 10-bit vector. Every used slot gets
       degree 2 or more, and REBUILD answers PEEL_FAIL under any seed.
     - A cross-nibble mix and a second S-box layer in bfc_hash, which now has two pipeline stages.
     - +test=product
   * - R2-2
     - serious
     - Lookups that all read one key-table bank hold back all queued words of that bank, while the engine
       sends key-table tokens one per cycle, as in the KEY_WRITE stream of a rebuild, with nothing to slow
       it. The four-word queue overflows and a key-table word is lost, so a staged rule misses after DONE
       or a deleted rule still hits.
     - Credits. The engine holds 8 per pipe and sends a key-table token only with credit, and the pipe
       returns one for each word written. The queue is 8 words deep and a word takes a forced bubble after
       16 cycles, the waits of the queued words running side by side.
     - +test=one_bank (including a 1,024-rule rebuild with one bank per pipe and the staged rules in bank
       runs, at most 12,000 cycles), the queue overflow assertion, murphi/update_protocol.m
   * - R2-3
     - serious
     - A DELETE's answer is lost to a ring reset and the host repeats it. The engine removes the rule's edges
       a second time, so a slot still used by another rule reads degree 0, a later INSERT writes it in place
       and that rule misses, or a degree wraps to 63.
     - DELETE of a rule whose master-list valid bit is 0 answers ACK and changes nothing.
     - +test=delete_repeat
   * - R2-4
     - serious
     - No minimum reset length. A core reset shorter than about two ring_clk cycles can fall between two
       samples of the ring side's synchronizer. The rule set is emptied, but the ring side never learns of
       it, the command in flight gets no RESET, and the cleared core side can take the held command again as
       a new one. The host is not told that its rules are gone.
     - Each reset is held low for at least 8 ring_clk cycles (32 ns) with both clocks running, derived from
       the synchronizers and the crossing clear. The ring side answers RESET for a command in flight.
     - +test=core_reset, +test=resets (each reset at that length, alone and together, from random states and
       in each cycle of a crossing transfer)
   * - P-1
     - serious
     - Found by the update-protocol model. If a forced bubble is requested only when the oldest word's age
       equals KQ_WAIT, a second word of the same bank is already older than KQ_WAIT when it becomes the
       oldest, never gets a bubble, and its credit never returns, so REBUILD never finishes.
     - Each word's age counts from its push, and a bubble is forced while more words are due than forced
       bubbles are on their way to L5, so every word gets its bubble and none gets two.
     - murphi/update_protocol.m (one-bank configuration, and a broken copy with a one-shot bubble that
       fails), +test=one_bank
   * - P-2
     - moderate
     - Synthesis of the top merges the five partition reset registers into one flop, which then drives pipe 3
       across about 600 um. The top's placed func slack at B0 is -24.2 ps on that net (top02b).
     - None yet. The B0 timing ECO may buffer the net; keeping one register per partition needs the
       hierarchy kept around it in synthesis.
     - runs/top_02_placement.rst
   * - P-3
     - minor
     - After a failed peel, the engine compares the keys of every pair of unpeeled rules to find a
       duplicate. With a large unpeeled set this can take up to 551,685 cycles, during which commands
       are answered BUSY. The Requirements bound only a successful rebuild.
     - None. A failing rebuild of 1,024 random rules leaves few rules unpeeled; the two-rule failure case
       answers in 10,868 to 11,948 cycles.
     - +test=peel_fail, +test=duplicate
   * - R3-1
     - serious
     - A patch made by copying the changed registers' fan-in cones touches all 51 registers of a counter:
       about 100 cells a counter, and sweeping the dead gates removes cells, which a metal-only change
       forbids. With two-input gates only, the 15-input all-ones AND takes 15 gates a counter.
     - The patch is written by hand in the spare types (flow/scripts/spares.tcl). Groups hold four-input
       gates, and the groups at each pipe's counters, the dispatch and the ring node carry extra gates so
       that each kind the patch uses is there at least twice (flow/bfc_top/spares.tcl).
     - B1's metal-only stage log (cells by kind and distance, runs/r19 and runs/r21; from r22 each place's
       own takes against the spares that no other place took, 0 kinds short of twice, runs/r22),
       bfc_top_b1 frozen with base_layers, equiv and rtl
   * - R3-2
     - serious
     - Four or five levels of AND ahead of the counters' step, with nets leaving the counter region to reach
       spares, cost about 100 ps, against about 57 ps of slack at 0.8889 ns, and a metal-only change cannot
       resize or buffer to recover.
     - The saturation decision is registered one step ahead, in valid_q itself: a result whose count will be
       all ones after this cycle is not taken. The step path gains no gate. (The plan put the decision in a
       spare flop; synthesis flattens both counts' step logic onto valid_q and hit_q, so gating the tap is
       the one place that adds nothing to the step.)
     - bfc_top_b1 sign-off and flat timing at 0.8889 ns, the worst counter path before and after (runs/r19, runs/r21 and runs/r22, which also gives the step path without valid_q)
   * - R3-3
     - serious
     - With saturation alone, a miss counter reaches all ones after 69.5 h at one result a cycle, and from
       then on a host that takes differences sees no traffic until a core reset, which empties the rule set.
     - CLEAR_COUNTERS (8'h07, answered ACK) restarts all eight counters through the head of their reset
       chain and keeps the rule set.
     - tb/bfc_counters_tb.sv (saturate, read, clear, count again), +test=clear and +test=clear_busy with
       +revision=B1
   * - R3-4
     - moderate
     - A spare flop that is not a scan flop, or one on no chain, fails the floorplan check; a dont_touch flop
       stops the tree builder; a flop put to use outside a chain breaks full scan.
     - Spare flops are scan flops, stitched with the others and again by the restitch step, on their area's
       clock tree (ring_clk in the ring column), not dont_touch, with D tied. The patch changes only D.
     - check-floorplan-bfc_pipe in CI, scan shift through every chain at A0, B0 and B1
   * - R3-5
     - moderate
     - Changing the counters in the frozen RTL breaks the freeze, and B1's rtl check against unchanged RTL
       fails at all ones.
     - B1's RTL is the frozen RTL with eco/b1/rtl.patch applied by make to a copy (flow/b1/b1.mk), and
       design_b1.json names the copy.
     - bfc_top_b1 rtl and equiv; A0 and B0 built from the unchanged RTL
   * - R3-6
     - moderate
     - The system bench cannot reach all ones, and equiv only proves B1's netlist equal to B1's RTL: an RTL
       that tests segment 3 against 12'hffe stops at 0xFFE_FFF_FFF_FFF and every B1 check passes.
     - A unit bench of bfc_counters preloads near all ones and steps hits and misses back to back across it,
       with reads, a clear and a reset, on B1's RTL and on B1's top netlist.
     - scripts/counters_tb.sh rtl and self-test (four planted mutants) in CI, counters-netlist-b1
   * - E1-1
     - serious
     - The stage cannot rewire a spare: odb refuses to disconnect a pin of a dont_touch cell (ODB-0370) or
       of the dont_touch tie net (ODB-0372), so the stage stops at its first gate.
     - eco_spare releases a taken cell, and eco_connect releases a dont_touch net for the change and holds it
       again after.
     - B1's metal-only stage, the partitions' demonstration runs
   * - E1-2
     - serious
     - A spare flop's QN drives its chain, so a flop taken as free by its output is never free, and the
       patch's two flops are not found. A ring-column flop is on ring_clk.
     - A spare is free while its data inputs are open or tied; a spare flop must be on its register's clock.
     - B1's metal-only stage log
   * - E1-3
     - serious
     - With the weak spare types the top holds, the NAND4 driving start_clear_n had six loads over about
       90 um (724 ps slew): the load gate's enable read -276 ps at 0.8889 ns, send_q -170 ps.
     - The ACK comes a cycle after the decode, from the counters_clear flop, through the dispatch's idle
       term; start_clear_n is buffered, and the pulse and the engine reset cross the strip through repeaters.
     - bfc_top_b1 timing and flat timing at 0.8889 ns
   * - E1-4
     - moderate
     - Dropping full_q[2] or full_q[1] from the saturation test, or testing only bits 10:0 of segment 3,
       passed the unit bench, which neared all ones only with segments 1 to 3 full.
     - The unit bench also carries from four counts that are all ones except in one segment.
     - scripts/counters_tb.sh self-test plants all three and the segment-3 mutant
   * - E1-5
     - moderate
     - A CLEAR refused as BUSY was never checked to have done nothing: without !engine_pending_q in
       start_clear every counter was cleared and the bench passed.
     - A run that keeps the engine busy past a ring reset, sends a CLEAR and reads every counter.
     - +test=clear_busy +revision=B1
   * - E1-6
     - moderate
     - The first ECO-1 commit held a design file and CI step whose bench runs did not exist yet, and no make
       rule ran the metal-only stage.
     - The bench, the stage and its make rules were committed together; CI runs B1's bench.
     - CI signoff-top-b1 (bench)
   * - E1-7
     - minor
     - The specification's cell table named an INVx3 that the groups do not hold.
     - The table names the kinds the patch takes.
     - doc/spec.rst, B1's stage log
