Flow classifier specification
=============================

The bfc block classifies packet flows by exact match for the security gateway. Each of four lookup pipes
takes a 120-bit flow key with a 16-bit tag, hashes the key three ways into three tables of 512 slots, and
XORs the three 16-bit slots into a 10-bit rule index and a 6-bit check. A read of the key table at that index
and a full compare of the key make the match exact. Keys that could not be placed in the tables are held in
a small spill table in flops, which each lookup searches as well.

A rebuild engine keeps the master list of rules and solves the tables of the inactive epoch. The top carries
updates to the pipes, flips the epoch, counts hits and misses, and connects the block to the host over a
32-bit ring. A0 closes at 1.08 GHz, and B0 is raised to 1.125 GHz by timing ECO on A0's routed database
(Requirements, Late change). B1 adds one change of function to B0's routed top, in spare cells and by metal
alone (Revision B1 below).

What the ports, frames and commands do, and how requests that meet are ordered, is specified in
:doc:`interface`.

Invariants
----------

The design holds four rules at all times (Requirements, Function):

* A lookup reads the tables and spill entries of one epoch only.
* An installed rule hits, from its table slots or from its spill entry. A rule is installed from its
  ACK_TABLE, ACK_SPILL or DONE response until its DELETE or a core reset.
* A rule whose DELETE the ring has acknowledged never hits again.
* The pipes flip only after all writes of a rebuild have landed.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - Level
     - Instances
     - Cells (planned, as placed)
     - SRAMs
   * - bfc_pipe
     - u_pipe0 to u_pipe3, one master, all placed R0
     - 19,300
     - 6 x fakeram7_256x32, 4 x fakeram_256x128
   * - bfc_rebuild
     - u_rebuild
     - 16,900
     - 4 x fakeram_256x128, 4 x fakeram_256x64
   * - bfc_top
     - top logic only
     - 8,900
     - none

The Requirements estimate 21,000 cells for the pipe, 19,000 for the rebuild engine and 13,000 for the top,
116,000 in all. We first set SPILL_N to 20, the top of its range, which brings the placed pipe nearest its
estimate (each entry costs about 343 cells). The levels still came out below their estimates with all
of their function in, so the planned sizes above are the placed counts of the first placement runs (r07a,
r07b and top02b in runs/), rounded. They add up to 4 x 19,300 + 16,900 + 8,900 = 103,000 cells before the
clock tree and hold repair. The SRAMs add up to 4 x 10 + 8 = 48. The sign-off size ceilings stay at twice
the Requirements' estimates.

Each SRAM sits behind a wrapper, one wrapper per macro type, and the macro inside it is named u_macro.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 8 20

   * - Instance
     - Wrapper
     - Macro
     - Outline (um)
     - Count
     - Holds
   * - u_tbl_t{0,1,2}_e{0,1}
     - bfc_sram_256x32
     - fakeram7_256x32
     - 8.36 x 42.0
     - 6 per pipe
     - table t of epoch e
   * - u_key_b{0..3}
     - bfc_sram_256x128
     - fakeram_256x128
     - 16.72 x 84.0
     - 4 per pipe
     - key table, bank b
   * - u_mkl_b{0..3}
     - bfc_sram_256x128
     - fakeram_256x128
     - 16.72 x 84.0
     - 4
     - master key list, bank b
   * - u_peel_t{0,1,2}
     - bfc_sram_256x64
     - fakeram_256x64
     - 16.72 x 42.0
     - 3
     - peel state of table t
   * - u_stack
     - bfc_sram_256x64
     - fakeram_256x64
     - 16.72 x 42.0
     - 1
     - peel stack

The macros have one port, a read latency of one cycle and no write mask. Their pins are on the left edge on
M4, their inputs need 50 ps of hold, and rd_out is unknown after a cycle without ce_in. Each has one typical
Liberty view, which we derate by 10% at all corners, so the timing and power figures that rest on a macro
are estimates. The wrapper forces ce low while scan_en is high.

The spill table has SPILL_N entries per pipe, planned at 16 and allowed from 8 to 20 (Requirements,
Function). It is the one sizing parameter of the design. We set it from the first placed pipe, to the value
that brings the placed pipe nearest 21,000 cells, which is 20 (15,172 cells at 8, 17,902 at 16 and 19,292
at 20, runs r02 and r01). Capacity after insertion failures follows it.

Lookup pipe
-----------

