top03: partitions and top placed again from the committed RTL
=============================================================

After the rebuild engine's last RTL change, both partitions were placed again (make place-bfc_pipe
place-bfc_rebuild), their abstracts written in one session a corner, slow, typical and fast (make abstracts),
and the top placed on them (make place-bfc_top report-bfc_top). The partitions' figures did not move from
r07a and r07b.

From build/bfc_top/reports/figures.txt::

    setup_wns_ps -475.0            (scan_en free, the shift paths into the partitions)
    func_setup_wns_ps 11.1
    func_hold_wns_ps 3.3
    b0_func_setup_wns_ps -25.9
    cells 8885
    slvt_pct 6.1

==========================  ==========  ==========
Figure                      top02b      top03
==========================  ==========  ==========
Setup WNS, func, A0         +12.8 ps    +11.1 ps
Setup WNS, func, B0         -24.2 ps    -25.9 ps
Hold WNS, before repair     +3.2 ps     +3.3 ps
Cells (own logic)           8,920       8,885
==========================  ==========  ==========

The worst func path is still the merged partition reset register (P-2 in the review table). The clocks are
ideal and the partition views come from placed databases, so these are placement estimates. Hold is not
repaired and nothing is routed.
