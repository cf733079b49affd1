r12: B0 headroom on A0's routed databases
=========================================

We timed A0's routed levels with the functional core clock at B0's period, 888.9 ps instead of 925.9 ps,
to size the B0 ECO rounds. The databases are those of the current make build: the pipe with its route
stage's ECO kept, the rebuild engine as routed (its ECO changed nothing) and the top with its ECO kept.

::

   build/bfc_pipe/logs/eco.log:    eco: after the ECO, setup 81.8 ps, hold 1.7 ps
   build/bfc_pipe/logs/eco.log:    eco: the ECO's layout is kept
   build/bfc_rebuild/logs/eco.log: eco: nothing changed, so the routed input stands
   build/bfc_top/logs/eco.log:     eco: after the ECO, setup 13.7 ps, hold 14.4 ps
   build/bfc_top/logs/eco.log:     eco: the ECO's layout is kept

``make b0-headroom`` (scripts/b0_headroom.sh) runs scripts/flat_timing.tcl with CORE_PERIOD_PS=888.9 for
each level, in func and shift, at SS and FF. Each session uses the routed netlist, the flow's SPEF, 5%
derates and 10% on the SRAMs. Each partition is timed alone with its own SDC, which gives its own paths and
its port paths against A0's port budgets. The top is timed flat with both partitions under the top's SDC,
which gives the three classes (inside a partition, across a boundary, top only). For the A0 column the same
script ran on the same databases with ``--period 925.9`` (build/b0_headroom_a0). Every session linked
without warnings and found parasitics on every loaded net, and every func session logged
``clock clk period 888.900024 ps``.

As a check of the method, the pipe and the engine before their ECO stage gave exactly the figures of r09a
and r09b's sign-off at 925.9 ps (pipe +113.1 ps setup, +1.6 ps hold; engine +55.9 ps, +4.2 ps).

Results
-------

Worst slack in ps. Setup is func at SS, and hold is func at FF, the worse corner at every level. TNS and
the count of failing endpoints are at B0. Every func setup figure moved by exactly 37.0 ps, and hold and
shift were the same at both periods, to the 0.1 ps.

===========  =========  =========  =========  =======  =======  =======
Level        Class      Setup, A0  Setup, B0  Failing  TNS, B0  Hold
===========  =========  =========  =========  =======  =======  =======
bfc_pipe     partition  +113.3     +76.3      0        0.0      +1.7
bfc_pipe     port       +203.8     +166.8     0        0.0      +7.3
bfc_rebuild  partition  +55.9      +18.9      0        0.0      +4.2
bfc_rebuild  port       +127.4     +90.4      0        0.0      +11.8
bfc_top      partition  +56.0      +19.0      0        0.0      +1.9
bfc_top      crossing   -13.5      -50.5      2        -78.7    +11.7
bfc_top      top        +91.2      +54.2      0        0.0      +21.7
===========  =========  =========  =========  =======  =======  =======

