Interface
=========

bfc_top has four key ports from the packet parser, four result ports to the policy engine, the ring port to
the host, two clocks with their resets, and the scan ports. The key and result ports of pipe p connect
straight to the ports of u_pipe<p>, with no top logic between them. The design behind these ports is
described in :doc:`spec`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 12 51

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - core clock
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - key{p}_valid
     - in
     - 1
     - clk
     - a key is offered to pipe p
   * - key{p}_data
     - in
     - 120
     - clk
     - flow key, layout below
   * - key{p}_tag
     - in
     - 16
     - clk
     - tag, returned with the result
   * - key{p}_ready
     - out
     - 1
     - clk
     - pipe p takes a key at this edge if one is offered
   * - res{p}_valid
     - out
     - 1
     - clk
     - one result of pipe p
   * - res{p}_hit
     - out
     - 1
     - clk
     - table hit or spill hit
   * - res{p}_spill
     - out
     - 1
     - clk
     - spill hit
   * - res{p}_rule
     - out
     - 10
     - clk
     - rule index of the hit
   * - res{p}_tag
     - out
     - 16
     - clk
     - tag of the key
   * - ring_clk
     - in
     - 1
     -
     - ring clock
   * - rst_ring_n
     - in
     - 1
     - async
     - ring reset, active low
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - a ring word is present
   * - ring_in_data
     - in
     - 32
     - ring_clk
     - ring word
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - a ring word is present
   * - ring_out_data
     - out
     - 32
     - ring_clk
     - ring word, zero while ring_out_valid is low
   * - scan_en
     - in
     - 1
     -
     - scan shift
   * - scan_in
     - in
     - 12
     - per chain
     - chain inputs, [9:0] and [10] on clk, [11] on ring_clk
   * - scan_out
     - out
     - 12
     - per chain
     - chain outputs, as scan_in

The index p runs from 0 to 3. The chain assignment is given in :doc:`spec`.

.. list-table:: Key layout
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 119:88
     - source address
   * - 87:56
     - destination address
   * - 55:40
     - source port
   * - 39:24
     - destination port
   * - 23:16
     - protocol
   * - 15:0
     - zone

Port timing
~~~~~~~~~~~

The budgets hold in func mode for both revisions, as maximum delays against the port's clock with a minimum
of 0 (Requirements, Targets).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 20 14

   * - Ports
     - Input delay
     - Output delay
     - Driver
     - Load
   * - key{p}_valid, key{p}_data, key{p}_tag
     - 360 ps
     -
     - BUFx2_ASAP7_75t_R
     -
   * - key{p}_ready
     -
     - 400 ps
     -
     - 4 fF
   * - res{p}_*
     -
     - 440 ps
     -
     - 4 fF
   * - ring_in_valid, ring_in_data
     - 2.0 ns
     -
     - BUFx2_ASAP7_75t_R
     -
   * - ring_out_valid, ring_out_data
     -
     - 2.0 ns
     -
     - 10 fF

The other ports are driven by BUFx2_ASAP7_75t_R and loaded with 4 fF.

Keys and results
----------------

A key is taken at a rising edge of clk at which key{p}_valid and key{p}_ready are both high, called the
accepting edge. key{p}_ready comes from a flop and does not depend on key{p}_valid. The pipe places no rule
on key{p}_valid or on the data between accepting edges.

The L0 flops take the key at edge e, and the result flops, the eighth register rank (L7), are loaded at
edge e + 7. res{p}_valid is high for the one cycle that follows, so the receiver samples the result at edge
e + 8. The latency is therefore 8 clk cycles, for table hits, spill hits and misses alike. Results
leave in the order in which the keys were taken. The result port has no ready, so the receiver must take
each result in the cycle it is offered.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - res_hit
     - res_spill
     - res_rule
     - Meaning
   * - 0
     - 0
     - 0
     - miss
   * - 1
     - 0
     - rule
     - table hit on rule
   * - 1
     - 1
     - rule
     - spill hit on rule (a table hit may be present as well, and names the same rule)

