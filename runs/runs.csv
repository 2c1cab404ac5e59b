run,netlist,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
r01,full RTL,3_4 resize (detailed placement failed),-0.319,-147.2,,,,22324,r01_first_place.rst
r02,full RTL,3_place,-0.277,-93.6,-0.015,,,21211,r02_placed_timing.rst
r03a-A,RTL before loop repipelining,1_synth (no wires),0.073,0.000,,,,21819,r03a_abc_script.rst
r03a-B,RTL before loop repipelining,1_synth (no wires),-0.075,-7.701,,,,20473,r03a_abc_script.rst
r03,full RTL,3_place,-0.001,-0.004,-0.015,,,21632,r03_placed_timing_met.rst
r04,full RTL,3_place,0.004,0.000,-0.015,,,21716,r04_ci_sequence.rst
r05,full RTL,4_cts,-0.005,-0.078,0.010,,,23240,r05_clock_tree.rst
r06,full RTL,5_1_grt (detailed route stopped in its second pass),-0.031,-2.588,0.008,0,23770,23315,r06_routing.rst
r07,RTL 1544f79,5_1_grt (stopped in the antenna check on an unbuffered scan_en),-0.013,-0.067,0.009,0,,,r07_scan_enable.rst
r08,RTL 1544f79,5_1_grt (stopped in the antenna check; scan_en still one net),-0.001,,0.010,0,,,r07_scan_enable.rst
r09,RTL 1544f79,5_2_route (stopped in the second pass; placement rewired the netlist),-0.059,-0.476,0.003,0,18623,,r09_routed.rst
r10,RTL 1544f79,5_1_grt (detailed route stopped at the end of the session; logic checks pass but rtl),-0.021,-0.244,0.001,0,,,r10_corrected_stitch.rst
r11,RTL 1544f79,6_final (GDS; complete sign-off run: fails rtl ir slack clocks electrical),-0.076,-0.376,-0.017,0,0,23066,r11_routed_signoff.rst
r12,RTL 1544f79,6_final after the repair stage (recorded sign-off run: fails routing drc lvs rtl ir slack clocks electrical),-0.022,-0.069,-0.005,0,30155,23073,r12_routed_repair.rst
r13,RTL 1544f79 with the synthesis hook,5_1_grt (four threads; logic checks rtl equiv pass),-0.056,-0.504,-0.012,0,,,r13_register_names.rst
r14,RTL afb3cf1 (predictor select copy) with the synthesis hook,5_1_grt (stopped for run r15),-0.003,-0.014,0.003,0,,,r14_closure_fixes.rst
r15,RTL 86a46e9 (clamp bits kept),5_1_grt (setup below the stage's limit; clamp logic removed by the floorplan step),-0.087,-0.370,0.009,0,,,r15_clamp_bits.rst
r16,RTL 6133f0f (gated select copy; clamp logic kept),3_place then stopped in the tree (scan_en root levels 1.03 ns of slew),-0.011,-0.029,,,,,r18_routed_signoff.rst
r17,RTL 6133f0f with the tree's nets estimated before repair,3_place then stopped in the tree (the same 1.03 ns),-0.011,-0.029,,,,,r18_routed_signoff.rst
r18,RTL 6133f0f flow 5f3033f (clamp logic kept; scan_en root repeaters),5_3_fillcell routed clean; repair stage stopped (DRT-1231); recorded sign-off of the routed database,-0.012,-0.049,-0.001,0,0,23629,r18_routed_signoff.rst
r19a,RTL 6133f0f; repair stage on the r18 routed database (incremental route),5_4 repair stopped by hand after two passes (326 M1 spacing markers kept),,,,,622,,r19_routed_repair.rst
r19b,the same with the placement padding,5_4 repair killed by the kernel (memory) in its second pass,,,,,2037,,r19_routed_repair.rst
r19,RTL 6133f0f flow d283f38 (repair stage with a full route; clock pin repairs),6_final; recorded sign-off (hold and clocks open),0.002,0,-0.016,0,0,23636,r19_routed_repair.rst
r20,eco1 on the r19 final database (flow d283f38; eco1.tcl 9770792),6_final of the eco1 revision; sign-off (setup and clocks open),-0.023,-0.069,0.002,0,0,,r20_eco1_routed.rst
r21,RTL 6133f0f flow 5024297 (clock pin repair in the tree; first pass-through stage at the north edge),6_final; partial sign-off (setup and port skew open),-0.017,-0.109,0.003,0,0,,r21_full_run.rst
r22,RTL 6133f0f flow b7a78d6 to 3999644 (repair stage of r21 with margins; Vt swaps),6_final; recorded sign-off (port skew open),0.006,0,0.011,0,0,23807,r21_full_run.rst
r23,eco1 on the r22 final database (flow a3e2502),6_final; recorded sign-off (port skew of the frozen tree open; 129 cells touched),0.007,0,0.012,0,0,23823,r23_eco1_on_r22.rst
r24,RTL 6133f0f flow 1d6b045 (late port-register leaves driven from one level higher; from the clock tree stage),5_route after the Vt swap stage; no sign-off (machine replaced in the final stage),0.0081,0,0.0125,0,0,,r24_late_leaves.rst
r25,RTL 6133f0f flow cc26dd3 (r24 flow from synthesis),6_final; recorded sign-off PASS at 91689e5,0.008094,0,0.01255,0,0,24039,r24_late_leaves.rst
r26,eco1 on the r25 final database (flow cc26dd3; slew step d1725d4),6_final; recorded sign-off OPEN (slew on 2 pins; 165 cells touched),0.008972,0,0.011345,0,0,,r26_eco1_on_r25.rst
r27,eco2 on the r26 final database (flow cc26dd3),5_4 repair done; stopped at the start of the full route,,,,,,,r26_eco1_on_r25.rst
r28,eco1 on the r25 final database (flow cc26dd3; register slew swap 9ed92ed),6_final; recorded sign-off PASS at a833a1e (166 cells touched),0.008972,0,0.011345,0,0,,r28_release.rst
r29,eco2 on the r28 final database (flow cc26dd3),6_final; recorded sign-off FAIL at be8d47a (port buffers on 16 APB inputs; 57 cells touched),0.005726,0,0.001681,0,0,,r28_release.rst
r30,eco2 on the r28 final database (APB taps behind the input buffers 7096f86),6_final; recorded sign-off PASS at 8089039 (40 cells touched),0.010005,0,0.010281,0,0,,r28_release.rst
r31,full RTL with spare cells and the chroma offset select (c9148b5),6_final; sign-off at ee0f052 fails grid (694 supply pins of late cells unconnected) with slack passed; not finished,0.0056,,0.0016,0,0,,r31_spare_cells.rst
r32,full RTL with spare cells and the supply connection of marked cells (151e9b7),6_final; recorded sign-off PASS at 3546291 and release run PASS at d04048b,0.005565,0,0.001555,0,0,11721.9,r32_base_signoff.rst
r33,eco1 in metal only on the r32 final database (eco_metal two passes d04048b),6_final; recorded sign-off PASS at 91c4756 (4 cells touched; 96 nets rerouted),0.005541,0,0.001547,0,0,11721.9,r33_metal_only_eco.rst
r34,eco2 in metal only on the r33 final database (36 spare cells; eco_metal two passes d04048b),6_final; exploratory sign-off fails routing and LVS (5 shorts) electrical (one long net) and crossings (one unlisted); slack frozen equiv rtl pass,,,,0,15,,r33_metal_only_eco.rst
r35,eco1 in metal only on the r32 final database (clock rules lifted for the route f204093),6_final; recorded sign-off PASS at f204093 (130 nets counted rerouted: clock segments marked TAPER); superseded by r37,0.005611,0,0.001545,0,0,11721.9,r35_metal_only_route.rst
r36,eco2 in metal only on the r35 final database (38 spare cells; relayed event net f204093),6_final; sign-off at f204093 passes every item and fails only on four pending rows with nothing under them,0.00534,0,0.001547,0,0,11721.9,r35_metal_only_route.rst
r37,eco1 in metal only on the r32 final database (clock rules at the LEF spacing for the route cd57a6c),6_final; recorded sign-off PASS at cd57a6c (4 cells touched),0.005541,0,0.001547,0,0,11721.9,r35_metal_only_route.rst
r38,eco2 in metal only on the r37 final database (38 spare cells cd57a6c),6_final; recorded sign-off PASS at cd57a6c (40 cells touched),0.00527,0,0.001549,0,0,11721.9,r35_metal_only_route.rst
r39,full RTL from a clean checkout of 7fa2f4d (make signoff),6_final; final database netlist DEF and SDC identical to r32 and GDS equal but for dates; stopped before the sign-off runs,,,,0,0,11721.9,r35_metal_only_route.rst
r40,full RTL with the port mends and the SRAM check margin (430bf85; flow 7ed7b28 to route and d45b3fe after),6_final; recorded sign-off PASS at d45b3fe (repair stage routes the changed nets only and mends two clock tree misses),0.008016,0,0.00095,0,0,11748.96,r40_port_mends.rst
r41,eco1 in metal only on the r40 final database (d45b3fe),6_final; recorded sign-off PASS at 9847e84 (4 cells touched; 1 net rerouted),0.008016,0,0.00095,0,0,11748.96,r41_change_orders.rst
r42,eco2 in metal only on the r41 final database (d45b3fe),6_final; recorded sign-off PASS at 0d816f4 (40 cells touched; 88 nets changed),0.007983,0,0.001029,0,0,11749,r41_change_orders.rst
