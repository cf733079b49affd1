Rebuild engine
==============

The rebuild engine (``bfc_rebuild``, instance ``u_rebuild``) owns the rule set. It keeps every rule in the
master key list, keeps the peeling state of the active epoch, answers the host commands that the top passes
to it, and sends the pipes their updates as a stream of tokens. A full rebuild re-solves the three tables of
the inactive epoch from every valid rule, fills them into the pipes and asks the top to flip the epoch.

The engine is one partition with eight SRAMs behind the shared wrappers. Every input is captured by a flop
and every output comes from a flop. The only exception is ``scan_en``, which is a static test-mode input and
goes straight to the SRAM wrappers and clock gates.

Memories
--------

All eight SRAMs are written to zero by a 256-cycle walk after every core reset.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Address
   * - ``u_mkl_b0`` .. ``u_mkl_b3``
     - 256x128
     - master key list, one word per rule
     - rule r in bank r[9:8], word r[7:0]
   * - ``u_peel_t0`` .. ``u_peel_t2``
     - 256x64
     - peel state of table t, two slots a word
     - slot s in word s[8:1], half s[0]
   * - ``u_stack``
     - 256x64
     - peel stack, four entries a word
     - entry i in word i[9:2], lane i[1:0]

.. list-table:: Master key list word
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - 127:8
     - key
     -
   * - 7
     - valid
     -
   * - 6:5
     - state
     - 0 staged, 1 table, 2 spill
   * - 4:0
     - spill entry
     - meaningful in state spill only

.. list-table:: Peel-state slot (half 0 in bits 31:0, half 1 in bits 63:32)
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - 31:26
     - degree
     - number of edges on the slot, saturates at 63
   * - 25:16
     - edges
     - XOR of the rule indices on the slot
   * - 15:0
     - shadow
     - copy of the pipes' table slot ``{check, rule}``

A stack entry is ``{rule[9:0], table[1:0]}``, and lane k of a word is bits 12k+11 to 12k. Bits 63:48 of a
stack word are not used.

The rest of the state is in flops: both seeds (reset to the two reset seeds of the package), the spill use
map with the rule held in each entry, the per-pipe credit counters, the candidate queues of the peel phase and
the command register.

The shadows always equal the pipes' tables of the epoch that the peel state describes. Between commands that
epoch is the active one, and degree and edges then count exactly the rules in state table.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - ``rst_n`` is registered once more inside
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 2
     - chains are stitched in the flow, ``scan_out`` is tied 0 in RTL
   * - ``cmd_valid``, ``cmd_op``, ``cmd_rule``, ``cmd_key``
     - in
     - 1, 3, 10, 120
     - one-cycle command, ``cmd_key`` also carries the seed of SEED
   * - ``rsp_valid``, ``rsp_status``, ``rsp_data``
     - out
     - 1, 8, 32
     - exactly one response per ``cmd_valid``
   * - ``upd_*``
     - out
     - as the pipe
     - token stream, at most one token a cycle, unused fields zero
   * - ``upd_credit``
     - in
     - 4
     - one pulse per key-table queue word written, one bit per pipe
   * - ``epoch``
     - in
     - 1
     - active epoch from the epoch controller
   * - ``flip_req`` / ``flip_done``
     - out / in
     - 1
     - level request, pulse answer
   * - ``stat_spill_used``, ``stat_busy``
     - out
     - 5, 1
     - spill entries in use, command or reset walk in progress

Rule pipeline
-------------

Every operation that needs a rule's key or hash goes through one pipeline with a single ``bfc_hash``
instance. The engine issues at most one entry a cycle, and at most one every other cycle when the entry
reads the peel state.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I
     - the sequencer issues ``{kind, rule, table}``
   * - A
     - master key list read of bank rule[9:8] (not for INSERT, which hashes the command key)
   * - K
     - bank select, key and seed registered, kind decides the peel operation
   * - H1, H2
     - the two hash stages, tokens with master-list data leave at H1, the master word is written back at H2
   * - R
     - read of the three peel-state words at h0, h1, h2 (word = h[8:1])
   * - M
     - one-cycle update of the three words, new words go to the pending registers

The seed is picked at K and registered with the key, so the first hash stage starts from flops. Rebuild
entries (add, peel, suspect search, assign) hash with the inactive seed. Lookups, inserts, deletes and the
restore after a failure hash with the active seed.

Entries that only compare keys (the duplicate checks) stop at K. There a 120-bit compare of the master word
against the command register is registered, and the sequencer reads the result one cycle later.

