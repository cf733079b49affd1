Top level
=========

The top level (``bfc_top``) holds the four lookup pipes, the rebuild engine and a small amount
of its own logic: the ring node, the two crossings between the ring and the core, the core
dispatch, the epoch controller, the update spine and the hit and miss counters. Key and result
ports go straight to the pipes, so the top's own logic only sees the ring, the resets and the
partitions' update, command and status ports.

.. list-table:: Units of the top's own logic
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``bfc_ring_node``
     - ring_clk
     - Framing, elastic buffer, local answers, response insertion
   * - ``bfc_cmd_crossing``
     - both
     - Held command register, request toggle, core capture
   * - ``bfc_rsp_crossing``
     - both
     - Held answer register, acknowledge toggle, ring capture
   * - ``bfc_core_dispatch``
     - clk
     - Decode, READ, engine commands and their answers
   * - ``bfc_epoch_ctrl``
     - clk
     - FLIP and RETIRE at the spine head, active epoch, ``flip_done``
   * - ``bfc_spine_tap``
     - clk
     - One register stage of the update spine, one per pipe
   * - ``bfc_counters``
     - clk
     - 48-bit hit and miss counters of one pipe and its stage of the read chain

Every partition input is driven from a top flop and every partition output is captured by a top
flop before any logic. The exceptions are the key and result ports and the scan pins
(``scan_en``, ``scan_in``, ``scan_out``), which connect straight to the top's ports. The top's
own scan chains (``scan_out[10]`` for clk and ``scan_out[11]`` for ring_clk) are tied to 0 in RTL
and built in the flow (flow/bfc_top/global_place.tcl). Each chain runs east along the south half of its
registers and back west along the north half. Its first and last flops are taken from the flops on the
clock port's own net, in each half the one nearest to the chain's scan port, and never a synchronizer's
first stage: sign-off holds the clock arrival at port registers to the mean, and a flop behind a clock gate
arrives later (in top12 the first flop of chain 10 sat behind the response crossing's gate and arrived 72 ps
after the mean, against 46 ps allowed). The westmost flop of the north half, the earlier choice, lay in the
north-west corner of the ring column, the far end of the clk tree, and arrived 79 ps after the mean (top16).

Ring node
---------

The node samples ``ring_in_valid`` and ``ring_in_data`` into port flops and drives
``ring_out_valid`` and ``ring_out_data`` from flops, so both sides of the 2.0 ns port budgets
see a single flop. A word whose valid follows an idle word is a header. The node decides at
the header whether the frame is taken (destination ``NODE_ID``) or passed on, and keeps that
decision until the frame ends.

Pass-through
~~~~~~~~~~~~

A passed word goes from the port flop straight to the output flop when the elastic buffer is
empty, which gives a latency of 2 ring cycles (a word driven in cycle n leaves in cycle n + 2).
While the output is busy with a response, or must insert an idle word, passed words are written
to the six-entry buffer together with a first-word flag, and later words of that frame follow
them through the buffer so that order is kept. A first word is only sent after an idle output
cycle, so frames leave with at least one idle word between them. An upstream abort passes
through unchanged, because the forwarded run simply ends where the input run ended.

A response is started only when the buffer is empty, no passed word is in the port flop and the
previous output cycle was idle. Because a response is at most three words long, the buffer never
holds more than three words, and the pass-through latency stays between 2 and 5 ring cycles
(2 to 5 measured, against 2 to 8 allowed by the six entries). The buffer drains one word for
every input cycle beyond the single idle word between frames, so a stream of foreign frames with
single idle gaps keeps it at its level and holds back further responses until the host leaves a
longer gap.

Frames for this node
~~~~~~~~~~~~~~~~~~~~

A taken frame is counted word by word. When ``ring_in_valid`` falls, the frame is checked:

* fewer words than its length field: aborted, dropped without an answer
* more words than its length field, or a length of 0: dropped without an answer
* unknown opcode, a known opcode with the wrong length, or a READ select word above 8: ERROR
* header seen while the node was busy, or the core side in reset at the end of the frame: BUSY
* otherwise the command goes across the crossing

