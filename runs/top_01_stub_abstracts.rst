top_01: top floorplan and placement on stub partitions
=====================================================

Before the partitions had placed databases, we brought up the top's stages on stand-in partitions. Each
stand-in had the partition's ports (taken from its synthesized netlist), a flop behind every input and in
front of every output, the partition's own pin sides and an outline of 150.12 um square. Its LEF and its slow
and fast Liberty views were written by flow/bfc_top/abstract.tcl, as the real ones are. None of these figures
describe the design. They only show that the stages run end to end.

The first pass stopped while stitching the top's own chains::

    [ERROR FLW-0061] scan_out[10] is driven by _11097_, not by a tie cell

Synthesis had put a buffer between the tie cell and scan_out[10], and buffer_ports later added another. The
stitch now walks back from the port through buffers to the tie cell, removes the whole string and drives the
port from a new buffer on the last flop. The top's scan inputs, which the RTL leaves unread, get their port
buffers in the same step.

=========================  =================  ==================
Figure                     top_01, stopped    top_01, after fix
=========================  =================  ==================
Outline                    771.98 x 164.16    771.98 x 164.16 um
Stage reached              global placement   placed, repaired
Top cells (no taps)        not counted        9,026
Setup WNS, SS              not timed          +15.8 ps
Setup TNS, SS              not timed          0.0 ps
=========================  =================  ==================

Setup was taken with scan_en free. Hold was not repaired or judged.
