Protocol models
===============

Two parts of the classifier decide correctness by ordering rather than by datapath: the update
protocol from the rebuild engine to the pipes, and the read-modify-write of the engine's peel state.
We model-checked both in Murphi with rumur before their RTL was written, at the smallest sizes at
which requests collide. Each model advances one clock edge per rule firing, so every register,
queue and counter in it has the timing of the design. ``make model`` runs them outside CI through
``murphi/run.sh``, which compiles the generated C with ``cc -std=c11 -O2 -mcx16``, runs each
configuration on two threads with a limit of 300 s, and fails on any error or time-out.
MODEL_THREADS and MODEL_TIME_LIMIT override these two settings. The same script builds the broken
copies listed under Results by editing a copy of a model with sed. Each copy must stop on its own
error, and the run fails if a copy passes, stops on another error, or its edit matches nothing.

Update protocol
---------------

The model (``murphi/update_protocol.m``) holds the engine with its master list, shadows, seeds and
credit counters, the epoch controller of the top, a four-tap update spine, and two pipes on the
first and last taps. Each pipe holds both epochs' tables, the key table, the spill entries, the
key-table write queue with its ages, the holes in L0 to L4 and key_ready. The host sends SEED, ADD,
INSERT, DELETE and REBUILD, one at a time, at any cycle after the previous response. The engine
turns them into the eight update tokens with the credit rule, and REBUILD peels and assigns the
rules under the inactive seed exactly as the engine does, including the failure path.

Lookups are handled in two ways. One followed lookup at a time can be sent into the last pipe at
any cycle with either key, and its epoch, spill compare, table read, key-table read and result are
modelled stage by stage. Every other lookup in the last pipe is reduced to its L5 key-table read,
which in any cycle can read the bank of the oldest queue word, so the checker also tries a
stream that reads one bank without a break. We follow lookups only in the last pipe because every
token, acknowledge and flip reaches it last, and lookups in pipe 0 never block its queue.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Pipes
     - 4
     - 2, on spine taps 0 and 3 of 4
   * - Rules
     - 1,024
     - 2
   * - Slots per table
     - 512 (256 words)
     - 2 (one word)
   * - Key-table banks
     - 4
     - 2
   * - Spill entries (SPILL_N)
     - 16
     - 1
   * - Queue depth (KQ_DEPTH)
     - 8
     - 2, and 1 in the credit run
   * - KQ_WAIT, acknowledge wait, FLIP to RETIRE, RETIRE to toggle
     - 16 each
     - 16 each
   * - Pipe stages
     - L0 to L7
     - L0 to L7
   * - Seeds
     - 120 bits per epoch
     - 2 hash functions

The two hash functions are chosen so that the hard cases appear within a few commands. Seed 0
puts both keys on the same three slots, so the second INSERT goes to spill and a REBUILD under
seed 0 fails with PEEL_FAIL. Seed 1 shares only the table-0 slot. The reset state has seed 0 in
epoch 0 and seed 1 in epoch 1.

The model runs in four configurations. The base run places the two rules in different banks
(rule indices 1 and 2), so a blocked word can be overtaken by a word of the other bank. The
one-bank run uses rule indices 2 and 3, so both words of a rebuild wait behind the same stream.
The credit run cuts the queue to one word, because with two rules and two words no command ever
runs out of credits. The fourth run is the base run with no acknowledge wait.

Timing
~~~~~~

We had to fix the edge at which each event happens. The RTL must keep these relations or check the
model again. Edge n is the edge that accepts a lookup, and edge c is the edge that captures a token
in the pipe's update flops.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - n
     - The lookup enters L0 and takes the epoch register as it was before this edge.
   * - n + 1
     - Hash stage 1 takes the seed of the lookup's epoch.
   * - n + 2
     - The spill compare is registered, with the entries as they were before this edge.
   * - n + 3
     - Table read of the lookup's epoch (L3 access edge).
   * - n + 5
     - Key-table read (L5 access edge). The queue writes its word at the same edge.
   * - n + 8
     - res_valid.
   * - c + 1
     - The token acts: spill write or clear, FILL, SEED, epoch toggle, RETIRE, queue push.
       INSERT_TABLE also drops key_ready for the cycle after this edge.
   * - c + 2
     - The INSERT_TABLE hole enters L0.
   * - c + 5
     - The hole writes the active table at its L3 access edge.