The pipe is eight register stages deep. Data flows from the key port on the north edge to the result port on
the south edge.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - L0
     - Port flops for key, tag and valid. The pipe's epoch is sampled here and travels with the lookup.
   * - L1
     - Hash stage 1. Spill compare: SPILL_N 120-bit equality tests, qualified by the entry's valid bit and by
       the entry's epoch being the lookup's epoch.
   * - L2
     - Hash stage 2, giving three 9-bit slot addresses and the 6-bit check. Spill match to rule index.
   * - L3
     - Read of the lookup epoch's three 256x32 tables at slot[8:1].
   * - L4
     - Slot select by slot[0], XOR of the three slots and check compare, giving the rule index and check_ok.
   * - L5
     - Key-table read of bank rule[9:8] at rule[7:0]. Only that bank is enabled.
   * - L6
     - Four-bank mux. The 128-bit word is registered.
   * - L7
     - 120-bit compare and valid bit, merge with the spill result, result flops.

The Requirements bound the latency at 12 core cycles, spill hit included. The four stages left over are
kept for wire stages that placement may call for. Adding one changes the latency given in
:doc:`interface`.

Two paths set the pipe's timing (Requirements, Known risks). The dependent read runs from table data through
the XOR and check to the key-table address, and then through the four-bank mux and the 120-bit compare. We
split it over L3 to L7 so that each SRAM address comes straight from a flop, and the XOR with the check, the
bank mux and the compare each get a cycle of their own. The key fans out to 33 hash trees, so the hash is
split into two stages and its second stage starts from a 120-bit register instead of the port flops.

Hash
~~~~

The hash (module bfc_hash) is shared by the pipes and the rebuild engine, and the reference model
(model/bfc_model.py) matches it bit for bit. It has two pipeline stages and no enable or reset.

#. x = key ^ seed, with the seed of the lookup's epoch.
#. a = S(x): a 4-bit S-box on each of the 30 nibbles, S = {C, 5, 6, B, 9, 0, A, D, 3, E, F, 8, 4, 7, 1, 2}
   (S[0] = C).
#. m[i] = a[i] ^ a[(i + 37) mod 120] ^ a[(i + 83) mod 120], for i = 0 to 119.
#. c = S(m), nibble by nibble with the same S-box. c is registered (stage 1).
#. out[j] = XOR over i of (HASH_MASK[j][i] & c[i]) for j = 0 to 32. h0 = out[8:0], h1 = out[17:9],
   h2 = out[26:18] and check = out[32:27] are registered (stage 2).

The masks are in rtl/bfc_pkg.sv and come from model/gen_hash_masks.py. Each seed is 120 bits, one per
epoch. The pipes and the engine each hold both seeds. After a core reset epoch 0 has SEED_RESET0 and epoch 1
has SEED_RESET1:

* SEED_RESET0 = 120'h0123456789abcdef0123456789abcd
* SEED_RESET1 = 120'hfedcba9876543210fedcba98765432

The S-box layers are there because an XOR-only hash gives the same hypergraph, shifted, under any seed,
so a new seed could not cure a failed rebuild. One S-box layer is not enough either. With one layer
followed by the XOR trees, the hash is a sum of per-nibble terms, each a linear function of its nibble's
S-box output. Take a product-structured rule set, such as a /24 times two protocols times two zones (1,024
rules). Its keys correspond one to one with the vectors of a 10-bit space (8 bits for the last address byte,
one for the protocol and one for the zone), and each table's slot is an affine function of that vector into
9 bits. Such a function sends at least two keys to each slot it reaches, so no slot has degree 1 and peeling
cannot start, whatever the seed. The mix step feeds each nibble of m from five nibbles of a (the offsets 37
and 83 straddle nibble boundaries), and the second S-box layer makes each nibble of c a nonlinear function
of bits from several key nibbles, which breaks the sum structure.