The node is busy while its request and acknowledge toggles differ. Payload words are written
into the held command register only for a frame whose header found the node idle, so a BUSY frame
never disturbs a command in flight. A SEED frame's words 1 to 4 fill the key field, and the
words 2 to 5 of ADD and INSERT do the same. Word 1 also fills the 10-bit argument (rule index or
READ select).

Answers
~~~~~~~

Answers come from three places, tried in this order when a response may start:

#. the captured answer from the core side (status, sequence, up to two data words)
#. a RESET answer for a command that was in flight when the core side went into reset
#. a four-entry queue of BUSY and ERROR answers made by the node itself

The order between answers of different commands is free, and the host matches them by sequence
number. A BUSY or ERROR answer that finds the queue full is dropped, and the host repeats the
command after its time-out. Response lengths follow the status: DONE and DUPLICATE 2 words, DATA
3 words, all others 1 word.

READ and the status word
~~~~~~~~~~~~~~~~~~~~~~~~

READ is answered DATA by the core dispatch and never reaches the engine. ``w1`` carries bits 31:0
of the selected value and ``w2`` carries ``{16'b0, bits 47:32}``.

.. list-table:: READ select
   :header-rows: 1

   * - Select
     - Value
   * - 0 to 3
     - Hit counter of pipe 0 to 3
   * - 4 to 7
     - Miss counter of pipe 0 to 3
   * - 8
     - Status word
   * - above 8
     - ERROR, answered by the ring node

.. list-table:: Status word (``w1``; ``w2`` is 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - ``stat_spill_used`` of the engine (spill entries in use)
   * - 6:5
     - 0
   * - 7
     - Active epoch (the epoch controller's register)
   * - 8
     - ``stat_busy`` of the engine
   * - 31:9
     - 0

Commands are answered BUSY during the reset walk, so a status word always shows the walk as done.
``stat_busy`` set in a status word means that an engine command is still running, for example one
whose answer was lost in a ring reset.

On an otherwise idle ring, the answer header of a status READ leaves the node about 8 ring cycles
after the command's last word arrives, and that of a counter READ about 10 ring cycles after. The
exact figure depends on the phase between the two clocks.

Crossings
---------

Both crossings are toggle handshakes with held data. The ring node writes the held command
register in the ring domain and toggles ``req``. The core side sees the toggle through
``bfc_sync`` and captures the held register at the first edge after the synchronized toggle
changes, into a clock-gated register whose gate enable is that change. The held register cannot change
again before the answer, because the node is busy until then. The core side answers by loading
the held answer register and toggling ``ack`` one cycle later. The ring side sees ``ack`` through
``bfc_sync`` and captures the held answer when the synchronized toggle changes and its own answer
register is free. Until the ring side has captured the answer, the toggles differ and new commands
are answered BUSY.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - Source register or port
     - Destination
     - Scheme
   * - ``u_cmd_crossing.req_q`` (ring_clk)
     - ``u_cmd_crossing.u_req_sync`` (clk)
     - synchroniser
   * - ``u_cmd_crossing.held_op_q``, ``held_seq_q``, ``held_arg_q``, ``g_key_word[*].word_q``
     - ``u_cmd_crossing.core_op``, ``core_seq``, ``core_arg``, ``core_key``
     - qualified by ``u_req_sync``
   * - ``u_rsp_crossing.ack_q`` (clk)
     - ``u_rsp_crossing.u_ack_sync`` (ring_clk)
     - synchroniser
   * - ``u_rsp_crossing.held_status_q``, ``held_seq_q``, ``held_data_q``
     - ``u_rsp_crossing.ring_status``, ``ring_seq``, ``ring_data``
     - qualified by ``u_ack_sync``
   * - ``rst_n`` port
     - ``u_core_reset_sync`` (clk), ``u_core_reset_to_ring`` (ring_clk)
     - reset
   * - ``rst_ring_n`` port
     - ``u_ring_reset_sync`` (ring_clk), ``u_ring_reset_to_core`` (clk)
     - reset
   * - ``scan_en`` port
     - clock gate test pins
     - static, 0 in functional mode

No other path joins the two domains. The held registers and the toggles are bounded by
``set_max_delay`` of one core period (0.9259 ns), which keeps the held data settled well before
the second synchronizer stage changes.

Resets
------

``rst_n`` and ``rst_ring_n`` each pass through ``bfc_reset_sync`` in their own domain and are used
synchronously. Each is also synchronized into the other domain by ``bfc_sync``, so that each side
of the crossings learns of the other side's reset. One top flop per partition, fed by the
synchronized core reset, drives each partition's ``rst_n`` pin.

Each ``key{p}_ready`` port is the pipe's ``key_ready`` ANDed with the reset flop of that pipe. The pipe's
ready flop falls at the first edge at which its ``rst_n`` pin is low, and that edge would still take a key
that the pipe then drops. With the gate the port is low at every edge at which the pipe is in reset.

While either reset is seen, the ring side sets ``req`` and its seen copy of ``ack`` to the
synchronized ``ack``, and the core side sets its seen copy of ``req`` to the synchronized ``req``
without capturing. After six cycles of either reset the core side also clears ``ack``. The delay
is there because the ring side must see the reset no later than it sees the cleared toggle.
Otherwise a cleared toggle could reach the ring node first and be taken for an answer. When both
views of the reset have ended, all four toggle copies agree and the crossing is empty.

Core reset alone
~~~~~~~~~~~~~~~~

The pipes and the engine walk their SRAMs to zero (256 cycles), so the rule set is empty
afterwards. The counters, the epoch and the spine are cleared. If the ring side held a command in
flight when it saw the core reset, it sends RESET with that command's sequence number. If the
core had already toggled ``ack``, the ring side sends that answer instead, so the command gets
exactly one answer. While the ring side sees the core reset, commands are answered BUSY by the
node. After the reset the core dispatch answers BUSY until the walk is over, which it takes as at
least eight cycles and then until the engine's ``stat_busy`` is low.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring node empties its elastic buffer, its answer queue and its answer register, and stops
driving the ring as soon as it sees the reset, so a frame that was being forwarded ends early and the next node
aborts it. The rule set is kept. A command already captured by the core side runs to its end,
and its answer is dropped. A new engine command that arrives while it still runs is answered BUSY
by the core dispatch. READ does not wait for the engine.

After its reset the node drops words until it has sampled an idle word. The node keeps sampling
the ring during its reset, so an idle word in its last reset cycle counts. With ``rst_ring_n``
released synchronously to ring_clk, a header driven in the cycle after the one in which
``rst_ring_n`` rises, behind an idle word, is taken. A header driven in the same cycle as the
release is dropped. An asynchronous release can cost one more cycle.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 8 ring cycles (32 ns) with both clocks running. The worst
case is a reset that starts just after a toggle changed. The figures below take a two-flop
synchronizer as 2 to 3 cycles of its clock (one for metastability) and the core period as
0.926 ns.

.. list-table:: Reset timing, from the falling edge of the reset
   :header-rows: 1

   * - Event
     - Time
   * - The far side's synchronizer sees the reset (ring side)
     - at most 3 ring cycles, 12 ns
   * - The core side clears ``ack`` (synchronizer, 6 cycles of history, 1 more)
     - 7.4 to 9.3 ns
   * - The cleared ``ack`` reaches the ring side
     - at most 9.3 + 12 = 21.3 ns
   * - The ring side's ``req`` follows it
     - at most 25.3 ns
   * - The core side's copy of ``req`` follows
     - at most 28.1 ns

The core side leaves its view of the reset 2 core cycles after the reset rises at the earliest,
so the reset must last at least 28.1 - 1.9 = 26.2 ns, which is 7 ring cycles. The cleared ``ack``
cannot arrive before 7.4 ns, after the first ring edge that follows the reset (at most 4 ns), so
it never reaches the ring node ahead of the reset. The reset wires are bounded to one core
period, which moves these figures by at most 0.9 ns and changes neither conclusion. We hold the
minimum at 8 ring cycles for margin. The same chain applies to a ring reset, with the core side seeing the reset through
``u_ring_reset_to_core``. Eight ring cycles are 34 core cycles, which also covers the partition
reset flops and the partitions' own reset pipelines.

Core dispatch
-------------

The dispatch takes a captured command in the cycle after capture and decides at once.

.. list-table:: Dispatch decisions
   :header-rows: 1

   * - Condition
     - Action
   * - Walk not done
     - BUSY
   * - READ select 8
     - DATA with the status word
   * - READ select 0 to 7
     - Request on the counter read chain, DATA when it returns
   * - Engine command while an earlier one still runs
     - BUSY
   * - Other engine command
     - ``cmd_valid`` pulse, the engine's ``rsp_status`` and ``rsp_data`` when ``rsp_valid`` comes

``cmd_op``, ``cmd_rule`` and ``cmd_key`` come straight from the core capture register, which holds
still from capture until the next command. The engine's response and status outputs are taken into
top flops before use. The dispatch keeps one flag for an answer owed by the engine and one for an answer
owed by the counter read chain. Both are cleared when the ring reset is seen, so a late engine response is
then dropped, while a READ taken after the ring reset is answered when its data returns, even in the
cycle in which the engine finishes.

Epoch controller
----------------

When the engine raises ``flip_req``, the controller puts FLIP into the spine head in place of the
engine's stream (the engine sends nothing while ``flip_req`` is high). RETIRE follows 16 cycles
later. 16 cycles after RETIRE, the epoch register toggles and ``flip_done`` pulses for one cycle.
The controller then waits for ``flip_req`` to fall before it accepts another request. The epoch
register is the engine's ``epoch`` input and bit 7 of the status word. Each pipe keeps its own
epoch register, toggled by the FLIP token.

Update spine and credits
------------------------

The spine has one register stage per pipe tap, in the order engine, pipe 0, pipe 1, pipe 2,
pipe 3, along the south strip. A token leaves the engine's output flop in cycle k, is at pipe 0's
``upd_*`` pins in cycle k + 1 and at pipe p's in cycle k + 1 + p. Every pipe sees every token in the
same order. The valid bit is reset by the core reset. The token fields are clock-gated and load
only with a valid token, so they hold the last token while ``upd_valid`` is low, and pipes must
qualify them with ``upd_valid``. The opcode is also loaded in reset and leaves reset as NONE.

Each pipe's ``upd_credit`` pulse is registered once in the top and delivered to the engine's
``upd_credit[p]`` one cycle later.

Counters
--------

Each pipe has a 48-bit hit counter and a 48-bit miss counter, fed by top flops that sample
``res{p}_valid`` and ``res{p}_hit``. A result with ``res_valid`` and ``res_hit`` counts a hit, and a
result with ``res_valid`` alone counts a miss. The counters wrap and are cleared by the core reset.

A 48-bit increment does not fit in one core cycle at the slow corner, so each counter is built as
four 12-bit segments. A registered flag marks a segment that is all ones, and a segment steps
only when the lower segments' flags and the increment are all set. The count is exact in every
cycle, so a read needs no correction.

The core reset reaches the counters through one flop per pipe, chained from pipe 0 to pipe 3
along the strip, so that each pipe's counters have a short reset net of their own. Pipe p's
counters therefore enter and leave reset p + 1 cycles after the rest of the top, which is well
inside the walk.

The read chain runs along the counters. A request (valid and 3-bit select) leaves the dispatch,
passes one register per pipe out to pipe 3, turns round and comes back through one register per
pipe. The stage whose pipe matches the select puts its counter value on the returning data as the
request passes. The value reaches the dispatch 8 core cycles after the request leaves it.

Size and timing
---------------

.. list-table:: Own logic at synthesis (Yosys and ABC, ASAP7 RVT, SS)
   :header-rows: 1

   * - Item
     - Count
   * - Cells
     - 5,383
   * - Flip-flops
     - 2,250
   * - Clock gates
     - 23

The counts leave out the partitions. The plan's 13,000 cells are placed cells, with the
spine's buffers along the full length of the outline and the repair and clock tree cells. We have
added nothing to reach that figure.

In a trial placement of the own logic alone, with repair but ideal clocks, the worst core-clock
path has 235 ps of slack at 0.9259 ns with RVT cells only, and the ring-clock paths have more
than 2 ns. The partitions were left out of that run, so paths that end at a partition pin were
not timed. Both figures are estimates and not results of the flow.