The engine's output register counts as the spine head, so a token sent at edge e is captured by
pipe 0 at e + 2 and by pipe 3 at e + 5. A queue word written at edge w returns its credit to the
engine's counter at w + 3, through the pipe's upd_credit flop, the top's register and the engine's
input flop.

A queue word pushed at edge p is due from edge p + 16 (KQ_WAIT). A forced bubble requested at an
edge holds key_ready low for the next cycle, and its hole reaches L5 six edges after the request,
where the oldest queue word is written. The model requests a forced bubble at an edge while more
words are due than forced holes are in L0 to L4. A word written at that edge counts as a due word
gone, whether it was due or not, as in the RTL. INSERT_TABLE holes are not counted.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - An installed rule is never missed
     - A followed lookup of a key whose rule had its INSERT or REBUILD answered before the lookup was
       accepted, and whose DELETE has not started, hits with that rule (assertion at L5).
   * - A deleted rule never hits again
     - A hit is allowed only while its rule is being installed, is installed, or is being deleted
       with the same key. This is checked at res_valid, so no result after the DELETE answer hits.
   * - Each lookup reads one epoch
     - FILL and SEED never write the tables or seed of a lookup that has not yet read them, and
       RETIRE never clears an entry that a lookup of the old epoch still compares.
   * - The pipes flip only after every rebuild write has landed
     - The queue is empty when FLIP acts in each pipe.
   * - No queue overflow
     - A push never finds KQ_DEPTH words, and the credits of each pipe, counted in the engine, the
       return path, the spine and the queue, always add up to KQ_DEPTH.
   * - One forced bubble per word
     - A forced bubble is requested only while more words are queued than forced holes are in L0
       to L4 (assertion at the request).
   * - No deadlock
     - No queue word reaches an age above KQ_WAIT + 5 edges. Every other wait of the engine and
       the top is a fixed count, so every command ends. rumur's own deadlock check also passes.

Left out
~~~~~~~~

- The 6-bit check. It only filters key-table reads, and the exact compare decides the hit.
- The reset walk and both resets. The model starts from the state after the walk.
- The ring, the command crossing, the counters and READ.
- The duplicate checks, IN_USE and FULL. The host never sends a key or an index that a valid rule
  holds, and FULL needs a third rule.
- Lookup results of pipe 0, and queue blocking in pipe 0.
- A hole held for an INSERT_TABLE and a forced bubble in the same cycle. The RTL counts it as
  forced. The model does not track this and asserts instead that no forced bubble is wanted in
  the cycle of an INSERT_TABLE hold, which holds because every command waits for its credits
  before the next.
- A queue of more than two words and more than two rules. The bounds for KQ_DEPTH 8 below are
  derived, not checked.

Peel-state update
-----------------

Each peel SRAM word holds two slots, and there is one single-port SRAM per table. An update reads
the word and writes it back with one slot changed. The specification asks for SRAM data to the new
word inside one cycle and for forwarding from the write in flight to a read of the same word. A
write straight from rd_out in the edge after the read would need no forwarding, so the forwarding
only has a purpose if the new word is registered first. We fixed the pipeline below, which keeps
the rate of one access every two cycles per SRAM that the rebuild budget assumes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event in each of the three SRAMs
   * - t
     - Read of the access's word.
   * - t to t + 1
     - rd_out is valid. The write register replaces it when it holds an unwritten word with the same
       address. The new word is computed, with the degree report.
   * - t + 1
     - The new word is loaded into the write register.
   * - t + 2 or t + 3
     - The write register writes at the first edge without a read.
   * - t + 2 or later
     - Next access. Accesses are at least two edges apart.

The three SRAMs are accessed in lockstep, and the assign pass takes the shadows of the rule's other
two slots from the other SRAMs' forwarded data in the same cycle.