Tables and words
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Definition
   * - Slot of table t
     - h_t (9 bits). The table word is h_t[8:1], and h_t[0] selects the half (0 for bits 15:0, 1 for bits
       31:16).
   * - Slot value
     - {check[5:0], rule[9:0]}
   * - Table decode
     - v = T0[h0] ^ T1[h1] ^ T2[h2]. rule = v[9:0], and check_ok is v[15:10] == check.
   * - Key-table word
     - {valid, 7'b0, key[119:0]} in bank rule[9:8] at address rule[7:0]
   * - Spill entry
     - {valid, epoch, rule[9:0], key[119:0]}, in flops, one clock gate per entry
   * - Table hit
     - check_ok, and the key-table word is valid and holds the lookup's key
   * - Spill hit
     - the entry is valid, its epoch is the lookup's epoch and it holds the lookup's key

The key table is shared by both epochs. Each epoch has three table macros of its own, so writes to the
inactive epoch do not meet a lookup at an SRAM port. A spill hit and a table hit of one key name the same
rule, because a key is held by one rule at most.

All-zero tables decode any key to rule 0 with check 0, and key-table word 0 is invalid when all zero. A
lookup into SRAMs that have just been cleared therefore misses.

Updates in the pipe
~~~~~~~~~~~~~~~~~~~

The pipe takes update tokens in order from the spine, one per cycle at most. Only an in-place insert costs a
lookup slot, because the active epoch's tables are read by each lookup. The pipe lowers key ready for one
cycle, and the empty slot carries the table write down to L3. The other tokens write flops, the inactive
tables, or the key table.

Key-table words go through a short write queue per pipe and are written in a cycle in which L5 reads
another bank or none. Three of the four banks are idle in each cycle, so the queue drains without stalls in
normal traffic. A word that has waited too long behind a stream of lookups to one bank takes a forced
bubble. The Requirements allow no such bubble, so under a stream to one bank the design misses the
throughput target (see Budgets). The token codes, the queue and the credits that keep it
from overflowing are specified with the partition ports in :doc:`interface`. The stage logic is described
in :doc:`pipe`.

Rebuild engine
--------------

The engine owns three memories.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Memory
     - Macros
     - Contents
   * - Master key list
     - u_mkl_b0 to u_mkl_b3
     - One word per rule index: key (120 bits), valid, state (staged, table or spill, 2 bits) and spill
       entry (5 bits), which fill the 128 bits.
   * - Peel state
     - u_peel_t0 to u_peel_t2
     - Per slot: degree (6 bits), edge XOR of rule indices (10 bits) and shadow value (16 bits). Two slots
       per 64-bit word, one macro per table, addressed like the tables.
   * - Peel stack
     - u_stack
     - {rule, table} in peel order, four entries per word, 1,024 entries in all.

The shadows are the values held in the pipes' tables of the epoch that the peel state describes. Between
rebuilds that is the active epoch, and a slot has degree 0 only when no installed rule uses it. An in-place
insert relies on this. It writes a slot of degree 0, adds the rule's three edges and sends the whole 32-bit
table word built from the shadows, so the other half of the word is rewritten with its current value.

Commands arrive one at a time from the top. SEED sets the inactive seed, ADD stages a rule for the next
rebuild, INSERT places a rule at once in a free slot or a spill entry, DELETE removes a rule, and REBUILD
solves the inactive epoch from all valid rules and flips. READ is answered by the top and never reaches
the engine. The codes, checks and answers are in :doc:`interface`, and the engine's state machines in
:doc:`rebuild`.

Rebuild phases
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Phase, for 1,024 rules
     - Cycles
   * - Clear degree and edge XOR of all slots, keeping the shadows. 256 words, read then write, the three
       peel macros in parallel.
     - 512
   * - Add the three edges of each valid rule under the inactive seed. One read-modify-write per rule on
       the three peel macros in parallel (2,048), plus pipeline fill.
     - 2,100
   * - Peel. Find slots of degree 1, push {rule, table} and remove all three edges of the rule. The figure
       depends on the rule set and is an estimate for random keys.
     - 3,840
   * - Assign in reverse stack order. Each rule's own slot gets its shadow value, its three edges are added
       back, and a staged rule gets its KEY_WRITE. One read-modify-write per rule.
     - 2,100
   * - FILL all 256 words of the three inactive tables in all pipes.
     - 256
   * - Queue drain, FLIP, pipe drain, RETIRE.
     - 100
   * - Total
     - about 8,900

The limit is 12,000 cycles (Requirements, Function), so the estimate leaves about 3,100 cycles of margin.
The worst case measured is a rebuild in which each pipe looks up one bank in every cycle and the staged rules
come in runs of one bank along the assign order, so that each pipe in turn needs a forced bubble for every
word. The testbench's one_bank run measures 9,557 cycles for it.

Peeling removes all edges, so the assign pass adds each rule's edges back in the same read-modify-write.
When the flip lands, the peel state describes the new active epoch, and a later in-place insert sees the true
degrees.

Peel-state update
~~~~~~~~~~~~~~~~~

The Requirements fix the peel-state update at one cycle. The engine reads a word, computes the new word from
the macro's output within the following cycle and writes it back. A read of the same word issued while that
write is still in flight takes the new word from the write register instead of the macro. The path from
rd_out through the degree and XOR update to the write data is timed as a single-cycle path, and no multicycle
exception is allowed on it.

Failure handling
~~~~~~~~~~~~~~~~

A rebuild fails when peeling stops with edges left, or when an edge would take a degree past 63. The active
epoch is not touched by a failed rebuild. Shadows are only overwritten in the assign pass, which runs only
after peeling has succeeded, and no token reaches the pipes before it. Before it answers, the engine clears
the degrees and edge XORs again and adds back the edges of the rules in table state under the active seed,
so the peel state again describes the active epoch.

Two rules with one key stay unpeeled under any seed, because they share all three slots. At least one of
them is staged, since ADD and INSERT refuse a key that is already installed. On a failure the engine
compares the keys of the rules left unpeeled and answers DUPLICATE with a pair of them. Otherwise it answers
PEEL_FAIL, and the host sends a new SEED and REBUILD.

Top
---

The top has five parts. Their logic is described in :doc:`top`.

* The ring node at the west end, on ring_clk, takes frames for this block, forwards the others through a
  six-word elastic buffer and sends answers.
* Two crossings join the ring node and the core. A command goes from a ring-domain holding register with a
  request toggle, and a response comes back from a core-domain holding register with an acknowledge
  toggle. Each toggle passes through a bfc_sync, and the data stays stable in its register while it is read
  on the other side.
* The epoch controller holds the active epoch. On the engine's flip request it sends FLIP and RETIRE down
  the spine and reports the flip back to the engine.
* The update spine carries the engine's token stream to the pipes, one register stage per pipe tap, from
  the engine to pipe 0 and on to pipe 3. It is 183 bits wide (valid 1, op 4, rule 10, index 5, table 2,
  address 8, word 32, key 120, flag 1), so all pipes see the tokens in the same order. Credits come back
  registered once per pipe.
* The counters keep a 48-bit hit counter and a 48-bit miss counter per pipe, fed from flops of the top on
  res_valid and res_hit. They are read over a pipelined chain by the core side of the command crossing. In
  B1 they saturate and CLEAR_COUNTERS restarts them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Clock
     - func, A0
     - func, B0 (timing ECO)
     - shift
   * - clk
     - 0.9259 ns (1.08 GHz)
     - 0.8889 ns (1.125 GHz)
     - 10.0 ns (100 MHz)
   * - ring_clk
     - 4.0 ns (250 MHz)
     - 4.0 ns (250 MHz)
     - 10.0 ns (100 MHz)

The two clocks are asynchronous to each other, and neither is divided inside the block. The clock targets
hold at SS, 0.63 V and 100 C (Requirements, Clocks and modes).

* Setup uncertainty is 25 ps on clk and 120 ps on ring_clk, and hold uncertainty 8 ps on both, in all modes.
* Cells and nets are derated by 5% and the SRAMs by 10%.
* The two crossings are bounded by set_max_delay of one core period. The held data is sampled only after
  its toggle has passed two flops, so one core period leaves it settled well before it is used.
* The SRAM clock pins hang on the register tree with an early arrival that covers the macros' 50 ps hold.
  Buffering the SRAM inputs instead would cost about five hold buffers on each of the 804 SRAM inputs of a
  pipe (ce and we, 8 address bits and the write data, 6 x 42 + 4 x 138), about 4,000 cells.
* Each partition input is captured by a flop and each output comes from a flop, so the budgets between
  levels are wire and buffer only.

The port budgets are given with the ports in :doc:`interface`, and the constraints by mode in
:doc:`constraints`.

Resets
------

The block has two resets, rst_n for the core and rst_ring_n for the ring, both active low and asynchronous at
the pins. Each passes through a bfc_reset_sync of its own and is then used synchronously, because no ASAP7
scan flop has an asynchronous reset. The top registers the core reset once more for each partition's rst_n
pin. Each reset also passes through a bfc_sync into the other clock domain, so that each side of a crossing
learns when the other side is in reset. While a domain is in reset its ports accept nothing, and the other
domain's side of each crossing is cleared. Each key{p}_ready is held low by the reset register of pipe p, so
no key is taken at an edge at which that pipe is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset empties the rule set and leaves the ring node running.

* Spill entries become invalid, the key-table queues empty, the credits return to 8 per pipe, the spine and
  the pipe stages empty, the epoch goes to 0 and the seeds to their reset values. The counters clear.
* When the reset ends, the pipes and the engine write zero to all 256 words of each of their SRAMs. The
  walk takes 256 cycles, with all 48 macros in parallel. Key ready stays low until it is done.
* The ring node answers RESET for a command that was in flight across the crossing when the core reset
  came. Commands that arrive while the core is in reset or walking are answered BUSY.

After the walk, the all-zero tables decode any key to rule 0, whose key-table word is invalid, the master
key list holds no valid rule, and the all-zero peel state has shadows equal to the pipes' tables. The block
is then consistent with an empty rule set.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset keeps the rule set, the epoch and the counters.

* The ring node drops the frame it is receiving and stops forwarding, and words in its elastic buffer are
  lost. After the reset it discards words until it has seen an idle word.
* The core side clears its side of both crossings. A command still running in the core completes and
  takes effect, and its response is dropped. A response already on its way to the ring is lost. A READ
  that reaches the core after the reset is answered DATA while that command still runs.

The host repeats a command whose response it did not get. The outcome of each repeat is given in
:doc:`interface`.

Both resets
~~~~~~~~~~~

With both resets the rule set is emptied and the ring node restarts as after a ring reset alone. A command
in flight gets no answer, unless the ring side has already sent RESET for it before its reset began.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 8 ring_clk cycles (32 ns) with both clocks running. The binding
case is a core reset, which the slow ring side must see and act on before it ends. We add the steps as if
none overlapped, which bounds their real overlap.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - ring_clk cycles
   * - The core's reset synchronizer asserts and the core side of the crossings is cleared (at most four clk
       cycles, 3.7 ns)
     - 1
   * - The ring side's synchronizer of the core reset asserts. The first sampling edge may go metastable,
       then the value passes two flops.
     - 3
   * - The ring side's synchronizer of the acknowledge toggle flushes the cleared toggle, again one sampling
       edge and two flops
     - 3
   * - The ring side registers the RESET answer and clears its toggles
     - 1
   * - Total
     - 8

