r24: B1 on the mended top, the throughput figure, the top's port skew, and sign-off
====================================================================================

Run r24 continues r23 in the same clean clone beside the specification lock (/var/cache/rel23/main). The
partitions' layouts of r23 stand. The top at A0 and B0 was routed again through its ECO stage, and B1 was
made for the first time on the mended RTL.

B1's hand patch
---------------

ECO-1's hand patch (eco/b1/bfc_top.tcl) found each counter's segment registers as segment_q[3][bit]. In
r23's top netlist Yosys kept three of the four pipes' hit counters and all miss counters as four 12-bit words,
but stored pipe 3's hit counter as one 48-bit word, segment_q[0][0..47], and the stage stopped (FLW-0110).
The bits of that word are segment k at 12k to 12k+11: the fan-in cones of bits 12 to 23, 24 to 35 and 36 to
47 first take in full_q[0], full_q[1] and full_q[2], and bits 0 to 11 none of them. The patch now takes
either form and stops on any other (FLW-0113), commit bdd57a0. The top's rtl check, run alone on r23's A0
top, paired the 48-bit word without help (7 of 7 items, one compare point on random cycles).

The throughput figure
---------------------

The bench's FIGURE stall_excess came from the workload run, whose lookups spread over the four key-table
banks and never meet a forced bubble, so it read 0. It now comes from the one_bank run, whose pipes stream
one bank through inserts, deletes and rebuilds (commit 0e10914). There it reads 255 for every pipe: a
1,024-rule rebuild with each pipe on one bank writes 255 staged words of that bank, each through a forced
bubble. The Requirements allow only the in-place inserts' bubbles, so the target is missed, and the goal
stands in signoff/pending for the pipe and the top (and the top's levels check, which the pipe's open run
leaves open). The key-table banks are single-port SRAMs read by every lookup, so a stream that reads one
bank in every cycle leaves that bank no write cycle; holding the words back instead would stall the rebuild
past its 12,000-cycle bound. No fix was attempted in this layout.

The engine's runs record the figure too, so the engine's B0 release run of r23's record failed its record
check (255 against 0) and the engine's whole runs were made again with --record. The engine's A0 whole run
of r23 had also judged an earlier stream of the same database: its GDS was streamed again at 17:38 on
2026-12-26, after that run, and the top's levels check found the GDS unjudged.

The top's port skew
-------------------

The top's first A0 whole run failed one item::

    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/SS/clk: 0.057384 ns (at most 0.046295), pipe_rst_n_q[1]$_DFF_P_/CLK at 0.5356,
          mean 0.593; 2 of 6 port registers over