At FF, func setup keeps at least 273.8 ps in every class. In shift, setup keeps at least 542.5 ps (top
class) and hold at least +1.9 ps (FF, pipe's own paths). Nothing else fails at either corner or in either
mode.

The worst B0 setup paths, func, SS (build/b0_headroom/summary.txt):

::

   bfc_top  crossing   -50.5  scan_in[6] -> u_pipe3/u_update.token_rule[7]$_DFF_P_/SI
   bfc_top  crossing   -28.2  u_pipe3/upd_credit$_SDFF_PN0_/QN -> credit_q[3]$_SDFF_PN0_/D
   bfc_top  crossing   +41.4  scan_in[7] -> u_pipe3/u_update.token_index[2]$_DFF_P_/SI
   bfc_top  crossing   +48.5  scan_in[5] -> u_pipe2/u_update.token_index[2]$_DFF_P_/SI
   bfc_top  crossing   +92.0  u_pipe3/res_hit$_SDFF_PN0_/QN -> scan_out[6]
   bfc_top  partition  +19.0  u_rebuild/u_rule_pipe.h2_valid$_SDFF_PP0_/QN -> u_rebuild/u_mkl_b0.u_macro/wd_in[96]
   bfc_top  partition  +23.0  u_rebuild/u_rule_pipe.h2_valid$_SDFF_PP0_/QN -> u_rebuild/u_mkl_b0.u_macro/wd_in[43]
   bfc_top  partition  +25.8  u_rebuild/u_rule_pipe.h2_valid$_SDFF_PP0_/QN -> u_rebuild/u_mkl_b0.u_macro/wd_in[125]
   bfc_top  partition  +29.2  u_rebuild/u_ctrl.state_q[3]$_SDFFE_PP0P_/QN -> u_rebuild/u_tokens.upd_key[116]$_SDFF_PP0_/D
   bfc_top  partition  +31.3  u_rebuild/u_ctrl.state_q[3]$_SDFFE_PP0P_/QN -> u_rebuild/u_mkl_b0.u_macro/addr_in[0]
   bfc_top  top        +54.2  u_core_dispatch.walk_q$_SDFFE_PN1P_/QN -> u_rsp_crossing.held_data_q[43]$_SDFF_PP0_/D
   bfc_pipe partition  +76.3  l4_rule_q[8]$_DFF_P_/QN -> u_key_b3.u_macro/wd_in[111]
   bfc_pipe port       +166.8 rst_n -> res_rule[3]$_SDFF_PN0_/D

What B0 needs
-------------

Only two endpoints fail, both in the crossing class at SS and both on pipe 3:

* u_pipe3/upd_credit to credit_q[3] is a functional path. The pipe's part is 175.7 ps from its clock pin to
  its output buffer, against a 400 ps output budget. The top then spends 511.7 ps on five placement buffers
  (BUFx3 and BUFx5, 68 to 103 ps each) and an AND2 before the credit register. Sizing those buffers or
  moving credit_q[3] toward pipe 3 is a top-only ECO of a few cells.
* scan_in[6] to u_pipe3/u_update.token_rule[7] SI is the func-mode check of a scan input, with its 10 ps
  budget counted from the flat design's mean clock arrival, the clock pin of
  u_pipe1/u_spill.gen_entry[17].key_q[113] at 671.0 ps. The path runs through six placement buffers at the
  top and then pipe 3's hold buffers on SI. It already fails at A0 (-13.5 ps), so it needs a decision of
  its own in addition to the ECO.

The next margins are small but positive. The engine's path into the SRAM write data of u_mkl_b0 keeps
18.9 ps alone and 19.0 ps in the top. The pipe keeps 76.3 ps alone, and no pipe path is among the five
worst of the flat partition class (the fifth keeps 31.3 ps), so the pipe master needs no setup ECO for B0.
Hold does not change with the period, so the ECO rounds only need to keep the FF hold figures above zero
(the pipe's +1.7 ps is the tightest).

Not checked
-----------

* The top's maximum delays on the resets and the clock crossings stay at 925.9 ps in constraints/bfc_top.sdc,
  since they do not follow CORE_PERIOD_PS. These paths lie among the top's own cells, because the ring
  domain and the reset synchronizers are in the top. At A0 the top class keeps +91.2 ps, so with the bound
  at 888.9 ps each of them would keep at least +54.2 ps. That bound itself was not timed.
* This is not a sign-off run. The views-based sign-off of the top was not run at 888.9 ps.
* The SRAM timing rests on the kit's typical-only fakeram views, so every figure that involves an SRAM
  (the engine's and pipe's worst inside paths among them) is an estimate.
* The flow's final report of the top (build/bfc_top/reports/final.rpt) shows -814.5 ps from scan_en to a
  ring-domain clock gate in u_cmd_crossing. The flow leaves scan_en free, so that path is not timed here,
  where scan_en is held per mode. We did not look into it further.