A ring reset is covered by the same length. The ring side's synchronizer and clear take four ring_clk
cycles, and the core side sees the reset and flushes its synchronizer of the request toggle within about
three clk cycles, less than one more ring_clk cycle. At A0 the minimum is 35 clk cycles (32 / 0.9259
rounded up), and at B0 it is 36.

Scan and clock gating
---------------------

The block has full scan. Chains do not mix the two clock domains, so no lockup latch is needed. The chains
are inserted in the flow, and the RTL leaves the partitions' scan_in pins unread and ties scan_out to 0.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Top scan pins
     - Chains
     - Clock domain
   * - [1:0], [3:2], [5:4], [7:6]
     - two per pipe, pipe 0 to pipe 3
     - clk
   * - [9:8]
     - rebuild engine
     - clk
   * - [10]
     - top
     - clk
   * - [11]
     - top
     - ring_clk

In shift mode scan_en is 1 and both clocks run at 100 MHz. Clock gates are the kit's ICG cell behind
bfc_clock_gate, with SE driven by scan_en, so gated flops shift. We gate the wide banks of enable-loaded
registers: spill entries, seeds, the crossing holding registers and the queue entries.

The SRAM wrappers hold ce low while scan_en is high, so a scan test does not write a macro. The flops hold
scan data afterwards, so a functional reset must follow a scan test.

