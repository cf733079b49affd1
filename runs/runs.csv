run,level,commit,stage,view,wns_ps,tns_ps,hold_ps,b0_wns_ps,overflow,drc,cells,utilization_pct,slvt_pct,record
r01,bfc_pipe,uncommitted,placed,scan_en free,151.4,0.0,-6.7,114.4,0.0993,not routed,17902,50.57,9.5,r01_flow_bringup.rst
r02a,bfc_pipe,uncommitted,placed,scan_en free,118.1,0.0,-10.5,81.1,0.0986,not routed,15172,47.78,16.1,r02_spill_n.rst
r02b,bfc_pipe,uncommitted,placed,scan_en free,176.0,0.0,-5.8,139.0,0.0997,not routed,19292,51.95,12.6,r02_spill_n.rst
r03,bfc_rebuild,uncommitted,placed,scan_en free,27.5,0.0,-2.4,-9.5,0.0990,not routed,16397,49.13,17.9,r03_rebuild_first.rst
r04a,bfc_pipe,uncommitted,placed,scan_en free,190.7,0.0,-10.9,153.7,0.0994,not routed,19251,50.48,12.5,r04_outlines.rst
r04b,bfc_rebuild,uncommitted,placed,scan_en free,52.4,0.0,-6.5,15.4,0.0990,not routed,17081,53.27,18.0,r04_outlines.rst
r04c,bfc_rebuild,uncommitted,placed,scan_en free,58.2,0.0,-7.4,21.2,0.0994,not routed,17196,52.71,17.9,r04_outlines.rst
r05,bfc_pipe,uncommitted,placed,scan_en low,195.4,0.0,-10.6,158.4,0.0991,not routed,19287,50.52,12.4,r05_scan_enable.rst
r06,bfc_pipe,uncommitted,global placement,scan_en free,71.9,0.0,,,0.0991,not routed,18561,,17.7,r06_checks.rst
r06,bfc_rebuild,uncommitted,synthesis,,,,,,,,16975,,19.9,r06_checks.rst
r06,bfc_top,uncommitted,synthesis,,,,,,,,7305,,9.4,r06_checks.rst
r07a,bfc_pipe,uncommitted,placed,scan_en low,195.4,0.0,-10.6,158.4,0.0991,not routed,19297,50.53,12.4,r07_placement.rst
r07b,bfc_rebuild,uncommitted,placed,scan_en low,85.8,0.0,-8.0,48.8,0.0988,not routed,16882,52.58,17.5,r07_placement.rst
top01,bfc_top,uncommitted,placed (stub partitions),scan_en free,15.8,0.0,,,,not routed,9026,,,top_01_stub_abstracts.rst
top02a,bfc_top,uncommitted,global placement,scan_en free,-480.2,-40446.1,,,,not routed,,,,top_02_placement.rst
top02b,bfc_top,uncommitted,placed,scan_en low,12.8,0.0,3.2,-24.2,0 (global route),not routed,8920,91.57,6.1,top_02_placement.rst
top03,bfc_top,1be265a,placed,scan_en low,11.1,0.0,3.3,-25.9,,not routed,8885,91.56,6.1,top_03_rerun.rst
r08a,bfc_pipe,bfbb624,routed,func (sign-off),-27.2,-116.4,1.6,,,3,26511,53.55,10.45,r08_first_route.rst
r08b,bfc_rebuild,bfbb624,routed,func (sign-off),27.7,0.0,3.0,,,2,,53.3,,r08_first_route.rst
r08c,bfc_rebuild,7583f15,routed,func (sign-off),34.6,0.0,4.8,,,0,,53.5,,r08_first_route.rst
r08d,bfc_rebuild,d12e6c8,routed,flow extraction,-29.4,-81.7,5.7,,,0,,53.2,,r08_first_route.rst
r09a,bfc_pipe,4bb8b69,routed,func (sign-off),113.1,0.0,1.6,,,0,25960,51.89,10.94,r09_partitions_routed.rst
r09b,bfc_rebuild,4bb8b69,routed,func (sign-off),55.9,0.0,4.2,,,0,18516,53.46,17.44,r09_partitions_routed.rst
top04,bfc_top,a64f53c,routed (diagnostic),scan_en free,-1343.7,-212474.5,-1456.3,,3 (global route),0,,92,,top_04_first_route.rst
top05,bfc_top,uncommitted,global route,scan_en low,-68.0,,-18.1,,0,not routed,,,,top_05_routed.rst
top06,bfc_top,uncommitted,placement failed,,,,,,,not routed,,,,top_05_routed.rst
top07,bfc_top,uncommitted,global route,scan_en low,-56.4,,-3.9,,0,not routed,,,,top_05_routed.rst
top08,bfc_top,uncommitted,global route,scan_en low,-21.1,,6.0,,0,not routed,,,,top_05_routed.rst
top09,bfc_top,uncommitted,global route,scan_en low,-27.6,,1.6,,0,not routed,,,,top_05_routed.rst
top10,bfc_top,e19894b,routed (8_0_route),flow extraction,32.0,0.0,2.4,,0,0,,,,top_05_routed.rst
top12,bfc_top,uncommitted,routed (8_route),func (sign-off),41.8,,-0.04,,0,32 (M4.S.2 in pipes; tool),13431,,4.62,top_05_routed.rst
top13,bfc_top,uncommitted,routed (8_route),flow extraction,35.7,,14.5,,0,0,15533,,4.23,top_05_routed.rst
top14,bfc_top,uncommitted,routed (8_route),func (sign-off),40.7,,14.5,,0,32 (M4.S.2 in pipes; tool),15533,,4.23,top_05_routed.rst
top16,bfc_top,uncommitted,routed (8_route; ECO lost wires),func (sign-off timing only; figures void),,,,,0,not run,,,,top_05_routed.rst
top17,bfc_top,uncommitted,routed (8_route = detailed route; ECO refused),func (sign-off),23.1,,-20.5,,0,24 (M4.S.2 in pipes; tool),15536,,4.24,top_05_routed.rst
r12a,bfc_pipe,uncommitted,routed (8_route),B0 headroom (sta alone; clk 888.9 ps),113.3,0.0,1.7,76.3,,,,,,r12_b0_headroom.rst
r12b,bfc_rebuild,uncommitted,routed (8_route),B0 headroom (sta alone; clk 888.9 ps),55.9,0.0,4.2,18.9,,,,,,r12_b0_headroom.rst
r12c,bfc_top,uncommitted,routed (8_route),B0 headroom (flat sta; clk 888.9 ps),-13.5,-13.5,1.9,-50.5,,,,,,r12_b0_headroom.rst
r10a,bfc_rebuild,950deeb,routed + ECO test (copy; hold margin 15),func (sign-off),56.2,,11.9,,0,0,,,,r10_eco_stage.rst
r10b,bfc_pipe,950deeb,routed + ECO (8_route; 2 hold buffers),func (sign-off),113.3,,1.7,76.3,0,0,25962,51.89,10.94,r10_eco_stage.rst
r11a,bfc_pipe,uncommitted,routed (8_0_route; chains re-stitched; trial),flow extraction,90.1,,1.0,,0,0,22346,50.75,,r11_scan_restitch.rst
r11b,bfc_rebuild,uncommitted,routed (8_0_route; chains re-stitched; trial),flow extraction,58.6,,0.7,,0,0,17626,53.14,,r11_scan_restitch.rst
top18,bfc_top,8cd10af,routed + ECO (8_route),func (sign-off),13.7,,21.7,-50.5 (flat),0,32 (M4.S.2 in pipes; tool),14393,,4.38,top_06_eco.rst
r13a,bfc_pipe,f17f077,routed (8_route; ECO kept its input),func (sign-off),96.4,,1.0,,0,0,22465,52.04,12.33,r13_outlines_restitched.rst
r13b,bfc_rebuild,f17f077,routed + ECO (8_route; 1 clock pin),func (sign-off),54.0,,4.0,13.5 (ECO stage),0,0,17590,53.98,17.77,r13_outlines_restitched.rst
top19,bfc_top,b6c5bf9,routed + ECO (8_route),func (sign-off),26.0,,9.8,,0,0,13925,,4.70,top_07_rebuilt.rst
r14a,bfc_pipe,bc17178,routed + ECO (8_route; 3 Vt swaps in place; no route),func (sign-off; SIGNOFF PASS),96.4,,1.0,,0,0,22465,,,r14_eco_vt_first.rst
r14b,bfc_rebuild,bc17178,routed + ECO (8_route; 1 clock pin; 1 hold buffer),ECO stage view,50.5,,4.0,,0,0,,,,r14_eco_vt_first.rst
r15a,bfc_pipe,c7e8f58,routed + ECO (8_route; 3 Vt swaps; no route),func (sign-off; SIGNOFF PASS; B0 PASS),96.4,,1.0,59.4,0,0,22465,52.04,12.33,r15_top_on_r14_views.rst
r15b,bfc_rebuild,c7e8f58,routed + ECO (8_route; 1 clock pin; 1 hold buffer),func (sign-off; SIGNOFF PASS; B0 PASS),54.0,,4.0,17.0,0,0,17590,53.98,17.77,r15_top_on_r14_views.rst
top20a,bfc_top,8ab370d,routed (ECO rejected; clock pin slew 199.5 ps),ECO stage view,22.2,,-14.4,,0,,,,,r15_top_on_r14_views.rst
top20b,bfc_top,0e92b1e,routed + ECO (8_route; 918 hold buffers; 1 slew buffer),func (sign-off; SIGNOFF PASS; B0 PASS),31.1,,18.2,17.8,0,0,15490,,4.27,r15_top_on_r14_views.rst
r16a,bfc_pipe,e02edbb,routed + ECO (8_route; clean make signoff; same figures as r15a),func (sign-off; SIGNOFF PASS; B0 PASS; release PASS both),96.4,,1.0,59.4,0,0,22465,52.04,12.33,r16_clean_make_signoff.rst
r16b,bfc_rebuild,e02edbb,routed + ECO (8_route; clean make signoff; same figures as r15b),func (sign-off; SIGNOFF PASS; B0 PASS; release PASS both),54.0,,4.0,17.0,0,0,17590,53.98,17.77,r16_clean_make_signoff.rst
top22,bfc_top,e02edbb,routed + ECO (8_route; 51 hold buffers; 48 Vt swaps; clean make signoff),func (sign-off; SIGNOFF PASS; B0 PASS; flat A0 FAIL -4.4 ps),55.1,,17.0,27.7,0,0,14997,,4.36,r16_clean_make_signoff.rst
top24,bfc_top,f52e66f,routed + ECO (8_route; 4 new or resized cells; 3 Vt swaps; views by transition),func (sign-off --only timing; flat A0 PASS +28.4 ps; B0 flat PASS +17.3 ps),28.4,,5.2,17.3,0,,14411,,4.79,r17_views_by_transition.rst
r18a,bfc_pipe,f52e66f,routed + ECO (8_route; clean make signoff; same layout as r16a),func (sign-off; SIGNOFF PASS; B0 PASS; release PASS both),96.4,,1.0,59.4,0,0,22465,52.04,12.33,r18_release_1_0.rst
r18b,bfc_rebuild,f52e66f,routed + ECO (8_route; clean make signoff; same layout as r16b),func (sign-off; SIGNOFF PASS; B0 PASS; release PASS both),54.0,,4.0,17.0,0,0,17590,53.98,17.77,r18_release_1_0.rst
top25,bfc_top,f52e66f,routed + ECO (8_route; views by transition; same layout as top24; clean make signoff),func (sign-off; SIGNOFF PASS; B0 PASS; release PASS both; flat A0 PASS +28.4 ps; flat B0 PASS +17.3 ps),28.4,,5.2,17.3,0,0,14411,,4.79,r18_release_1_0.rst
r19a,bfc_pipe,6534efb,routed + ECO (8_route; spare cells 714; project checkout),func (sign-off; SIGNOFF PASS; B0 PASS),94.9,,3.7,57.9,0,0,23190,52.38,12.03,r19_spares_and_b1.rst
r19b,bfc_rebuild,6534efb,routed + ECO (8_route; spare cells 406; project checkout),func (sign-off; SIGNOFF PASS; B0 PASS),45.7,,5.3,29.2,0,0,18424,54.34,17.02,r19_spares_and_b1.rst
top26,bfc_top,6534efb,routed + ECO (8_route; spare cells 425; B1 by the metal-only stage on its B0 round),func (sign-off; SIGNOFF PASS; B0 PASS; B1 all but power and ir; flat A0 PASS +45.7 ps; flat B0 PASS +23.5 ps; flat B1 PASS +21.4 ps),65.8,,19.4,28.8,0,0,15225,,4.35,r19_spares_and_b1.rst
r21a,bfc_pipe,f625725,routed + ECO (8_route; release 1.1; clean make signoff beside the lock; same layout as r19a),func (sign-off; SIGNOFF PASS; B0 PASS; release PASS both),94.9,,3.7,57.9,0,0,23190,52.38,12.03,r21_release_1_1.rst
r21b,bfc_rebuild,f625725,routed + ECO (8_route; release 1.1; clean make signoff beside the lock),func (sign-off; SIGNOFF PASS; B0 PASS; release PASS both),51.1,,1.6,14.1,0,0,18423,54.34,17.01,r21_release_1_1.rst
top27,bfc_top,f625725,routed + ECO (8_route; release 1.1; spare cells 406; B1 by the metal-only stage on its B0),func (sign-off; SIGNOFF PASS; B0 PASS; B1 PASS; release PASS all three; flat A0 PASS +51.0 ps; flat B0 PASS +14.0 ps; flat B1 PASS +14.0 ps),61.0,,2.9,24.0,0,0,13620,,5.07,r21_release_1_1.rst
r22a,bfc_pipe,5d1ac30,routed + ECO (8_route; release 1.1 made again; clean make signoff beside the lock; same layout as r21a),func (sign-off; SIGNOFF PASS; B0 PASS; release PASS both),94.9,,3.7,57.9,0,0,23190,52.38,12.03,r22_release_1_1_remade.rst
r22b,bfc_rebuild,5d1ac30,routed + ECO (8_route; release 1.1 made again; mirroring in a process of its own; clean make signoff beside the lock),func (sign-off; SIGNOFF PASS; B0 PASS; release PASS both),53.6,,3.8,16.6,0,0,18316,54.30,17.11,r22_release_1_1_remade.rst
top28,bfc_top,5d1ac30,routed + ECO (8_route; release 1.1 made again; spare cells 406 sized per place; B1 by the metal-only stage on its B0),func (sign-off; SIGNOFF PASS; B0 PASS; B1 PASS; release PASS all three; flat A0 PASS +53.6 ps; flat B0 PASS +16.6 ps; flat B1 PASS +16.6 ps),71.0,,12.1,34.0,0,0,13854,,4.99,r22_release_1_1_remade.rst
r23a,bfc_pipe,9cc7189,routed + ECO (8_route; mended RTL; clean clone; tree nets kept by the ECO stage),func (sign-off; SIGNOFF PASS with the age_q [[retimed]] of c467355; B0 PASS),61.7,,1.1,24.7,0,0,23507,52.54,,r23_rtl_mends.rst
r23b,bfc_rebuild,9cc7189,routed + ECO (8_route; mended RTL; clean clone),func (sign-off; SIGNOFF PASS; B0 PASS; release PASS at A0),58.8,,8.6,21.8,0,0,17698,53.95,,r23_rtl_mends.rst
top29,bfc_top,9cc7189,routed + ECO (8_route; mended RTL; key ready gated; on r23a and r23b),flow's final report (sign-off not run; B1 not made),19.5,,18.6,18.0,0,0,,,,r23_rtl_mends.rst
r24a,bfc_pipe,0e10914,routed + ECO (r23a's layout kept),func (sign-off; SIGNOFF OPEN on bench_stall_excess alone; B0 OPEN the same; mutants 30/30),61.7,,1.1,24.7,0,0,23507,52.54,,r24_signoff_and_b1.rst
r24b,bfc_rebuild,fa9b5e1,routed + ECO (r23b's layout kept; whole runs made again for the new record),func (sign-off; SIGNOFF PASS; B0 PASS; release PASS both),58.8,,8.6,21.8,0,0,17698,53.95,,r24_signoff_and_b1.rst
top30,bfc_top,fc39252,routed + ECO (top29 with its A0 and B0 rounds made again: clock delay buffers for the pipes' reset registers; B1 by the metal-only stage),func (sign-off; SIGNOFF OPEN on goals and levels; B0 OPEN the same; B1 FAIL (rtl and equiv); flat A0 +13.3 ps; flat B0 +17.0 ps; flat B1 +16.0 ps),19.5,,16.1,23.2,0,0,15936,,4.09,r24_signoff_and_b1.rst
r25,bfc_top_b1,8e676e7,metal-only ECO (ECO-1 on top30's B0 round; wanted_engine_q kept on a CLEAR; reference names from B0),func at B0's period (sign-off; SIGNOFF OPEN on goals and levels; equiv and rtl pass; flat +16.7 ps),17.1,,17.0,17.1,0,0,15938,,4.12,r25_b1_mended.rst
