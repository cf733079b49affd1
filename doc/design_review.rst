Design review
=============

The architecture was reviewed against the Requirements before any design work, by reviewers who had no part
in it and were given only the Requirements and the architecture. They worked concrete cases through it step
by step: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. They recomputed its budgets and reported only faults they
could show with a failing case. The first round found DR-1 to DR-10. A second round on the revised
architecture found R2-1 to R2-4. Each fix is part of :doc:`spec` and :doc:`interface`, and each finding is
covered by a test or a run.

Later changes to the architecture get the same review, and their findings are added to this table.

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
       +test=resets
   * - DR-3
     - serious
     - 1,024 ADDs and a REBUILD send 1,024 KEY_WRITE bubbles through each pipe, and each DELETE and spill
       insert costs one more. The Requirements allow one bubble per in-place insert only.
     - Only INSERT_TABLE takes a bubble. Key-table words go through a queue into L5 cycles that read another
       bank or none, and answers and FLIP wait for empty queues. A word that waits too long takes a forced
       bubble, the one listed exception.
     - +test=workload (FIGURE stall_excess at most 0), +test=one_bank, murphi/update_protocol.m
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
     - +test=workload (FIGURE rebuild_cycles at most 12,000)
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
       16 cycles.
     - +test=one_bank, the queue overflow assertion, murphi/update_protocol.m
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
     - The age counts from the moment a word becomes the oldest and restarts after each forced bubble, so
       every word gets its bubble.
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
       duplicate. With a large unpeeled set this can take up to about 500,000 cycles, during which commands
       are answered BUSY. The Requirements bound only a successful rebuild.
     - None. A failing rebuild of 1,024 random rules leaves few rules unpeeled; the two-rule failure case
       answers in 10,868 to 11,948 cycles.
     - +test=peel_fail, +test=duplicate