Floorplan
---------

The outline is long and narrow, about 5:1, between the packet parser to the north and the policy engine to
the south (Requirements, Floorplan). The rebuild engine and the four pipes stand in a row, with the ring node
at the west end beside the rebuild engine. A south strip carries the update spine, the counters and the
clk trunk.

::

   north: key ports of pipe 0 to 3, each over its own pipe
   +----+---------+-+---------+-+---------+-+---------+-+---------+
   |ring| rebuild | | pipe 0  | | pipe 1  | | pipe 2  | | pipe 3  |
   |node| 145x145 | | 145x145 | | 145x145 | | 145x145 | | 145x145 |
   +----+---------+-+---------+-+---------+-+---------+-+---------+
   | south strip: update spine, counters, clk trunk               |
   +--------------------------------------------------------------+
   south: result ports of pipe 0 to 3, clk and rst_n at the centre

First cut
~~~~~~~~~

The numbers below are the first cut. The outlines will be corrected from the first placed run, and the
corrected figures are recorded in runs/ and in :doc:`floorplan`.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - bfc_pipe
     - bfc_rebuild
   * - Outline
     - 145 x 145 um (21,025 um2)
     - 145 x 145 um (21,025 um2)
   * - Macro area
     - 6 x 351.12 + 4 x 1,404.48 = 7,724.64 um2
     - 4 x 1,404.48 + 4 x 702.24 = 8,426.88 um2
   * - Macros in the outline
     - 36.7%
     - 40.1%
   * - Utilization target
     - 52%
     - 54%
   * - Left for cells and taps at the target
     - 3,208 um2
     - 2,927 um2

The macro areas come from the kit's outlines: 256x128 is 16.72 x 84.0 um, 256x64 is 16.72 x 42.0 um and
256x32 is 8.36 x 42.0 um. In a pipe the ten macros stand side by side in a middle band 84 um tall (the
height of a 256x128), 117.04 um of the 145 um width. They are mirrored so that their pins face the logic
channels. The north band holds the input flops, the hash and the spill compare, and the south band the
compare and the result flops. In the rebuild engine the master key list and the peel macros take the middle
band, the hash and state machines are north of them, and the update stream leaves at the south-east corner
toward the spine.

Five partitions of 145 um give 725 um. The rest of the roughly 765 um length holds the ring node and the four
channels between partitions, each at most 10 um wide. The height is 145 um of partition and the south strip
of at most 10 um, about 160 um with the edge margins. That makes the outline about 765 x 160 um, or 4.8:1.

