top_02: top placement on the partitions' placed abstracts
=========================================================

The top ran from synthesis to placement with repair against abstracts of the placed partitions of r07
(pipe 152.28 um square, rebuild engine 139.32 x 152.28 um). The views come from the placed databases with
ideal clocks and estimated parasitics, so every timing figure here is an estimate. Two faults stopped the
first passes.

* The constraint check after global placement found nine unconstrained endpoints::

    Warning: There are 9 unconstrained endpoints.
      u_core_dispatch.rsp_data_q[26]$_DFF_P_/D
      ...
      u_core_dispatch.rsp_status_q[5]$_DFF_P_/D

  Inside the rebuild engine, rsp_data[31:26], rsp_status[5:3] and upd_op[3] are tied low, so its timing
  model has no arc to them and the top's registers behind them see no arrival. The run used the top SDC
  with a set_case_analysis 0 on those ten pins added. That line is not yet in constraints/bfc_top.sdc.

* The shared placement stage stopped in repair::

    [ERROR RSZ-0025] max utilization reached.

  Its utilization cap of 75% counts the partitions, which cover about nine tenths of the top's core. The
  same pass showed a setup WNS of -480 ps, all on paths from scan_en into the partitions' scan enable
  trees. The top now has its own placement stage with no cap, and it repairs setup with scan_en held low,
  which is how func is signed off. Shift runs at 10 ns.

========================  ==================  ====================
Figure                    top_02, first pass  top_02, final
========================  ==================  ====================
Outline                   769.82 x 166.32 um  769.82 x 166.32 um
Stage reached             global placement    placed, repaired
Setup WNS, SS, func       not reached         +12.8 ps
Setup TNS, SS, func       not reached         0.0 ps
Setup WNS, SS, scan_en    -480.2 ps           -463.4 ps
free
Setup WNS, SS, func, B0   not reached         -24.2 ps
Hold WNS, FF (no repair)  not reached         +3.2 ps
Top cells (no taps)       not counted         8,920
Flops                     2,250               2,250
SLVT                      not counted         6.1%
========================  ==================  ====================

The worst func path ends at u_pipe3/rst_n::

    g_counters[0].u_counters.rst_out_n$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)     53.3
    ...
    u_pipe3/rst_n (bfc_pipe)                                              494.8
    library setup time                                                   -393.3
    slack (MET)                                                            12.8

Synthesis merged the four pipe reset registers, the rebuild engine's and the first counter's reset register
into one flop, because they all register the same signal. That flop sits at the west end of the strip and
drives pipe 3 across about 600 um. Separate registers placed beside each pipe would take this path off the
top of the list.

A global route of the placed database (scratch, not a flow stage) ran with no overflow. Usage was 28.5% on
M4 and 19.2% on M6, the layers that carry the strip's east-west wires, and func setup read +20.3 ps.

Not checked here: hold with the fast views (the loader reads the slow partition views into both corners),
the clock tree, routing, IR drop and sign-off. The top's own cells take 1,372 um2 (taps left out) in the ring
column, the strip and the north band. The report's utilization of 91.57% includes the partitions.
