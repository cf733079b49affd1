top19: the top on the r13 partitions
====================================

The top was rebuilt from make (NUM_CORES = 8) on the views of the r13 partitions, with the committed flow
of commit b6c5bf9 (the top's SDC now bounds resets and crossings by the functional core period, still
925.9 ps in A0). The narrower pipe and engine move the die to 778.194 x 166.320 um (was 795.744), with
channels of 2.214 um between partitions and the south strip of 9.72 um.

==================================  ==============  ==============
Figure                              top18           top19
==================================  ==============  ==============
Die (um)                            795.744         778.194
Cells, routed (standard cells)      14,393          13,925
Hold buffers, routed                about 4,200     4,102
Detailed route                      0 markers       0 markers
ECO stage                           kept            kept
Setup / hold (sign-off)             +13.7 / +21.7   +26.0 / +9.8 ps
SLVT                                4.38%           4.70%
Power (sign-off)                    333.1 mW        332.5 mW
drc                                 32 M4.S.2       pass
==================================  ==============  ==============

The pipe's SRAMs now stand with no M5 strap within 0.5 um inside their pin edges (r13), and the top's drc
passes: the command notes that nothing fails under the pending row for M4.S.2, which is removed, and with
it the stand-in check's place in the sign-off story.

The ECO stage sized one register for slew (u_core_dispatch.spill_used_q[2], SDFHx1 to SDFHx2) and added 11
hold buffers (hold -16.1 to +10.5 ps in its own timing); it moved no register, so no synchronizer stage left
its partner. 14,699 untouched nets kept their wires exactly and one was routed again beside the changes.

Synchronizers were placed together by the placement step::

  synchronizer u_core_reset_sync.meta_q$_DFF_P_: both stages to (92.5, 6.8) um, first stage was at (84.9, 2.9) um
  synchronizer u_core_reset_to_ring.meta_q$_DFF_P_: both stages to (15.0, 49.9) um, first stage was at (15.8, 6.5) um

A first whole sign-off run without --record failed only levels (the pipe's run said FAIL, on one slew pin,
see signoff/pending, and the engine's GDS had been streamed again with a new time stamp after its run) and
record (the new outline). The run of record, started after the partitions' runs, gives SIGNOFF OPEN: 29 checks
pass and levels is open because the pipe's run is open (runs/signoff/bfc_top_summary.txt). The IR sum of the
runs of record passes (worst 1.67% on VSS, engine and top).

Not run here: B0 at the top (the B0 pipe needs the pipe's ECO first), and flat timing is in its own excerpt.