res{p}_tag carries key{p}_tag of the same key. While res{p}_valid is low, res{p}_hit, res{p}_spill,
res{p}_rule and res{p}_tag are all zero. Table hit and spill hit are defined in :doc:`spec`.

key{p}_ready is low only for the causes below. In all other cycles it is high, so pipe p can take one key
per cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cause
     - key{p}_ready low
   * - Core reset and the walk after it
     - From the third rising clk edge after rst_n falls, when the pipe's reset register goes low, until
       the walk ends. key_ready is first high at the 261st rising clk edge after rst_n rises (one edge
       later if the reset synchronizer goes metastable). key_ready is therefore low at every edge at
       which the pipe is in reset. The four pipes raise key_ready on the same edge.
   * - In-place insert
     - One cycle in each pipe per INSERT_TABLE token. There is one such token per ACK_TABLE answer, and its
       bubble has passed all pipes before the answer leaves.
   * - Forced bubble
     - One cycle in one pipe, when a word has waited 16 cycles unwritten in that pipe's key-table queue and
       no earlier forced bubble is already on its way to L5 for it. It needs lookups that read the word's
       bank at L5 in each of those cycles in which no older queued word is written. A pipe takes no more
       forced bubbles than it receives key-table tokens.

Ring
----

The ring is a 32-bit daisy chain on ring_clk. A word is present in a cycle in which its valid is high, and
ring_in_data is ignored while ring_in_valid is low. A frame is a run of words on consecutive cycles, header
first.

.. list-table:: Header word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:24
     - destination: NODE_ID (8'h10) for this block, HOST_ID (8'h00) for the host
   * - 23:16
     - opcode in a command, status in an answer
   * - 15:8
     - sequence, copied from the command into its answer
   * - 7:0
     - length in words, header included, 1 to 6

Framing
~~~~~~~

* Frames are separated by at least one cycle with valid low (an idle word). Two frames with no idle word
  between them form one run.
* A run whose destination is NODE_ID is for this block and is not forwarded. It is taken when it has exactly
  the number of words given by its length field and that length is 1 to 6. A run that ends early
  (ring_in_valid falls before the last word) is aborted and dropped, and so is a longer run. Neither gets an
  answer. A run of 7 or more words has no effect, and it is dropped or answered ERROR.
* Other runs are forwarded word for word, whatever their length. A run that ends early is forwarded only as
  far as it came, so the next node aborts it as well.
* The node does not track sequence numbers. A repeated frame is a new command.

Forwarding and answers
~~~~~~~~~~~~~~~~~~~~~~

A forwarded word leaves on ring_out 2 to 8 ring_clk cycles after it was sampled on ring_in. The words of a
forwarded frame leave on consecutive cycles, frames leave in the order they arrived, and at least one idle
word separates any two frames on ring_out.

The node's answers are frames to HOST_ID. It starts an answer only in a cycle in which its six-word elastic
buffer is empty and no forwarded frame is arriving or leaving. A frame that arrives while an answer is
leaving is buffered and forwarded after it, behind an idle word. An answer does not split a forwarded frame.
Answers to different frames may leave in any order, and the sequence tells them apart.

The node takes one command at a time. It is busy from the cycle after it takes the last word of a command
frame until it has taken that command's answer from the core. The answer may then still wait for the ring,
and the answer to a later command stays in the core until it has left. A frame for this block that passes
the framing checks is handled in this order:

#. A frame with an unknown opcode, a length that does not match its opcode, or a READ select above 8 is
   answered ERROR by the node and has no other effect, even while the node is busy or the core is in reset.
#. If the node is busy, or the core domain is in reset, when the frame's header or its last word arrives,
   the frame is answered BUSY by the node and has no other effect.