The model (``murphi/peel_rmw.m``) has three tables of two words with two slots, a degree of 2 bits
(6 in the design), an edge XOR of 2 bits (10) and a shadow of 1 bit (16). Two rules have fixed
slots: they share the table-0 slot, use the two slots of one table-1 word, and use different
table-2 words, so every way two accesses can meet is covered by one pair. The engine may issue
an edge add, an edge removal, an assign with any owner table, a clear of a word or a read-only scan
at any allowed edge, and stops after a degree report.

A reference keeps the exact degree, edge XOR and shadow of every slot, updated in program order.
The model checks that every access reads data equal to the reference, that a word at rest and the
word in the write register equal the reference, that the write register is never loaded while it
holds an unwritten word, and that the report is raised exactly when a degree leaves its range in
either direction. The peel stack, the master key list and the hash are left out.

Results
-------

The figures below come from one run of ``make model`` on the current tree with MODEL_THREADS=2,
which took 11 min 41 s in all.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - update_protocol
     - 7,377,768
     - 14,199,736
     - 112 s
     - no error
   * - update_protocol_one_bank
     - 7,555,776
     - 14,547,152
     - 114 s
     - no error
   * - update_protocol_credit
     - 7,409,696
     - 14,232,888
     - 110 s
     - no error
   * - update_protocol_no_ack_wait
     - 6,792,552
     - 13,522,360
     - 109 s
     - no error
   * - peel_rmw
     - 20,862
     - 39,426
     - below 1 s
     - no error

Every broken copy below stopped on its named error in the same run. The state counts at the first
error vary between runs on two threads, so they only show that each error is found early. Each copy
runs from the configuration in the second column, and the update-protocol copies take at most 16 s.

.. list-table::
   :header-rows: 1

   * - Copy and change
     - Run
     - Counterexample
   * - broken_no_credit_check: key-table tokens sent without a credit check
     - credit
     - The second KEY_WRITE of a rebuild takes the engine's credit counter below zero (4,386 states)
   * - broken_early_flip: flip_req raised before the credits are back
     - base
     - FLIP acts in pipe 3 while a KEY_WRITE waits behind a one-bank stream (15,583 states)
   * - broken_early_insert_answer: INSERT answered without waiting for the credits, and no
       acknowledge wait
     - base
     - A lookup accepted after ACK_TABLE reads the table before the hole has written it, and misses
       (22,312 states)
   * - broken_early_delete_answer: DELETE answered without waiting for the credits
     - base
     - The cleared key-table word still waits behind a one-bank stream when the acknowledge wait
       ends, and a later lookup hits the deleted rule (236,521 states)
   * - broken_retire_after_one_edge: RETIRE one edge after FLIP
     - base
     - The RETIRE assertion fires (18,804 states)
   * - broken_retire_after_one_edge_unchecked: the same, without the RETIRE assertion
     - base
     - A lookup of the old epoch finds its spill entry retired and misses an installed spill rule
       (1,007,632 states)
   * - broken_due_at_equal_age: a word is due only when its age equals KQ_WAIT
     - one bank
     - The second word of a rebuild is due in the edge after the first, finds the first word's hole
       in flight, never gets a bubble and waits past the limit (28,003 states)
   * - broken_one_bubble_in_flight: no forced bubble while another is in flight
     - one bank
     - The second word of a rebuild waits for the first word's hole to land and passes the limit
       (25,846 states)
   * - broken_bubbles_not_counted: forced holes in flight not counted
     - base
     - The single word of a DELETE behind a one-bank stream is given a second forced bubble
       (80,708 states)
   * - broken_wait_limit: wait limit KQ_WAIT + 4
     - one bank
     - The word of a DELETE reaches an age of KQ_WAIT + 5 (23,424 states)
   * - broken_no_forwarding
     - peel
     - Two edge adds on one slot two edges apart, the second reads the old degree (68 states)
   * - broken_forwarding_without_address
     - peel
     - Edge adds of the two rules, the table-2 read of the other word takes the forwarded word
       (270 states)
   * - broken_accesses_one_edge_apart
     - peel
     - The write register is loaded again before its word was written (152 states)
   * - broken_no_degree_report
     - peel
     - An edge removal on a slot of degree 0 wraps silently (17 states)
   * - broken_shadows_from_read_data: assign takes the other tables' shadows from rd_out
     - peel
     - Two assigns of one rule with different owners, the second uses a shadow that is still in the
       write register (119 states)