Since r23 each key{p}_ready port comes from its pipe's reset register through an AND gate (the mend of the
reset lag), so pipe_rst_n_q[p] is a port register. The tree builder placed those four registers by the pipes'
reset pins, on leaves 39.6, 57.4, 54.8 ps before and 6.3 ps after the clock's mean arrival at SS. The ECO
stage holds port registers to the mean, but its search went through buffers and inverters only, so it never
saw them (0 port registers over 40 ps in r23's log).

- With ECO_PORT_LOGIC set (the top's config.mk and B0's round), the search passes logic gates too. The
  partitions keep the buffer-only search: the wider search adds 2 registers in the pipe and 140 in the
  engine, none over the limit, and their ECO rounds found 0 port registers over it, so the new code does
  not run there and their layouts stand.
- Where no later tap lies within reach, the stage now puts clock buffers (BUFx2) in front of the register's
  clock pin, one a round, while it is over 20 ps before the mean and one more buffer keeps it within 20 ps
  after. The buffers' output nets are named apart from the buffers: the first A0 round named both alike,
  the written netlist then held a net and a cell of one name, and sign-off read the four nets as
  unextracted (parasitics: 4 of 16,369 nets). B0's first round stopped on a name that A0's round had
  taken; names are now checked before use.

The top's A0 round then put two buffers in front of pipe_rst_n_q[1] and two in front of pipe_rst_n_q[2],
which came to 16.7 and 16.3 ps before the mean at the slow corner (14.9 and 10.5 ps at the fast one). B0's
round, at 888.9 ps and a 38 ps limit, found pipe_rst_n_q[0] 39.7 ps early and put one buffer in front of
it (18.6 ps early after it). Both rounds routed with 0 markers.

============  ==========================================================================================
Level         Flow (flow/scripts/eco.tcl, then final and GDS)
============  ==========================================================================================
bfc_top A0    4 clock buffers, 1 cell to a faster Vt, 11 to slower Vts for hold; 46 new, resized or moved
              cells, 90 nets touched, 0 markers; 16,249 untouched nets kept their wires, 30 routed again
              beside the change; setup +19.5 ps, hold +18.6 ps in the flow's report
bfc_top B0    1 clock buffer, 6 cells to a faster Vt, 1 to a slower; 2 new, resized or moved cells, 0
              markers; setup +20.4 ps, hold +20.0 ps at 888.9 ps in the flow's report
bfc_top_b1    ECO-1's hand patch on B0's top: 89 spares taken, 0 cells added, moved, resized or removed,
              0 markers, 27 untouched nets routed again beside the change, 16,168 kept their wires
============  ==========================================================================================

The stages ran in the clone by make, with the partitions' ECO targets held as built (make -o), since
eco.tcl had changed and their rounds are unchanged by it (above). B1's synthesis was held too: config.mk
gained only ECO_PORT_LOGIC, which synthesis does not read.

Results
-------

Whole runs with --record in the clone (reports under its build/signoff, excerpts in runs/signoff/r24_*)::

    bfc_pipe        SIGNOFF OPEN   open: goals (bench_stall_excess 255)
    bfc_pipe_b0     SIGNOFF OPEN   open: goals
    bfc_rebuild     SIGNOFF PASS   (release run PASS)
    bfc_rebuild_b0  SIGNOFF PASS   (release run PASS)
    bfc_top         SIGNOFF OPEN   open: levels (bfc_pipe OPEN), goals
    bfc_top_b0      SIGNOFF OPEN   open: levels, goals
    bfc_top_b1      SIGNOFF FAIL   failed: equiv, rtl; open: levels, goals

==================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure              pipe A0     pipe B0     engine A0   engine B0   top A0      top B0      top B1
==================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
setup slack         +61.7 ps    +24.7 ps    +58.8 ps    +21.8 ps    +19.5 ps    +23.2 ps    +16.0 ps
hold slack          +1.1 ps     +1.1 ps     +8.6 ps     +8.6 ps     +16.1 ps    +16.1 ps    +17.1 ps
port skew           17.7 ps     17.7 ps     30.2 ps     30.2 ps     39.7 ps     24.0 ps     23.0 ps
IR drop             0.47%       0.49%       0.62%       0.65%       0.74%       0.75%       0.75%
power               68.82 mW    70.54 mW    56.01 mW    57.15 mW    335.21 mW   343.41 mW   343.41 mW
mutants             30/30       30/30       29/30       29/30       27/30       26/30       27/30
control mutants     19/20       19/20       18/20       18/20       20/20       20/20       20/20
==================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Flat timing (scripts/flat_timing.sh, both corners, func and shift): worst setup +13.3 ps at A0, +17.0 ps at
B0 and +16.0 ps at B1, each on a path into a partition; worst hold +2.1 ps inside a partition at FF at all
three. The project's other checks passed at A0 (scan shift, four-state run, SLVT, utilization, channels, IR
sums, nested-macro DRC), B0 (ECO budget: the top added 2 cells, 0.013%; unchanged grid; scan shift; SLVT; IR
sums) and B1 (scan shift, SLVT, four-state run on B1's RTL, the counters' unit bench on B1's routed netlist).
The counters' unit bench first stopped on the same 48-bit counter as the hand patch
(scripts/counters_netlist.py now takes both forms, commit 71748f1).

New survivor: the top's B0 run left mutant 2 (rtl/bfc_ring_node.sv:322, send_active_q stuck at 0) alive, which
the A0 run of the same RTL and bench caught. It has no test that kills it in every draw yet.

B1 fails two checks
-------------------

B1's whole run failed rtl and equiv::

    FAIL  equiv   fail registers: 69 of 2264 registers' next states differ from the synthesised netlist:
                  g_counters[1].u_counters.return_out_data[38] ... (points.txt: u_core_dispatch.wanted_engine_q,
                  pipe 1's and pipe 3's counter words and read-chain data, unmatched or differing)
    FAIL  rtl     fail registers: 1 of 2271 registers' next states differ from the RTL:
                  u_core_dispatch.wanted_engine_q

- **rtl: the hand patch leaves wanted_engine_q as A0 has it.** Since r23 the dispatch sets wanted_engine_q
  when an engine command starts. In B1's RTL a CLEAR_COUNTERS starts none, so the flag holds. The hand
  patch gates engine_cmd_valid and engine_pending_q with the CLEAR's decode, but not the flag's set term, so
  in the layout a CLEAR sets the flag. By our reading of the RTL it is not seen at the ports from reachable states (a CLEAR runs only
  with no engine command pending, and the flag matters only when that command ends), but the check compares
  each register's next state from any matching state, and it is a fault of the patch. The flag's D must keep
  its Q while the CLEAR's decode is high: a mux of two gates and an inverter at the dispatch, where the spares
  allow it.
- **equiv: the two syntheses group the counters differently.** B1's reference netlist is B1's RTL
  synthesized afresh, and Yosys grouped some counter words there otherwise than in A0's netlist, on which B0
  and B1 are built, so pipe 1's and pipe 3's counter registers and the read-chain data behind them could not be
  paired. Declaring each count's segments as registers of their own in bfc_counters, so that neither
  synthesis can join them, would remove this, but it changes the frozen RTL and needs a new A0 layout.

Neither was mended in r24, and B1 is not signed off. Its other 26 checks passed, the frozen base layers among them (0 cells added, moved, resized or removed; 289 nets routed again).

Not run
-------

The release runs of the pipe and the top at A0, B0 and B1 (a release run admits no open item, so none could
pass while the throughput miss stands). The first releases of the pipe at A0 and B0 were started and stopped
when the miss was recorded. The A0 top's release run was not started, for time.
