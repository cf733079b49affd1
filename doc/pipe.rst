Lookup pipe microarchitecture
=============================

The lookup pipe (``bfc_pipe``) classifies one key per cycle for one packet pipeline and is placed four
times. A key is hashed three ways with the seed of the pipe's active epoch, the three table words of that
epoch are read and XORed into a rule index and a check, and the key-table word of that rule is read and
compared with the key. At the same time every lookup searches the spill table in flops. The pipe has eight
register stages, ten SRAMs and a small update unit that applies the tokens of the update spine.

The partition is split into four modules, one per file.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``bfc_pipe``
     - Port flops, stage registers L1 to L7, table and key-table SRAMs, zero walk, key_ready
   * - ``bfc_pipe_update``
     - Token capture and decode, epoch, seeds, INSERT_TABLE write register
   * - ``bfc_pipe_spill``
     - ``SPILL_N`` spill entries, L1 compare, L2 rule select
   * - ``bfc_pipe_key_queue``
     - Key-table write queue, write select, forced bubble

Stages
------

Each stage ends in a register rank, and a lookup moves one stage per cycle without stalls. The SRAM
stages are named after the edge that samples the macro pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the cycle before the edge
     - Registers at the edge
   * - L0
     - Ports
     - ``l0_valid_q``, ``l0_key_q``, ``l0_tag_q``
   * - L1
     - Hash stage 1 (``u_hash``), spill compare of ``SPILL_N`` entries against the L0 key
     - ``u_hash.stage1_q``, ``u_spill.match_q``, epoch, key and tag copies
   * - L2
     - Hash XOR trees, spill rule select
     - Slots ``h0``, ``h1``, ``h2``, check, spill hit and rule
   * - L3
     - Table SRAM pins from the L2 registers (``u_tbl_t{0,1,2}_e{0,1}``)
     - Slot halves, check, epoch, copies
   * - L4
     - Epoch and half select, XOR of three slots, check compare
     - ``l4_rule_q``, ``l4_read_q``
   * - L5
     - Key-table SRAM pins from ``l4_rule_q`` and the queue (``u_key_b{0..3}``)
     - ``l5_bank_q`` (bank that was read, one-hot), rule
   * - L6
     - Four-bank AND-OR mux of ``rd_out``
     - ``l6_word_valid_q``, ``l6_word_key_q``
   * - L7
     - 120-bit compare, merge with the spill result
     - ``res_*``

The lookup's epoch is the value of the epoch register during its L0 cycle. The hash uses the active
seed register of that cycle, and the spill compare uses the same epoch value, which the lookup then carries
to L3 and L4 to pick its own tables.

Only the three tables of the lookup's epoch are enabled at L3. The key table is read at L5 only when the
lookup is valid and its check matched, so a check miss leaves all four banks free for queue writes. The
L6 mux selects with ``l5_bank_q``, which is zero when nothing was read, so the word of an idle or written
macro never reaches the compare. A table hit needs the check to match, the word's valid bit to be set and
all 120 key bits to be equal. A spill hit overrides the table rule when L5 is loaded, so L5 and L6 carry
one rule register instead of two.

Key and result timing
---------------------

A key is taken at an edge where ``key_valid``, ``key_ready`` and ``rst_n`` are all sampled high. Call that
edge *k*. The result flops load at edge *k*\ +7, so ``res_valid`` is sampled high at edge *k*\ +8, which is
the latency of eight (``PIPE_LATENCY``) for table and spill hits alike.

.. list-table::
   :header-rows: 1

   * - Result
     - ``res_hit``
     - ``res_spill``
     - ``res_rule``
   * - Spill hit
     - 1
     - 1
     - Rule of the spill entry
   * - Table hit
     - 1
     - 0
     - Rule from the three tables
   * - Miss
     - 0
     - 0
     - 0

Every ``res_*`` field is zero while ``res_valid`` is low, and ``res_tag`` returns the key's tag whenever
``res_valid`` is high.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Notes
   * - Epoch
     - 1
     - 0
     - Toggled by FLIP
   * - Active seed, inactive seed
     - 2 x 120
     - ``SEED_RESET0``, ``SEED_RESET1``
     - FLIP swaps them, SEED loads the inactive one, one clock gate each
   * - Spill entry
     - ``SPILL_N`` x (1 + 1 + 10 + 120)
     - Valid bits 0
     - Valid, epoch, rule, key, one clock gate per entry
   * - Key-table queue entry
     - ``KQ_DEPTH`` x (10 + 1 + 120)
     - Valid bits 0
     - Rule, word valid, key, one clock gate per entry
   * - Queue write select
     - 7 + 1
     - 0
     - One-hot place of the other candidate and its found bit
   * - Head wait count
     - 4
     - 0
     - Cycles that the oldest word has waited
   * - INSERT_TABLE write
     - 2 + 8 + 32 + 1
     - None
     - Table, word address, word, epoch, one clock gate
   * - Zero walk
     - 1 + 8
     - Walking, address 0
     -