#. Otherwise the command crosses to the core, and the node is busy until its answer comes back.

The node keeps up to four BUSY or ERROR answers waiting. A frame that needs such an answer while four are
waiting is dropped with no answer. An answer waits only while forwarded words are in the buffer or passing
through. Payload bits shown as zero in the command table are ignored.

Commands
--------

Commands are frames to NODE_ID. A seed fills w1 to w4 and a key fills w2 to w5, low word first: bits 31:0,
bits 63:32, bits 95:64, and {8'b0, bits 119:96}.

.. list-table::
   :header-rows: 1
   :widths: 8 11 8 38 35

   * - Opcode
     - Name
     - Length
     - Payload
     - Answers
   * - 8'h01
     - SEED
     - 5
     - w1 to w4: seed
     - ACK
   * - 8'h02
     - ADD
     - 6
     - w1 {22'b0, rule[9:0]}, w2 to w5: key
     - ACK, IN_USE, DUPLICATE
   * - 8'h03
     - INSERT
     - 6
     - as ADD
     - ACK_TABLE, ACK_SPILL, FULL, IN_USE, DUPLICATE
   * - 8'h04
     - DELETE
     - 2
     - w1 {22'b0, rule[9:0]}
     - ACK
   * - 8'h05
     - REBUILD
     - 1
     - none
     - DONE, PEEL_FAIL, DUPLICATE
   * - 8'h06
     - READ
     - 2
     - w1 select, table below
     - DATA
   * - 8'h07
     - CLEAR_COUNTERS (B1 only)
     - 1
     - none
     - ACK

Any command can also be answered BUSY, RESET or ERROR as described under Ring and Resets at the ports. In
A0 and B0 opcode 8'h07 is unknown and is answered ERROR by the node.

Answers
~~~~~~~

An answer's header carries HOST_ID, the status, the command's sequence and the length below.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 32 37

   * - Status
     - Name
     - Length
     - Payload
     - Meaning
   * - 8'h80
     - ACK
     - 1
     -
     - done
   * - 8'h81
     - ACK_TABLE
     - 1
     -
     - rule written in place into the active tables
   * - 8'h82
     - ACK_SPILL
     - 1
     -
     - rule placed in a spill entry
   * - 8'h83
     - DONE
     - 2
     - w1 cycle count
     - rebuild done and flipped
   * - 8'h84
     - DATA
     - 3
     - w1 value[31:0], w2 {16'b0, value[47:32]}
     - READ result
   * - 8'hC0
     - BUSY
     - 1
     -
     - not executed
   * - 8'hC1
     - FULL
     - 1
     -
     - no free slot and no free spill entry, nothing stored
   * - 8'hC2
     - IN_USE
     - 1
     -
     - the rule index is already valid
   * - 8'hC3
     - DUPLICATE
     - 2
     - w1 {6'b0, rule_b, 6'b0, rule_a}
     - another rule holds the key
   * - 8'hC4
     - PEEL_FAIL
     - 1
     -
     - rebuild failed, nothing changed
   * - 8'hC5
     - RESET
     - 1
     -
     - a core reset came while the command was in flight
   * - 8'hC6
     - ERROR
     - 1
     -
     - malformed command, not executed

Command outcomes
~~~~~~~~~~~~~~~~

SEED writes the inactive epoch's seed in the engine and, by a SEED token, in the pipes. Lookups use the
active epoch's seed and are not affected.

ADD and INSERT make two checks first, in this order:

#. If the rule index is valid in the master key list (staged or installed), the answer is IN_USE.
#. If an installed rule holds the key, the answer is DUPLICATE with rule_a set to that rule and rule_b to 0.
   The engine finds it by a lookup of its shadows under the active seed and by a compare with the spill
   rules. Staged rules are not checked.

ADD then stages the rule and answers ACK. Nothing reaches the pipes, and the rule is installed by the next
successful REBUILD.

INSERT then places the rule in the first of these ways that applies, and changes nothing on FULL.

#. If one of the key's three slots under the active seed has degree 0 and none has degree 63, the lowest
   such table is written in place (INSERT_TABLE), the rule's three edges are added and the answer is
   ACK_TABLE. The degree-63 condition keeps the added edges from overflowing a degree.
#. Otherwise the lowest free spill entry takes the rule (INSERT_SPILL) and the answer is ACK_SPILL.
#. Otherwise the answer is FULL.

DELETE answers ACK in all cases. A rule that is not valid is left alone. A rule in table state has its
three edges removed and its key-table word cleared (KEY_WRITE with valid 0). A rule in spill state has its
spill entry and key-table word cleared (DELETE_SPILL), and the entry is freed. A staged rule gets a KEY_WRITE
with valid 0. The rule's master-list valid bit is then cleared.

REBUILD solves the inactive epoch under the inactive seed from all valid rules, staged, table or spill.

* On success the staged rules' key-table words are written, the inactive tables are filled and the epoch
  flips. All valid rules are then in table state and all spill entries are free. The answer is DONE, with the
  number of clk cycles from the engine taking the command to its answer. The seed that was active becomes
  the inactive seed.
* An edge that would take a degree past 63 answers PEEL_FAIL, even where rules share a key.
* Otherwise, if unpeeled rules share a key, the answer is DUPLICATE with two of them, rule_a the lower index
  and rule_b the higher. When more than one key is shared, which pair is reported is free.
* Otherwise the answer is PEEL_FAIL.
* After DUPLICATE or PEEL_FAIL nothing seen at the ports has changed.

The answers to INSERT, DELETE and REBUILD leave the engine only after all writes of the command have landed in
all pipes and each lookup that could have read an old word has left the pipes. A lookup taken after the
answer's header has appeared on ring_out therefore sees the whole command. A lookup taken between the command
frame and its answer may see each write or not, and any hit it returns names a rule that holds its key.

READ selects and the status word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

READ is answered by the top's core side and does not reach the engine.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Select (w1)
     - DATA value
   * - 0 to 3
     - hit counter of pipe p = select
   * - 4 to 7
     - miss counter of pipe p = select - 4
   * - 8
     - status word in w1, and w2 = 0
   * - 9 and above
     - none, the answer is ERROR

The hit counter of a pipe counts results with res_valid and res_hit high, and the miss counter those with
res_valid high and res_hit low. The counters are 48 bits wide. In A0 and B0 they wrap to zero and are cleared
by a core reset only, and B1 changes both as given under Revision B1 below. A READ returns the count at some
clk cycle between the frame's last word and the answer, so a result near that point may or may not be
counted.

.. list-table:: Status word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:9
     - zero
     -
   * - 8
     - stat_busy
     - an engine command is in progress
   * - 7
     - epoch
     - the active epoch of the top's epoch controller
   * - 6:5
     - zero
     -
   * - 4:0
     - spill_used
     - spill entries in use

stat_busy reads 1 only after a ring reset, while the core is still running a command taken before it. At
any other time a READ during a command is answered BUSY by the node.

Answer times
~~~~~~~~~~~~

The host sets its time-outs from the bounds below. Each is the longest time from the ring_clk edge that
samples a command's last word on ring_in to the ring_clk edge at which its answer header can be sampled on
ring_out, with no other frame on the ring. The bounds hold while every pipe takes a key in every cycle, also
when every lookup reads one key-table bank, and they allow one metastable cycle in each synchronizer of the
two crossings. At B0 only the clk period changes.

.. list-table::
   :header-rows: 1
   :widths: 20 44 20 16

   * - Command
     - Longest case
     - Bound
     - At A0
   * - SEED
     - every SEED
     - 12 clk + 8 ring_clk
     - 43.2 ns
   * - ADD
     - ACK with spill entry 19 in use
     - 44 clk + 8 ring_clk
     - 72.8 ns
   * - INSERT
     - ACK_SPILL with spill entry 19 in use, the key word behind a forced bubble in pipe 3
     - 93 clk + 8 ring_clk
     - 118.2 ns
   * - DELETE
     - a valid rule whose key word waits for a forced bubble in pipe 3
     - 63 clk + 8 ring_clk
     - 90.4 ns
   * - READ
     - a counter (a status READ takes 6 clk + 8 ring_clk)
     - 15 clk + 8 ring_clk
     - 45.9 ns
   * - CLEAR_COUNTERS (B1)
     - every CLEAR_COUNTERS
     - 7 clk + 8 ring_clk
     - 38.5 ns
   * - REBUILD that fails
     - all 1,024 rules valid and none peeled, as derived in :doc:`rebuild` under Failure handling
     - 551,693 clk + 8 ring_clk
     - 510.9 us

A successful REBUILD answers within its DONE cycle count plus 8 clk + 8 ring_clk.

Revision B1
~~~~~~~~~~~

B1 makes one change of function, ECO-1, to the counters and the commands. Everything else at the ports is
as in B0.

* A counter stops at all ones (2^48 - 1). A result that would step a counter at all ones is not counted,
  and the counter keeps that value until CLEAR_COUNTERS or a core reset.
* CLEAR_COUNTERS restarts all eight counters at zero and is answered ACK. It keeps the rule set, the seeds
  and the epoch, and lookups go on without a bubble.
* Each counter restarts at some clk cycle between the frame's last word and the answer, so a result near
  that point may or may not be counted, as around a READ. A READ sent after the ACK has appeared on
  ring_out counts only results after the clear.
* CLEAR_COUNTERS is answered BUSY like the engine's commands while the core walks its SRAMs or still runs
  an engine command taken before a ring reset. A repeat clears the counters again.

Resets at the ports
-------------------

What each reset clears, and the minimum length of each, are given in :doc:`spec`. At the ports they look
as follows.

* key{p}_ready is low from the third clk edge after rst_n falls (two synchronizer flops and the registered
  partition reset, which also gates the port), so it is sampled low at every edge at which the pipe is in
  reset, and stays low as the table under Keys and results gives. A key taken at one of the first three
  edges may get no result. The first
  key taken after the walk is looked up in an empty rule set and misses.
* res{p}_valid stays low while the pipe is in reset. A result due before rst_n falls is delivered. A later
  one may be missing, and is never wrong.
* The ring node leaves its reset within four ring_clk cycles after rst_ring_n rises (two synchronizer flops
  and up to two register stages). It then discards words, and forwards none, until it samples ring_in_valid
  low, and handles the frames after that. A frame whose header follows an idle word at the fourth edge
  after rst_ring_n rises, or later, is therefore handled normally. A frame that starts earlier may be
  discarded.
* ring_out_valid is low within four ring_clk cycles after rst_ring_n falls, and a forwarded frame cut by the
  reset ends early.
* Commands that complete while the core is in reset are answered BUSY by the node. During the walk they
  cross to the core and are answered BUSY there, READ included. A command whose last word is sampled at
  or after the clk edge at which key{p}_ready rises runs, and one whose last word is sampled three or more
  ring_clk cycles before that edge is answered BUSY.

Partition ports
---------------

Each partition captures its inputs in flops and drives its outputs from flops. Both partitions run on
clk alone.

bfc_pipe
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - the top's registered core reset, synchronous, active low
   * - scan_en
     - in
     - 1
     - scan shift
   * - scan_in, scan_out
     - in, out
     - 2
     - chains, inserted in the flow (scan_out tied to 0 in RTL)
   * - key_valid, key_data, key_tag, key_ready
     - as top
     - as top
     - as key{p}_* at the top
   * - res_valid, res_hit, res_spill, res_rule, res_tag
     - out
     - as top
     - as res{p}_* at the top
   * - upd_valid
     - in
     - 1
     - a token is present
   * - upd_op
     - in
     - 4
     - token code
   * - upd_rule
     - in
     - 10
     - rule index
   * - upd_index
     - in
     - 5
     - spill entry
   * - upd_table
     - in
     - 2
     - table 0 to 2
   * - upd_addr
     - in
     - 8
     - table word address
   * - upd_word
     - in
     - 32
     - table word
   * - upd_key
     - in
     - 120
     - key, seed, or the FILL words {t2, t1, t0} in [95:0]
   * - upd_flag
     - in
     - 1
     - valid bit of a KEY_WRITE
   * - upd_credit
     - out
     - 1
     - one-cycle pulse: one key-table queue word has been written to its SRAM

bfc_rebuild
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n, scan_en
     - in
     - 1
     - as bfc_pipe
   * - scan_in, scan_out
     - in, out
     - 2
     - as bfc_pipe
   * - cmd_valid
     - in
     - 1
     - one-cycle pulse, a command
   * - cmd_op
     - in
     - 3
     - 1 SEED, 2 ADD, 3 INSERT, 4 DELETE, 5 REBUILD
   * - cmd_rule
     - in
     - 10
     - rule index
   * - cmd_key
     - in
     - 120
     - key, or the seed of a SEED
   * - rsp_valid
     - out
     - 1
     - one-cycle pulse, the answer
   * - rsp_status
     - out
     - 8
     - status code as on the ring
   * - rsp_data
     - out
     - 32
     - DONE: cycle count. DUPLICATE: {6'b0, rule_b, 6'b0, rule_a}. Otherwise 0.
   * - upd_valid to upd_flag
     - out
     - as bfc_pipe
     - head of the token stream
   * - upd_credit
     - in
     - 4
     - one bit per pipe, the pipes' credit pulses
   * - epoch
     - in
     - 1
     - active epoch from the top's epoch controller
   * - flip_req
     - out
     - 1
     - the inactive epoch is built and all queues are empty, held until flip_done
   * - flip_done
     - in
     - 1
     - one-cycle pulse: FLIP and RETIRE have passed all pipes
   * - stat_spill_used
     - out
     - 5
     - spill entries in use
   * - stat_busy
     - out
     - 1
     - a command or the reset walk is in progress

The top sends no cmd_valid before the rsp_valid of the previous one, and the engine gives one rsp_valid per
cmd_valid. During its walk the engine answers each command BUSY. INSERT and DELETE are answered once each
credit counter is back to 8 and 16 more cycles have passed (PIPE_LATENCY + 8), which covers the spine, the
credit return and the lookups still in the pipes. After a ring reset the top's core side may receive a
command while the engine still runs an earlier one. It answers such a command BUSY itself, and READ DATA.

Update tokens
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 16 22 46 10

   * - Code
     - Token
     - Fields
     - Writes
     - Bubble
   * - 0
     - NONE
     -
     - never sent with upd_valid
     -
   * - 1
     - INSERT_TABLE
     - rule, table, addr, word, key
     - word addr of table upd_table in the active epoch, in the bubble's L3 cycle. Key-table word
       {1, key} through the queue.
     - 1
   * - 2
     - INSERT_SPILL
     - rule, index, key
     - spill entry index = {1, pipe epoch, rule, key}. Key-table word {1, key} through the queue.
     - 0
   * - 3
     - KEY_WRITE
     - rule, key, flag
     - key-table word {flag, key} through the queue (a staged rule at a rebuild, or a delete with flag 0)
     - 0
   * - 4
     - DELETE_SPILL
     - rule, index
     - spill entry index invalid. Key-table word all zero through the queue.
     - 0
   * - 5
     - FILL
     - addr, key[95:0]
     - word addr of the three inactive tables: table 0 from key[31:0], table 1 from key[63:32], table 2
       from key[95:64]
     - 0
   * - 6
     - SEED
     - key
     - seed of the inactive epoch
     - 0
   * - 7
     - FLIP
     -
     - the pipe's epoch toggles
     - 0
   * - 8
     - RETIRE
     -
     - every spill entry whose epoch differs from the pipe's epoch becomes invalid
     - 0

Fields are named without their upd\_ prefix. Fields that a token does not use are zero, and codes 9 to 15 are
not sent. The key-table word of a token goes to bank rule[9:8] at address rule[7:0]. Tokens other than
INSERT_TABLE act when the pipe captures them. For INSERT_TABLE, key_ready is low in the cycle after the
capture, and the empty L0 slot carries the table write down to L3.

The engine sends at most one token per cycle and follows these rules:

* It sends no token during its walk, and none while flip_req is high, when the epoch controller owns the
  head of the spine.
* It sends no two INSERT_TABLE tokens within 4 cycles.
* It sends no FILL within 32 cycles after a FLIP, because lookups of the old epoch may still be reading
  those tables.
* It sends a key-table token (INSERT_TABLE, INSERT_SPILL, KEY_WRITE or DELETE_SPILL) only with credit.

The spine registers the stream once per pipe tap, from the engine to pipe 0 and on to pipe 3. On flip_req
the epoch controller injects FLIP at the head of the spine, waits 16 cycles, injects RETIRE, waits 16 more
cycles, then toggles its epoch register and pulses flip_done.

Key-table queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pipe queues key-table words in KQ_DEPTH = 8 entries of {bank, address, word}.

* In each cycle the oldest entry whose bank is not read at L5 in that cycle is written, one entry per cycle.
  Words of one bank are written in queue order.
* Each entry counts the cycles since it was pushed. An entry that has waited KQ_WAIT = 16 cycles unwritten
  is due. While more entries are due than forced bubbles are on their way to L5, counting a word written in
  that cycle as gone, key_ready goes low for one cycle, and the empty slot gives an L5 cycle with no read six cycles later. Each queued word causes one
  forced bubble at most, and the waits of several words of one bank run side by side.
* Each write pulses upd_credit for one cycle. The top registers each pipe's upd_credit once and delivers it
  to the engine's upd_credit[p].
* The engine keeps a credit counter per pipe, 8 after reset. It sends a key-table token only when all four
  counters are above zero, and the token takes one credit from each. A pulse on upd_credit[p] returns one
  credit to counter p. The queues are all empty when all four counters are 8.
* A queue overflow is an assertion failure. The credits make it impossible.

Ordering and conflicts
----------------------

The table below gives the outcome wherever two requests can meet on one address or resource, or states that
the order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests that meet
     - Outcome
   * - A lookup and an in-place write of its own slot (INSERT_TABLE)
     - The bubble separates the lookups. Those taken before it read the old table word at L3, and those
       taken after it read the new one. The new rule's key-table word goes through the queue, so a lookup of
       its key taken after the bubble may still miss until that word is written. The other half of the
       word is rewritten with its current value, so no other key changes its result.
   * - A lookup and an INSERT_SPILL of its key
     - The spill entry is written on capture. A lookup that compares at L1 before that may miss, and one that
       compares after it hits. Hits are certain from the ACK_SPILL answer on.
   * - DELETE and a lookup of that key
     - A lookup that reads the key-table word, or compares the spill entry, before the clear lands may hit.
       Later lookups miss. The ACK leaves after the clear has landed in all pipes and each lookup that read
       the old word has left, so a lookup taken after the ACK's header has appeared on ring_out misses.
   * - The key-table queue and the L5 read, same bank or same word
     - They never share a cycle, because the queue writes only banks that L5 does not read in that cycle.
       A lookup reads the old word if its L5 cycle is before the write, and the new word otherwise. Words of
       different banks may be written in any order. Answers wait for empty queues, so the host cannot tell
       that order.
   * - FLIP and lookups in flight
     - A lookup keeps the epoch it sampled at L0, with that epoch's tables, seed and spill entries. Lookups
       taken before FLIP reached the pipe finish on the old epoch, and later ones use the new epoch. Pipe p
       flips one cycle before pipe p + 1. An installed rule hits in both epochs. RETIRE comes 16 cycles
       after FLIP, when all old-epoch lookups have passed L1.
   * - FILL and lookups
     - FILL writes only the inactive epoch's macros. With no FILL within 32 cycles after a FLIP, no lookup
       reads a word that FILL writes, and no lookup result changes.
   * - SEED and lookups
     - SEED writes only the inactive seed, which no lookup uses.
   * - Staged rules during a rebuild
     - A staged rule's key-table word is written in the assign pass, before the flip. From then on a lookup
       of its key may hit early in the active epoch, where the tables happen to decode it to its index
       with a matching check, and the hit names the right rule. In a pipe that has flipped it hits. Before
       the DONE answer the order is free, and after it all staged rules hit.
   * - A spill rule moved into the tables by a rebuild
     - Lookups of the new epoch find it in the tables. Lookups of the old epoch find it in its spill entry,
       which RETIRE clears only after they have passed L1.
   * - READ of a counter and results in flight
     - The count is taken at one clk cycle between the frame and the answer. Results near that cycle may or
       may not be in it.
   * - A command while another is in progress
     - The node answers BUSY and the command has no effect. After a ring reset, a command that reaches the
       core while the engine still runs an earlier one is answered BUSY by the core side, and a READ is
       answered DATA with stat_busy set.
   * - Two frames back to back, one idle word apart
     - When the first frame is a command that crosses to the core, the second frame's header arrives while
       the node is busy, because the answer needs both synchronizers of the crossing. The second frame is
       answered BUSY and has no effect. With no idle word between them the two frames form one run, which is
       dropped.
   * - An answer and forwarded frames
     - The answer starts only with the buffer empty and no forwarded frame passing. Frames that arrive
       meanwhile are delayed, within the 2 to 8 cycle bound, and leave intact and in order.
   * - Ring reset in mid-frame
     - The frame is dropped, and a forwarded frame ends early, so the next node aborts it. After the reset
       the node discards words until an idle word. The next frame runs once, and no other command runs.
   * - Ring reset in mid-command
     - The command completes in the core and takes effect, and its answer is lost. The host repeats it
       after its time-out.
   * - Core reset in mid-frame or mid-command
     - A command already passed to the core is answered RESET. A frame that completes while the core is in
       reset is answered BUSY. Near the start of the reset either can happen, or the command's normal answer if
       it finished first. Nothing of the command survives, because the reset empties the rule set.
   * - A command during the reset walk
     - BUSY, with no effect, for all commands including READ.
   * - ADD or INSERT on a valid rule index
     - IN_USE, with no effect.
   * - ADD or INSERT of a key that an installed rule holds
     - DUPLICATE with that rule, with no effect. A key held only by a staged rule is not checked, and the
       pair is reported by the next REBUILD.

A host that gets no answer repeats the command. A repeat that reaches the core while the first is still
running is answered BUSY. Otherwise the repeat answers as below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Command
     - Answer to the repeat
   * - SEED
     - ACK. The same seed is written again.
   * - ADD
     - IN_USE, if the first staged the rule. The first answer again if the first was refused.
   * - INSERT
     - IN_USE, if the first placed the rule. FULL or DUPLICATE again if the first stored nothing, since no
       other command ran between them.
   * - DELETE
     - ACK, and nothing changes, because the rule is no longer valid.
   * - REBUILD
     - The first answer again if the first failed, since the seed and the rules are unchanged. If the first
       answered DONE, the repeat solves again under the seed that was active before it, and a second DONE
       flips the epoch once more. The rule set seen by lookups is the same either way.
   * - READ
     - DATA with the values at the time of the repeat.