The first cut will not hold as placed. Cell area grows 8 to 24% from the scan netlist to routing, which
takes the pipe from 52% to between 53.2% and 55.7% (36.7 + 15.3 x 1.08 and x 1.24) and the rebuild engine to
between 55.1% and 57.3%. Hold buffers on the SRAM inputs would add about 4,000 cells more, which is why the
SRAM clock pins arrive early instead. We therefore size the outlines from the first placed run with repair,
allow for the 4% of instances that the B0 ECO may add, and set SPILL_N against the placed count.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The first routed runs set the outlines (runs r08a and r09). The partitions' cores are sized so that the
routed cells, taps and SRAMs meet the utilization targets, and the top's outline follows from the
partitions, the ring column of 17.28 um, four channels of 2.376 um and the south strip of 9.72 um.

==============  ===================  ==============  ===================
Level           Die (um)             Die area        Routed utilization
==============  ===================  ==============  ===================
bfc_pipe        156.60 x 152.28      23,847 um2      51.89% (target 52%)
bfc_rebuild     139.32 x 152.28      21,216 um2      53.46% (target 54%)
bfc_top         795.744 x 166.32     132,348 um2     no target (the partitions cover 89.5% of the core)
==============  ===================  ==============  ===================

The ring column holds the ring node, both crossings, the core dispatch and the epoch controller. At
8.64 um its tracks ran short and the global router sent the ring clock on long detours (run top04), so it
is 17.28 um wide; it lies at the west end and is not a channel between partitions. Each pipe's counters
are held to the lowest eight rows of the strip under their pipe: left free, the placer drew all four into
the ring column, toward the end of their read chain, and res_hit of pipe 3 then crossed 490 um of the
strip (run top05). The outline is 4.8:1.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Ports
     - Pins
   * - North
     - key{p}_valid, key{p}_data, key{p}_tag, key{p}_ready, over pipe p
     - 4 x 138 = 552
   * - South
     - res{p}_valid, res{p}_hit, res{p}_spill, res{p}_rule, res{p}_tag over pipe p, and clk and rst_n at
       the centre
     - 4 x 29 + 2 = 118
   * - West
     - ring_clk, rst_ring_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, scan_en, scan_in,
       scan_out
     - 68 + 25 = 93

Partitions route on M1 to M6 and the top on M1 to M7, with M7 running north to south over the partitions.
The floorplan scripts and the corrected outlines are described in :doc:`floorplan`.

Power plan
----------

M8 and M9 carry the top's power mesh (Requirements, Floorplan). The mesh joins the partitions' M6 straps
through M7, and each partition carries a grid of its own on M1 to M6. The SRAM power used for IR analysis is the
Requirements' estimate at full rate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Power (estimate)
     - Per pipe
     - Rebuild engine
   * - 256x128
     - 4.5 mW
     - 4 (18 mW)
     - 4 (18 mW)
   * - 256x64
     - 2.5 mW
     - none
     - 4 (10 mW)
   * - 256x32
     - 1.5 mW
     - 6 (9 mW)
     - none
   * - Total
     -
     - 27 mW
     - 28 mW

The limit of 2% static IR drop per rail applies to the sum of the top's drop and a partition's drop, since
they add (Requirements, Targets). At 0.63 V that is 12.6 mV. A0 holds the sum to 1.85% (11.7 mV). B0's clock
is 1.125 / 1.08 = 1.042 times A0's, which raises dynamic power by 4.2%, and its ECO may add 4% of
the instances and more SLVT leakage, all on a grid frozen at A0. The A0 limit of 2% / 1.08 = 1.85% leaves
room for about 8%.

The top's grid, from flow/bfc_top/pdn.tcl:

=======  =========  ==========  =====================================================================
Layer    Width      Pitch       Use
=======  =========  ==========  =====================================================================
M1, M2   0.018 um   0.54 um     rails along the rows of the top's own cells
M5       0.12 um    5.4 um      vertical straps over the top's own cells
M6       0.288 um   5.4 um      horizontal straps over the top's own cells
M7       0.544 um   5.4 um      vertical straps over everything, with a V6 array on every partition M6
                                strap of the same net that they cross
M8       1.6 um     10.8 um     horizontal mesh
M9       1.6 um     10.8 um     vertical mesh; these straps are the top's supply pins
=======  =========  ==========  =====================================================================

Each pitch holds one VDD and one VSS strap. With M7 every 10.8 um and M8 and M9 every 21.6 um (top12) the
top's own drop read 1.79% at pipe 1, which with the pipe's 0.93% broke the 1.85% of A0. The drop lay in the
M7 and M8 runs between the M9 straps and the partitions' M6 straps. On the same floor plan and power, the
grid above read 0.54% in a static analysis of the placed top with the sign-off run's instance power
(runs/top_05_routed.rst, top13).