KEY_WRITE and DELETE_SPILL carry master-list data. They are sent at H1 from registered fields (the key
register and the state and spill fields), so no SRAM output drives the token register directly. An assign
entry that moves a staged or spill rule to state table writes its master word back at H2, in the cycle
between two master-list reads.

Peel-state update
-----------------

The update of a peel-state word is a read followed by a write of the same word, and it takes one cycle:
the read data of cycle M becomes the new word in cycle M and is captured in the table's pending register
at the end of M. The pending word is written to the SRAM in the same edge that captures the next update, or
in the first cycle in which the port is idle. There is no multicycle path on the update, which the
Requirements, Targets fix at one cycle.

.. list-table:: Port schedule of one peel SRAM for two updates u1 and u2 (u0 is still pending)
   :header-rows: 1

   * - Edge
     - Port
     - Pending register after the edge
   * - e
     - read u1
     - u0
   * - e+1
     - write u0
     - u1
   * - e+2
     - read u2 (a scan or fill read can take this slot)
     - u1
   * - e+3
     - write u1
     - u2

At most one write is in flight. A read always gets the newest data: if the pending register holds the word
being read, its content replaces the SRAM data. The compare of the pending address with the read address is
made in the read cycle against the write that will be pending in M, and is registered, so the SRAM data
passes a single 2:1 multiplexer before the update logic. Because every update takes its input from the
pending word when the addresses match, a back-to-back sequence of updates to one word or one slot always sees
the previous update, however long it is. The 64 identical keys of the overflow case below are such a
sequence, and their degree count is exact.

A modifying read is always followed by a write slot, so the sequencer keeps peel reads two cycles apart and
the walker (clear, scan, fill) only reads in cycles left free. The schedule never depends on read data: an
update that turns out to change nothing still writes its word back unchanged.

.. list-table:: Update operations
   :header-rows: 1

   * - Operation
     - Effect on the slot of each table
   * - clear
     - degree and edges of both halves to 0, shadows kept
   * - add
     - degree + 1, edges XOR rule
   * - remove
     - degree - 1, edges XOR rule
   * - take
     - as remove, but only if the own slot of the rule still has degree 1
   * - assign
     - as add, and the own slot's shadow becomes ``{check, rule}`` XOR the other two shadows
   * - read, scan
     - none, scan also reports slots of degree 1

Degrees never wrap. An add to degree 63 leaves 63 and raises the fault flag, and a remove from degree 0
leaves 0 and raises it too. A fault during REBUILD ends it with PEEL_FAIL. Immediate assertions check that
a written degree never wraps, that a remove never finds degree 0, that the registered forward select equals
the direct address compare, and that a read never meets a due write.

The take decision needs all three tables: each table reports whether its slot is the own slot with degree 1,
and the OR of the three drives only the last select of the new word. This is the deepest path of the update.

Commands
--------

A command that arrives while another is in progress, or during the reset walk, is answered BUSY in the next
cycle. A command response that would meet a BUSY answer waits one cycle.

.. list-table::
   :header-rows: 1

   * - Command
     - Work
     - Response
   * - SEED
     - inactive seed register and SEED token
     - ACK
   * - ADD
     - in-use check, duplicate check, master word ``{key, 1, staged, 0}``
     - ACK, IN_USE, DUPLICATE
   * - INSERT
     - as ADD, then in place, spill or full
     - ACK_TABLE, ACK_SPILL, FULL, IN_USE, DUPLICATE
   * - DELETE
     - by state, see below
     - ACK
   * - REBUILD
     - the phases below
     - DONE with the cycle count, DUPLICATE, PEEL_FAIL
   * - other codes
     - none
     - ERROR

