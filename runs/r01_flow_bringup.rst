r01: bringing up the partition flow on bfc_pipe
===============================================

The first pass ran the pipe at SPILL_N = 16 through the project's own stages, on a 150.12 um square die. Four
faults stopped it before a placed database came out. None of them was in the design.

* The floorplan stage stopped in open_stage::

    [ERROR ODB-0139] Missing track structure for layer M1.

  set_routing_layers ran before make_tracks. The loader now sets routing layers only when the block has
  tracks, and the floorplan stage sets them right after make_tracks.

* The power grid stage stopped in its own check::

    [WARNING PSM-0039] Unconnected instance u_key_b0.u_macro_5/VDD at location (1.161um, 74.634um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

  These are the 30 tie cells that repair_tie_fanout adds beside the SRAMs' constant inputs. They are not
  placed yet, so they touch no rail. The grid stage now checks with -floorplanning (grid, SRAMs and taps),
  and the placement stage repeats the full check once every cell is placed.

* Chain stitching stopped::

    [ERROR FLW-0040] scan_out[0] is driven by _27602_, not by a tie cell

  buffer_ports had put an output buffer between the tie cell and the port. The stitch now removes the tie
  cell behind the port buffer and drives the buffer from the last flop.

* After a failed stage, make removed 3_pdn.odb and 4_scan.odb as intermediate files. The Makefile now
  declares every target secondary.

With these fixed the pipe placed with all targets met:

=========================  ==========
Figure                     r01
=========================  ==========
Cells (no taps, SRAMs)     17,902
Flops                      5,023
Setup WNS, SS              +151.4 ps
Setup WNS, SS, B0          +114.4 ps
Hold WNS, FF (no repair)   -6.7 ps
Utilization, placed        50.57%
SLVT                       9.5%
=========================  ==========

The worst setup path ran from scan_en to the SE pins of the scan flops (see r05). Hold was not repaired.