Valid and control bits have a synchronous reset. The key and tag copies, hash registers, token fields and
entry contents have none.

Update tokens
-------------

A token is sampled at edge *t* into the token flops and acts at edge *t*\ +1. A lookup taken at edge
*t*\ +1 or later sees the new epoch, seed or spill state, and one taken at edge *t* or earlier does not.

.. list-table::
   :header-rows: 1

   * - Token
     - Effect
     - Key-table word pushed
   * - INSERT_TABLE
     - Table ``upd_table`` of the active epoch, word ``upd_addr``, written in the bubble at edge *t*\ +5
     - {1, ``upd_key``}
   * - INSERT_SPILL
     - Entry ``upd_index`` = {1, epoch, ``upd_rule``, ``upd_key``}
     - {1, ``upd_key``}
   * - KEY_WRITE
     - None
     - {``upd_flag``, ``upd_key``}
   * - DELETE_SPILL
     - Entry ``upd_index`` invalid
     - {0, ``upd_key``}, which is all zero because the token's key field is zero
   * - FILL
     - Word ``upd_addr`` of the three inactive tables from ``upd_key[31:0]``, ``[63:32]``, ``[95:64]``
     - None
   * - SEED
     - Inactive seed = ``upd_key``
     - None
   * - FLIP
     - Epoch toggles, seeds swap
     - None
   * - RETIRE
     - Spill entries whose epoch differs from the pipe's epoch become invalid
     - None

Pushed words go to bank ``upd_rule[9:8]`` at address ``upd_rule[7:0]``.

INSERT_TABLE bubble
-------------------

The active tables are read by every lookup, so an in-place insert needs an empty slot. For a token sampled
at edge *t*, ``key_ready`` is low in the cycle before edge *t*\ +2, and no key is taken at that edge. The
empty slot reaches L2 at edge *t*\ +4, and the table SRAM pins carry the write from the INSERT_TABLE write
register for edge *t*\ +5. Lookups taken at edge *t*\ +1 or earlier read the old word, and those taken at
*t*\ +3 or later read the new one.

The write register is loaded at *t*\ +1 and used until *t*\ +5. A second INSERT_TABLE at *t*\ +4 loads it
at *t*\ +5, so four cycles is the closest spacing that works.

Key-table write queue
---------------------

Key-table words are written in L5 cycles in which the lookup reads another bank or none, so they cost no
bubble in normal traffic. The queue holds ``KQ_DEPTH`` (8) words in push order, entry 0 being the oldest,
and a written entry closes its gap. Each cycle the oldest word whose bank is not read at L5 is written,
which also keeps two words of one bank in order.

Only two entries can be that word: the head, or else the oldest entry of a bank other than the head's. We
keep the place of the second one in a one-hot register that is worked out a cycle ahead, once for each
outcome (nothing written, head written, other written), so the L5 cycle only compares the read bank with
the head's bank and picks one of two flopped words.

Every word written pulses ``upd_credit`` in the cycle after the write edge. The engine holds
``KQ_DEPTH`` credits per pipe, so the queue cannot overflow.

Forced bubble
^^^^^^^^^^^^^

A stream that reads one bank without a break can hold a word of that bank for ever. Each word counts the
cycles since it entered the queue, and its count moves with it when a gap closes, so the waits of all
queued words run side by side. A word that has waited ``KQ_WAIT`` (16) cycles unwritten is due. Because
the queue keeps push order, the due words are always a run from entry 0. A bubble is forced while more
words are due than forced bubbles are on their way to L5, and the word written in the same cycle counts as
gone. Each word therefore causes one forced bubble at most.

For a word pushed into an empty queue by a token sampled at *t*, with no gap in the lookups, the word
enters at edge *h* = *t*\ +1, ``key_ready`` is sampled low at edge *h*\ +17, the empty slot reaches L5
without a read and the word is written at edge *h*\ +22, with ``upd_credit`` sampled high at *h*\ +23. A
second word of the same bank pushed one cycle later gets its bubble one cycle later and is written at
*h*\ +23, not 22 cycles after the first. The ``bubble_at_l5`` assertion checks that each forced bubble
reaches L5 without a read six cycles after its request.

