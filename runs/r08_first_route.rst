r08: first clock trees, routes and whole sign-off runs of the partitions
=======================================================================

Both partitions went from synthesis to GDS with the new stages (commits acc590c to bfbb624) and each had a
whole sign-off run in func and shift. The figures are the flow's own at the slow corner after extraction,
then the sign-off command's verdicts.

==================================  ===============  ===============  ===============
Figure                              r08a bfc_pipe    r08b bfc_rebuild r08c bfc_rebuild
==================================  ===============  ===============  ===============
FSM extraction in synthesis         on               on               off
Stacked SRAMs                       abutted          abutted          one row apart
Setup WNS, A0, extracted            -27.2 ps         +27.7 ps         +34.6 ps
Hold WNS, extracted                 +1.6 ps          +3.0 ps          +4.8 ps
Router markers                      3                2                0
Utilization, routed                 53.55%           53.3%            53.5%
Register clock arrival (mean, SS)   366 ps           297 ps           298 ps
==================================  ===============  ===============  ===============

Sign-off misses:

* r08a: slack (setup/func/SS -27.2 ps, 12 endpoints into the key-table write data) and routing (three M4
  spacing markers). Every other check passed, clocks and IR drop included.
* r08b: structure (ten constant outputs not listed), rtl (15 registers of the controller differ from the
  RTL), routing (two M4 markers), and coverage and gatesim on a testbench run that was being rewritten.
* r08c: structure (the same ten outputs), electrical (one data pin at 323.5 ps against 320 ps) and clocks
  (ten token-register clock pins at up to 68 ps at the typical corner, against 60 ps).

Causes and fixes
----------------

* The rtl check compares the netlist with the RTL from any matching state. Yosys's FSM extraction treats the
  unused codes of the controller's 6-bit state register as free, so the default branch back to idle was lost
  and quiet_q, settle_q and state_q[0] differed there. Synthesis now runs with -nofsm at every level (r08c
  passes rtl).
* The markers sat at the lowest read pin (rd_out[0], 48 nm above the SRAM's edge) of the upper SRAM of each
  abutted stack, against the lower SRAM's M4 obstruction. The router left them after 64 iterations. Stacked
  SRAMs now stand one row (0.27 um) apart, and r08c routes clean.
* The pipe's worst path ran from a key-queue entry to u_key_b0's write data. That SRAM's clock arrived
  104 ps before the launching register, through a BUFx4 that drove the whole wire from the tap, so the early
  arrival cost setup. The target is now 50 ps early and the tap buffer a BUFx12.
* The routed pipe grew by 7,181 cells (tree, delay chains and about 1,600 hold buffers) to 53.55%, 0.55
  point over its window. Its core is widened from 150.12 to 154.44 um, which gives about 52% at the same
  cell area.
* The engine repairs with a 20% slew margin and clusters its tree leaves within 30 um (16 sinks), for the
  r08c electrical and clocks misses.

The SRAM clock arrivals in the engine came out between 53 ps late and 54 ps early (r08c): the long wire from
each tap dominates and the placement estimate did not see it. Hold repair covered the late ones.
