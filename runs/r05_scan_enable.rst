r05: the scan enable tree in the flow's timing
==============================================

The flow leaves scan_en free, so that the shift paths get hold repair later. The price is that scan_en is
timed at the functional period into the SE pin of all 5,555 scan flops. After a change to the pipe's RTL the
pipe's worst setup path became this tree, and it hid the functional paths::

    250.0  250.0 v input external delay
     44.8  300.7 v input169/Y (BUFx12_ASAP7_75t_R)
    124.3  481.0 v place3843/Y (BUFx6f_ASAP7_75t_L)
    133.9  666.7 v place3769/Y (BUFx10_ASAP7_75t_L)   fanout 68
     91.5  758.2 v place3768/Y (BUFx2_ASAP7_75t_L)    fanout 17
    -63.9  837.0   library setup time (SE)
            77.9   slack (MET)

Sign-off holds scan_en low in func, where this path does not exist, and times it at 10 ns in shift. We did
not change the constraints. The report stage now gives both views: the flow's, with scan_en free, and the
functional one, with scan_en held low as sign-off holds it. The functional view is the one held to the
placement goal.

=====================================  ============  ===========
bfc_pipe, SPILL_N = 20                 scan_en free  scan_en low
=====================================  ============  ===========
Setup WNS, SS, A0                      +77.9 ps      +195.4 ps
Setup WNS, SS, B0                      +40.9 ps      +158.4 ps
=====================================  ============  ===========

In the functional view the pipe's worst paths are its port paths (key_ready, res_hit) and the key-table
write data, each with more than 150 ps to spare at B0.
