run,commit,stage,n_lanes,logic_cells,cell_area_mm2,wns_ns,tns_ns,hold_ns,overflow,drc,threads,record
r01,d2026d9,synthesis,8/12/16,61304/63007/63554,0.933/0.949/0.958,,,,,,,r01_first_synthesis.rst
r02,bd64caa,placement,8,,1.265,-5.825,-1273.9,,0,,8,r02_first_placement.rst
r03,bd5b352,placement (stopped),8,,,,,,,,,r04_placement.rst
r04,bd5b352,placement,8,64996,1.264,-3.131,-1860.8,,0,,4,r04_placement.rst
r05,295e527,placement,8,64996,1.264,-0.131,-0.225,,0,,4,r05_placement_repair.rst
r06,8a37eb2,placement,8,,1.278,-0.126,-0.243,,0,,,r06_scan_enable.rst
r07,45f389b,global route,8,,1.386,-0.105,-0.111,-0.238,0,,,r07_clock_tree.rst
r08,8cc01a4,sign-off (routed),8,64996,1.408,-0.382,-7.701,-0.331,0,254,8,r08_first_route.rst
r09,b81a39e,make signoff (clean checkout),8,64996,1.408,-0.390,-7.727,-0.333,0,192,8,r09_make_signoff.rst
r10,7023d3a,routed (before closing round; partial sign-off; DRC in r10_drc),8,64996,1.441,-0.001,-0.001,-0.037,0,0,6,r10_flow_rc.rst
r11,3a76287,final (closing round; sign-off in parts),8,64995,1.481,0.006,0.000,-0.031,0,,8,r11_closure.rst
r12,bb5ba24,routed (stopped in the closing round; sign-off on the routed database),8,,,-0.252,,0.016,0,,8,r12_routed.rst
r13,3ccb049,final (sign-off in part; drc lvs ir routing rtl not finished),8,,1.474,0.063,0.000,0.049,0,,8,r13_memory_clock_lead.rst
r14,0e09e6e,final from r13's routed database (closing round; whole sign-off run),8,65314,1.475,0.058,0.000,0.052,0,0,8,r14_closing_round.rst
r15,4c627e5,final from r13's routed database (closing round; sign-off without drc lvs bench coverage mutants),8,,1.475,0.058,0.000,0.050,0,,8,r14_closing_round.rst
r16,4b34c9c,make signoff on r15's build (both sign-off processes killed for want of memory; 24 base checks and 20 ECO checks ended; routing in r16c),8,,1.475,0.058,0.000,0.050,0,,8,r16_make_signoff.rst
r17,132972e,closing round again on r13's routed database (timing on an idle machine; database equal to r15's),8,,1.475,0.058,0.000,0.050,0,,8,r17_closing_time.rst
r18,7fe0e22,make signoff on r15's build (whole base sign-off with its record; the ECO's whole sign-off stopped at its start and its drc run in e04),8,65314,1.475,0.058,0.000,0.050,0,0,8,r18_signoff.rst
r19,1362209,rebuilt from an empty build folder; make signoff (base and ECO sign-off whole; ECO DRC passes),8,65314,1.475,0.058,0.000,0.050,0,0,8,r19_rebuild_signoff.rst
r20,26520de,release run of release 1.0: make signoff (views written; no stage redone) then --release for base and ECO,8,65314,1.475,0.058,0.000,0.050,0,0,8,r20_release.rst
r21,60176db,scan chains ordered out and back from their pads; rerun from synthesis through the closing round and the ECO stage (no sign-off yet),8,65314,1.474,0.078,0.000,0.052,0,,8,r21_scan_order.rst
r22,aba7cc6,make signoff on r21's build (base sign-off whole: open on electrical with five core pins on one net over the slew limit besides the bond-pad pins; ECO sign-off stopped),8,65314,1.474,0.078,0.000,0.052,0,0,8,r22_signoff.rst
r23,53ae292,rebuilt from an empty build folder with the limits stage; through both GDS and the ECO stage (sign-off's electrical slack and clocks groups only),8,65314,1.474,0.078,0.000,0.052,0,,8,r23_limits.rst
r24,3d959f7,make signoff on r23's build (base sign-off whole: open on the bond-pad slew rows alone; own checks and the ECO's spare and XOR checks pass; ECO sign-off stopped) then --release of the base,8,65314,1.474,0.078,0.000,0.052,0,0,8,r24_signoff.rst
r25,c48364a,search window fix; rebuilt from synthesis from an empty build folder (limits stage run twice) and make signoff's parts: base and ECO sign-off whole (each open on the bond-pad slew rows alone) with every own check,8,65169,1.475,0.044,0.000,0.027,0,0,8,r25_search_window.rst