A forced bubble that falls in the same cycle as an INSERT_TABLE bubble merges with it, since that empty
slot also passes L5 without a read.

Zero walk and reset
-------------------

After reset the pipe writes zero to words 0 to 255 of all ten SRAMs in parallel. With ``rst_n`` first
sampled high at edge *u*, the walk writes at edges *u*\ +1 to *u*\ +256 and ``key_ready`` is first sampled
high at edge *u*\ +257. All-zero tables decode to rule 0 with check 0, and key-table word 0 is invalid,
so every lookup misses until rules are installed. Seeds take their reset values, the epoch is 0 and the
queue and spill table are empty.

The port flops (``key_ready``, L0 valid, ``res_*``, ``upd_credit``) are reset straight from ``rst_n``, so
that from the first edge with ``rst_n`` low the pipe takes no key and drives ``res_valid`` and
``upd_credit`` low. The ``key_ready`` flop only falls at that edge, so the top holds its key ready port
low with the reset register that drives the pipe's ``rst_n`` (Top, Resets), and no key is offered as taken
at an edge at which the pipe is in reset. Every other flop resets from a registered copy of ``rst_n``, one cycle later,
which keeps the wide reset tree inside the partition. A lookup in flight when reset starts returns no
result. ``scan_en`` only reaches the clock gates and the SRAM wrappers, so it is not registered, and
``scan_in`` is left unread with ``scan_out`` tied low until the flow stitches the two chains.

Assertions
----------

The RTL holds immediate assertions that are checked only while the registered reset is released.

.. list-table::
   :header-rows: 1

   * - Label
     - Module
     - Fails when
   * - ``token_in_walk``
     - ``bfc_pipe_update``
     - A token arrives during the zero walk
   * - ``insert_table_spacing``
     - ``bfc_pipe_update``
     - Two INSERT_TABLE tokens are sampled fewer than 4 cycles apart
   * - ``fill_after_flip``
     - ``bfc_pipe_update``
     - FILL is sampled fewer than 32 cycles after FLIP
   * - ``queue_overflow``
     - ``bfc_pipe_key_queue``
     - A word is pushed into a full queue that writes nothing in that cycle
   * - ``bubble_at_l5``
     - ``bfc_pipe_key_queue``
     - The L5 cycle of a forced bubble reads the key table
   * - (unlabelled)
     - ``bfc_pipe``
     - A table SRAM is read and written in one cycle

Timing estimate
---------------

We mapped the RTL to the RVT SS library with Yosys and ABC, buffered the high-fanout nets with OpenROAD
``repair_design`` on the unplaced netlist and timed it with 25 ps setup uncertainty, 5% late derate on
cells and 10% on the SRAMs. No wire load was included, so these arrivals are estimates that placement will
add to. The table gives the latest arrival at each stage's registers or SRAM pins for ``SPILL_N`` = 16,
against a required time of about 880 ps at flops and 851 ps at the SRAM pins.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Arrival (ps)
     - Slack (ps)
   * - L1 hash stage 1 (deepest, 11 cells)
     - 651
     - 224
   * - L1 spill compare
     - 476
     - 386
   * - L2 hash XOR trees
     - 511
     - 365
   * - L3 table SRAM pins
     - 540
     - 311
   * - L4 rule and check
     - 516
     - 353
   * - L5 key-table SRAM pins
     - 533
     - 318
   * - L6 bank mux
     - 283
     - 593
   * - L7 result flops
     - 488
     - 394
   * - Queue write select
     - 563
     - 328
   * - Queue clock gate enables
     - 506
     - 334

Size
----

Counts after Yosys and ABC mapping, before buffering and placement, with the ten SRAMs left out.

.. list-table::
   :header-rows: 1

   * - ``SPILL_N``
     - Cells
     - Flops
     - Clock gates
     - Cells after fanout repair
   * - 8
     - 13,040
     - 3,959
     - 19
     - 14,571
   * - 16
     - 15,701
     - 5,023
     - 27
     - 17,558
   * - 20
     - 17,101
     - 5,555
     - 31
     - 18,975

Each spill entry costs about 340 cells (133 flops). Hold buffers on the SRAM inputs and timing repair
after placement will add to these counts, and ``SPILL_N`` is to be set against the placed count.