The duplicate check of ADD and INSERT looks the key up in the shadows under the active seed. If the check
field matches, the decoded rule's master word is compared with the key. Then every spill entry in use is
compared the same way. These compares (entry kind ``ENTRY_CHECK``) match only a word in state table or
spill, so a staged rule never answers DUPLICATE here, whatever the tables decode its key to. A match answers
DUPLICATE with ``rsp_data = {22'b0, rule}``. Two staged rules with one key are caught by REBUILD, whose
search after a failed peel compares every valid word (``ENTRY_COMPARE``).

INSERT writes in place if one of the key's three slots has degree 0 (the lowest table first) and none has
degree 63. It adds the rule's three edges, sets the own shadow, and sends INSERT_TABLE with the whole new
table word. Otherwise it takes the lowest free spill entry and sends INSERT_SPILL. With no free entry it
answers FULL and changes nothing.

DELETE of a rule that is not valid changes nothing, sends nothing and answers ACK at once. Otherwise:

- A rule in state table has its three edges removed, and KEY_WRITE with flag 0 and key 0 is sent.
- A rule in state spill is sent as DELETE_SPILL, and its spill entry is freed.
- A staged rule is sent as KEY_WRITE with flag 0 and key 0.

The master word is then cleared. ACK_TABLE, ACK_SPILL and the ACK of a DELETE that sent a token go out once
all four credit counters are full again and 16 more cycles (``PIPE_LATENCY + 8``) have passed.

Rebuild
-------

The phases below run in order. The cycle counts were measured in simulation of the block with 1,024 valid
random keys, all staged, and pipes that write each queue word within a few cycles. Only the peel phase
depends on the keys. Across eight key sets the total from ``cmd_valid`` to ``rsp_valid`` was 7,162 to 7,282
cycles.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles
   * - start
     - command capture and decode, counters cleared
     - 2
   * - clear
     - degree and edges of all 256 words to zero, shadows kept (two cycles a word)
     - 511
   * - add
     - all 1,024 rule indices, edges of valid rules added under the new seed (two cycles a rule)
     - 2,055
   * - peel
     - scan, candidate queues, takes, stack pushes
     - 2,268 (2,240 to 2,360)
   * - assign
     - stack popped in reverse, edges added back, own shadows set, staged rules sent as KEY_WRITE
     - 2,058
   * - fill
     - 256 FILL tokens from the shadows
     - 258
   * - drain, flip and answer
     - credits full, ``flip_req`` held until ``flip_done``, spill map cleared
     - 38
   * - total
     -
     - 7,190

The flip costs 36 cycles here with an epoch controller that waits 16 cycles after FLIP and 16 after RETIRE.

Under lookup streams that read one bank in every pipe, the KEY_WRITE tokens of the assign phase wait for
credits, because every token takes a credit from all four pipes and a word of the streamed bank needs a
forced bubble. The worst order puts the staged rules in runs of one bank along the assign order, so that
the pipes need their bubbles one after another. The testbench's one_bank run measures 9,557 cycles for
1,024 rules in that order, with pipe p on bank p, and about 8,200 in random order. Both are within the
limit of 12,000 cycles (Requirements, Function). The figure of the normal workload is the testbench's
rebuild_cycles.

Clear and add
~~~~~~~~~~~~~

The clear phase keeps the shadows, because they still describe the active epoch until peeling has
succeeded. The add phase reads every master word, adds the edges of valid rules and counts them. Degree
overflow is caught here.

Peel
~~~~

Peeling is driven by candidates, each a rule seen alone on a slot of degree 1 together with the table of that
slot:

- Scan reads walk the 256 words of all three tables round and round in every cycle that the port leaves free,
  and report every slot of degree 1.
- An update that leaves a slot at degree 1 reports the remaining rule, which is the new edges value.
- Six queues of four entries hold candidates, one queue for each table half, and a full queue drops the
  candidate, which a later scan finds again.
- A round-robin picks the next candidate and issues a take every other cycle.

A candidate can be stale when its rule was already peeled through another table. The take then finds its
own slot at degree 0 and changes nothing. A take that succeeds pushes ``{rule, table}`` on the stack, so the
stack holds the rules in the order in which they were taken, and that order is a valid peel order.

Peeling has succeeded when the number of takes equals the number of valid rules. It has stalled when 256
scan reads in a row found no slot of degree 1 while no take succeeded and no candidate was dropped, because
every word was then read in an unchanged state.

Assign
~~~~~~

The stack is read from the top, one word per four entries, with the next word fetched in the cycle that takes
lane 0. For each entry the rule is hashed again and all three tables are updated in one read-modify-write:
the rule's three edges are added back, and its own slot gets ``{check, rule}`` XOR the shadows of its two
other slots. In reverse peel order those two slots are already final. A staged rule is sent as KEY_WRITE with
flag 1, and staged and spill rules are written back to the master list in state table.

After assign, degree and edges describe the new epoch exactly and the shadows are the new tables. Slots that
no rule owns keep their old shadow, which the new tables carry as well.

Fill and flip
~~~~~~~~~~~~~

FILL sends word w of the three inactive tables in one token, ``upd_key[95:0] = {t2, t1, t0}``, with the
table word built from the two shadows of peel word w. When every credit counter is full again,
``flip_req`` rises and the engine sends nothing until ``flip_done``. The engine then frees every spill entry
and answers DONE with the cycle count from ``cmd_valid`` to ``rsp_valid`` (20 bits, saturating).

A FILL is never sent within 32 cycles of a FLIP because at least the clear and add phases (about 2,560
cycles) lie between a ``flip_done`` and the next FILL.

Failure handling
----------------

When the add phase overflows a degree, the engine answers PEEL_FAIL. When peeling stalls, it looks for two
unpeeled rules with one key, since such rules share all three slots under every seed:

- Every valid rule is hashed under the new seed, and a rule whose three slots all still have edges is a
  suspect (every unpeeled rule is one).
- Each suspect's key is compared with the master word of every later rule index.
- The first match answers DUPLICATE with ``rsp_data = {6'b0, rule_b, 6'b0, rule_a}`` and rule_a < rule_b.
- With no match the answer is PEEL_FAIL.

In both cases the active epoch is untouched. Shadows were not written, no token was sent and no master word
was changed. Before answering, the engine clears degree and edges again and adds the edges of every rule in
state table under the active seed, which rebuilds the peel state of the active epoch exactly.

The search takes two cycles for each rule index that is not a suspect and 1,045 cycles less its index for
each suspect, which covers a compare with every later index. With all 1,024 rules valid and unpeeled and
no two sharing a key, every rule is a suspect, and the failure takes 551,685 cycles from ``cmd_valid`` to
``rsp_valid``. Of these, 2,828 come before the search, 546,291 are the search, and 2,566 rebuild the active
epoch's peel state and answer. We take this as the longest failure, because a rule that peels costs a few
cycles where a suspect costs at least 22. Only a hash that fails for the whole key set can cause it.
Measured totals from ``cmd_valid`` to the answer were 8,139 to 9,313 cycles for a staged duplicate and
10,868 to 11,948 cycles for two keys with identical slots, both with about 1,000 other rules.

Credits and tokens
------------------

The engine holds ``KQ_DEPTH`` credits per pipe. INSERT_TABLE, INSERT_SPILL, KEY_WRITE and DELETE_SPILL each
take one credit of every pipe and are only sent when every counter is non-zero. A pulse on ``upd_credit[p]``
returns one to pipe p. The queues are empty when all four counters are full.

Assign entries send their KEY_WRITE at H1, so up to two earlier entries can still hold a token when the
next one is issued. An entry is issued only when every counter covers those tokens and its own (one, two or
three credits). The credit flags are registered for the next counts, so every credit decision starts from
flops. An assertion checks that no key-table token is sent without credit.

SEED and FILL take no credit. INSERT_TABLE is sent at most once per command, so two of them are always more
than four cycles apart.

Reset
-----

After ``rst_n`` rises the engine writes zero to every word of its eight SRAMs (256 cycles) with
``stat_busy`` high, and answers every command BUSY until the walk is done. Seeds return to their reset
values, credits to ``KQ_DEPTH``, and the spill map and candidate queues are emptied. All-zero peel state
describes an empty active epoch whose shadows equal the pipes' zeroed tables.

Size and timing
---------------

.. list-table:: First synthesis (Yosys, rough ASAP7 RVT mapping, no scan and no placement buffers)
   :header-rows: 1

   * - Part, synthesized alone
     - Cells
     - Flops
   * - rule pipeline (the hash alone is 2,710 cells)
     - 5,910
     - 762
   * - peel-state units (three)
     - 2,780
     - 363
   * - sequencer
     - 1,960
     - 340
   * - candidate queues
     - 1,390
     - 303
   * - spill map
     - 960
     - 225
   * - tokens and credits
     - 850
     - 206
   * - stack control
     - 600
     - 129
   * - partition, flattened
     - 13,800
     - 2,329

The partition also holds eight clock gates: both seeds, the key register, the command register, the token
register and the three pending registers. The placed count will be higher by the repair buffers and the hold
fixing on the SRAM inputs. All of these are estimates.

A static timing estimate of the flattened netlist at 0.9259 ns (RVT only, SS, 5% derate, 25 ps
uncertainty, no wire parasitics, ideal clock, after the resizer's sizing) met every path, the worst by
11 ps. Paths from peel-state SRAM data had 111 ps of slack and paths from master-list data 189 ps. The
SRAM clock-to-output in that run was the Liberty value with the 5% derate (0.229 ns), so the 10% SRAM derate
of the plan takes about 11 ps more from both figures. Wire delay between the three peel SRAMs, which the take
decision and the assign value cross, is not in these figures.
