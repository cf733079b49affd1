r03: first placement of the rebuild engine
==========================================

The rebuild engine ran through the same stages on the pipe's first outline (150.12 um square) with a setup
margin of 20 ps. It met A0 at placement and missed B0 by 9.5 ps::

    u_spill.used_count[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  866.2  838.7   27.5 (MET)
    u_tokens.upd_key[24]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  877.0  840.7   36.4 (MET)

The worst path starts at u_rule_pipe.k_rule[8], which selects the master-list bank, and fans out to 77 loads
behind two buffers (232 ps), then runs eleven gates of decode and count logic into the 5-bit spill counter::

    76.1   76.1 ^ u_rule_pipe.k_rule[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    74.2  150.3 ^ place2269/Y (BUFx5_ASAP7_75t_L)       fanout 27
    81.9  232.2 ^ place2265/Y (BUFx6f_ASAP7_75t_L)      fanout 50
   109.0  504.4 ^ _19384_/Y (AND4x1_ASAP7_75t_SL)       slew 180 ps
    15.3  838.7 ^ _27867_/Y (NOR2x1_ASAP7_75t_R)

repair_timing stopped once every path had the 20 ps margin, which leaves nothing for the skew of the clock
tree. We raised SETUP_MARGIN to 50 ps for both partitions. The engine's RTL changed before the next run, so
this path does not recur as such (r04).

=========================  ==========
Figure                     r03
=========================  ==========
Cells                      16,397
Flops                      2,151
Setup WNS, SS              +27.5 ps
Setup WNS, SS, B0          -9.5 ps
Hold WNS, FF (no repair)   -2.4 ps
Utilization, placed        49.13%
SLVT                       17.9%
=========================  ==========