Findings
--------

No counterexample was found with the rules as specified. The models led to these decisions and
figures:

- Every queue word needs its own forced bubble, counted against the forced holes in flight, so
  the waits of queued words run side by side. A word must count as due from the age of KQ_WAIT
  until it is written. If it counts only at that age, the first word of a one-bank pair drops out
  while its hole is in flight, and that hole then seems to cover the second word. A rule that
  allows one forced hole in flight at a time holds the second word until the first has landed,
  and a rule that ignores the holes in flight gives one word two bubbles.
- A queue word is written at most KQ_WAIT + 6 edges after its push. The model reaches an age of
  KQ_WAIT + 5 (21) at KQ_DEPTH 2 and never exceeds it.
- At KQ_DEPTH 8 the bound is KQ_WAIT + 6 + KQ_DEPTH - 1 = 29 edges, derived but not checked.
  Because any word written in an edge counts as a due word gone, a write from another bank in the
  edge at which a word falls due holds its request back by one edge, and so does each such write
  that follows without a gap. At most KQ_DEPTH - 1 can follow one another, because the due word
  holds one credit and a credit takes at least eight edges to come back to a queue (pipe 0). The
  model cannot show this, since with two rules the other word of a pair is written long before the
  first falls due. Counting only a due word as gone would keep the bound at KQ_WAIT + 6.
- The model passes with no acknowledge wait at all, because the three-edge credit return already
  outlasts the last lookup that read the old word. The wait of PIPE_LATENCY + 8 is margin and we
  keep it. An answer must still wait for the credits. A DELETE answered after the acknowledge wait
  alone is seen hitting, because its word can wait KQ_WAIT + 6 edges behind a one-bank stream.
- RETIRE must act in a pipe at least two edges after FLIP, and FILL at least four. SEED must act
  at least one edge after FLIP in the RTL, where hash stage 1 takes the seed. The model reads the
  seed at the table read instead and asserts four edges. The waits of 16 and 32 cycles
  cover these with margin. Only the one-edge RETIRE was run as a failing case.
- With two rules and a two-word queue no command runs out of credits, so the credit rule is only
  exercised by the one-word run.
- The peel-state write register needs forwarding to every read of its word, the address compare
  must include the word, accesses must be at least two edges apart, and the assign pass must take
  the other tables' shadows after forwarding.

Testbench cases
---------------

Each counterexample gives one directed case. Pipe 3 is the pipe to watch because updates reach it
last.

#. One-bank rebuild stream. Stage two rules whose indices share a key-table bank, and then more
   than KQ_DEPTH such rules, and REBUILD while every lookup of pipe 3 reads that bank in L5 without
   a break. Every KEY_WRITE word must land within KQ_WAIT + 6 cycles of its push with one forced
   bubble at most, and DONE must follow.
#. Flip after the queues. Stage a rule, REBUILD under a stream that blocks its bank, and look up
   its key in pipe 3 in every cycle from FLIP on. No FLIP may pass a pipe with a queued word, and
   every lookup accepted after DONE hits.
#. Acknowledge after the table write. INSERT a rule in place and look up its key in pipe 3 in the
   first cycle after the response and every cycle after. Every such lookup hits. The same for
   DELETE with a spill rule, and with a table rule while pipe 3 streams its bank, where no result
   after the response may hit.
#. Spill rule across a flip. Make an INSERT go to spill (all three slots in use), REBUILD, and look
   up the spill key in pipe 3 in every cycle around FLIP and RETIRE. Every lookup hits.
#. Credit stall. REBUILD with more staged rules than KQ_DEPTH while their bank is blocked. The
   engine must hold tokens back, and the queue overflow assertion must stay silent.
#. Peel-state hazards. Run edge adds back to back on one slot, on two slots of one word, and on
   two words of one SRAM, two assigns of one rule with different owner tables, a clear after an
   add, and 64 adds and one extra removal on one slot. Degree and edge XOR must match a count in
   the testbench, and the overflow and underflow must be reported.