We share the limit out in build order. The partitions are routed first, and each one's worst drop per rail is
measured on that partition's routed database. The top's grid then gets the rest of the 1.85% at each
partition's connection. The IR-sum check adds the two drops per rail for the rebuild engine and for each of
the four pipe placements, on A0 and again on B0.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Item
     - Target
     - Measured by
   * - Core clock
     - A0 0.9259 ns, B0 0.8889 ns, setup and hold in all modes
     - signoff timing at the slow and fast corners with extracted parasitics and 5% OCV, and the flat timing
       script across the hierarchy
   * - Port budgets
     - as given in :doc:`interface`, unchanged from A0 to B0
     - signoff timing (port budgets and skew at the port registers)
   * - Cells as placed
     - pipe 19,300, rebuild 16,900, top 8,900 (planned from the first placement; Requirements estimate
       21,000, 19,000 and 13,000)
     - signoff size (ceiling twice the estimate) and the cell counts recorded in runs/
   * - SLVT
     - at most 28% of the cells of each partition and of the top. A0 closes at 20% or less to leave room for
       B0's Vt swaps.
     - SLVT count script on each level
   * - Utilization
     - pipe 52%, rebuild engine 54%, cells, taps and macros over the partition core, within one point on
       the routed A0 design
     - utilization check
   * - Top channels
     - at most 10 um wide
     - floorplan check in CI, with pin sides, keep-outs, macro orientation, chains and routing layers
   * - Static IR drop
     - 2% per rail for top and partition together, A0 held to 1.85%
     - signoff ir on each level, and the IR-sum check on A0 and B0
   * - Lookup latency
     - at most 12 core cycles, spill hit included
     - testbench FIGURE lookup_latency (worst accepting edge to res_valid)
   * - Throughput
     - one lookup per cycle per pipe, less one bubble per in-place insert. Not met under a stream of
       lookups to one key-table bank: each key-table word of that bank costs a forced bubble, 255 per pipe
       in a 1,024-rule rebuild. The key-table banks are single-port, and holding the words back instead
       would stall the rebuild past its bound.
     - testbench FIGURE stall_excess, at most 0, from the one_bank run, whose pipes stream one bank
       through inserts, deletes and rebuilds: for the worst pipe, the cycles after the walk with key ready
       low, less the in-place inserts counted from ACK_TABLE responses. The workload run reports its own
       count (0) without a figure.
   * - Rebuild of 1,024 rules
     - at most 12,000 core cycles
     - testbench FIGURE rebuild_cycles, the DONE count of the 1,024-rule rebuild, and the one_bank run's
       1,024-rule rebuild with each pipe on one bank and the staged rules in bank runs along the assign order
   * - Peel-state update
     - one cycle
     - signoff timing with no multicycle exception on the path, and murphi/peel_rmw.m for the forwarding
   * - B0 ECO
     - at most 4% of the instances added or moved in each partition and in the top
     - the ECO's sign-off configuration

Figures that later runs measure, such as placed cell counts, outlines and slack, are recorded in runs/.

Revision B1
-----------

B1 is B0's routed top with ECO-1 connected in spare cells by metal and vias alone. The partitions are B0's,
and so are the clocks and budgets. A0 and B0 keep wrapping counters and have no clear command. ECO-1 does
two things, as seen at the ports in :doc:`interface`:

* Each of the eight counters stops at all ones (2^48 - 1) instead of wrapping to zero.
* CLEAR_COUNTERS (opcode 8'h07, header only) restarts all eight counters at zero without a core reset and
  is answered ACK. Before it a saturated counter could only be restarted by a core reset, which empties
  the rule set.

The frozen RTL is not changed, so A0 and B0 still build from make. B1's RTL is the frozen RTL with
eco/b1/rtl.patch applied to a copy (make b1-rtl), design_b1.json names that copy, and B1's equivalence
reference is the copy synthesized as A0's top (make b1-synth). The patch touches the counters, the core
dispatch, the ring node's opcode check and the package. READ, the read chain and its timing, and the other
commands are unchanged.

* Saturation. A count's step path (valid_q through the step enables to segment 2) has the least slack of
  the counters, about 57 ps at 0.8889 ns on B0. We leave it alone and drop a result at the tap instead:
  valid_q takes res_valid only if the result's count will not be all ones after the current cycle. The
  lookahead is full_q[0] as it will be, full_q[1], full_q[2] and segment 3 all ones, because only a step
  of segment 0 can reach all ones. The decision is registered one step ahead in valid_q, and the step
  path gains no gate.
* Clear. The dispatch decodes CLEAR_COUNTERS when no walk and no engine command is running and registers a
  one-cycle pulse (counters_clear). The ACK is loaded into the response crossing from that pulse, one cycle
  after the decode, so that the decode stays off the path to the crossing's load enable. No other answer
  can be due in that cycle. The pulse is ANDed into the head of the counters' reset chain, so pipe p's
  counters clear p + 1 cycles after it, as after a core reset, and no other part of the core sees it.
* Opcode check. The ring node accepts 8'h07 with length 1 and passes it to the crossing like any other
  command.

The hand patch (eco/b1/bfc_top.tcl) builds the same logic from the spare types of the top's groups and
refers to registers, clock gates and partition pins, and to the two gates that drive the load enable and
send_q, which it finds from those pins. The pulse is ANDed into the dispatch's term for no answer due,
which both of those gates read. Synthesis merged pipe 0's counter reset flop
with rebuild_rst_n_q, since both took core_rst_n, so the patch gives the counters a spare flop of their
own and leaves rebuild_rst_n_q to the engine. The frame check reads frame_op_q[1] through a gate that
shows opcode 7 as REBUILD's 5, whose frame also has the header alone. That flop's hold path reads the
same net, so its D is built again from the header enable. Where a register's output is split, its scan
successor stays on the register, so B1 keeps every chain as it was.

.. list-table:: Spare cells of the hand patch
   :header-rows: 1
   :widths: 40 60

   * - Place
     - Cells
   * - counters of each pipe
     - 14: 8 NOR4, 2 AND4, 1 AND2, 1 AOI22, 1 INVx1, 1 BUFx2
   * - counter reset head, beside rebuild_rst_n_q
     - 4: 1 scan flop, 1 AND2, 1 BUFx2, 1 INVx2
   * - core dispatch and response crossing
     - 12: 1 scan flop, 1 NOR4, 1 NAND4, 4 AND2, 1 NOR2, 2 INVx1, 2 BUFx3
   * - ring node
     - 11: 1 NOR4, 4 AND4, 2 NAND4, 1 AOI22, 1 NOR2, 1 NAND2, 1 INVx1

Verification
------------

The testbench is written from this specification and :doc:`interface`. The reference model
(model/bfc_model.py) gives the expected answers and lookup results of the command scenarios in tests/cases/,
which model/gen_cases.py generates.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - +test=workload
     - Full lookup load on all four pipes through a 1,024-rule rebuild, deletes, inserts and a repeated
       DELETE. Prints the three figures and gives the activity for power.
   * - +test=product
     - A /24 times two protocols times two zones (1,024 rules) rebuilds with DONE, and all rules hit.
   * - +test=dr1
     - After a 1,024-rule rebuild and deletes, INSERT until FULL, then all installed rules hit.
   * - +test=duplicate
     - Installed and staged duplicates answer DUPLICATE, busy indices IN_USE, and a rebuild after the
       DELETE succeeds. An INSERT of a key that only a staged rule holds is placed, and the next REBUILD
       reports the pair.
   * - +test=delete_repeat
     - A repeated DELETE answers ACK and leaves the degrees of a shared slot intact.
   * - +test=peel_fail
     - A failed rebuild leaves the active epoch and its degrees intact, and later inserts place correctly.
   * - +test=spill
     - Spill entries fill up to FULL, are freed and reused, and move into the tables at a rebuild.
   * - +test=ring
     - Framing, aborts, pass-through order and latency, answers between foreign frames, back-to-back
       frames, and a ring reset at each word position of a frame.
   * - +test=core_reset
     - Core reset in mid-traffic and mid-command, the RESET answer, and a lookup in the first cycle that key
       ready is high. A ring reset while a REBUILD runs, then a counter READ whose data returns as the
       engine finishes: DATA for the READ and no answer for the REBUILD.
   * - +test=one_bank
     - A lookup stream to one key-table bank with key-table writes: forced bubbles, no queue overflow and
       the DELETE acknowledge. A 1,024-rule rebuild with pipe p on a rule of bank p in every cycle, once
       with the staged rules in bank runs along the assign order and once in random order, within 12,000
       cycles.
   * - +test=resets
     - Each reset at its minimum length, alone and together, from random start states and in each cycle of
       a transfer between the clocks. Core resets at three phases of a clk period under full traffic: key
       ready low at every edge at which a pipe is in reset.

The update protocol and the peel-state read-modify-write are model-checked in Murphi
(murphi/update_protocol.m and murphi/peel_rmw.m, run by make model). What they cover, what they leave out
and what they decided is described in :doc:`protocol_models`.

Scripts of the project cover the rest: a scan shift simulation through all chains, a four-state
simulation in which no control output is unknown after reset, flat timing across the hierarchy, the SLVT
count, the utilization check, the IR-sum check and the floorplan check. The review findings and the run
that covers each are listed in :doc:`design_review`.
