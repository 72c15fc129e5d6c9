run,commit,level,stage,cells,area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
P1,529ebc7 + working-tree RTL,vdec_stripe,synthesis,34014,538987,,0.02,,,,,"PARSERS=1; slack is the synthesis estimate; runs/parsers.rst"
P2,529ebc7 + working-tree RTL,vdec_stripe,synthesis,43135,671437,,0.08,,,,,"PARSERS=2"
P3,529ebc7 + working-tree RTL,vdec_stripe,synthesis,52973,811076,,0.10,,,,,"PARSERS=3"
P4,529ebc7 + working-tree RTL,vdec_stripe,synthesis,62255,943786,,0.14,,,,,"PARSERS=4"
S1,bd4f9b7 + edits,vdec_stripe,floorplan,43520,675334,74.9,,,,,,"fixed 1020.48 x 2041.2 um outline; global placement stopped at 165.5% in the south band; runs/partition_outline.rst"
S2,989e8d8 + edits,vdec_stripe,floorplan,,684800,44.0,,,,,,"outline 1171.8 x 2343.6 um from area; east column fence; global placement stopped at 196.9% outside the bands"
S3,989e8d8 + edits,vdec_stripe,placed,,,70.8,0.388,0.000,-0.645,,,"bands split by area share, no east fence; utilization is the detailed placer's, SRAMs counted"
S4,989e8d8 + edits,vdec_stripe,placed,,,70.2,0.355,0.000,-0.653,,,"bands sized at 65%; utilization as in S3"
S5,5a2bc92,vdec_stripe,placed,47173,777242,50.2,0.805,0.000,-0.645,16665,not routed,"clean clone; overflow from the trial global route; runs/congestion.rst"
S6,4aae75b + working-tree synth_ctrl.sv,vdec_stripe,placed,50118,833815,53.8,0.490,0.000,-0.623,31800,not routed,"two parsers; routability-driven placement gave the same figures"
S7,4aae75b + working-tree synth_ctrl.sv,vdec_stripe,placed,41115,705041,45.5,1.119,0.000,-0.627,8920,not routed,"PARSERS=1"
S8,4aae75b + working-tree synth_ctrl.sv,vdec_stripe,placed,,,,-3.608,-80.441,-0.639,55386,not routed,"PARSERS=1 with the spare rows given to the SRAM channels; undone"
T2,989e8d8 + edits,vdec,placed,23934,440077,7.8,-23.408,-4578.713,-0.621,,not routed,"partition row closed by one blockage; cells pushed to both strips; runs/top_placement.rst"
T3,7095fa1 + edits,vdec,floorplan,,,,,,,,,"every cell fenced into a strip; global placement found no rows for the port buffers"
T4,7095fa1,vdec,placed,,,,-0.898,-0.898,-0.634,,not routed,"rows of the partition row removed, video side fenced; the failing path is core_rst_n to s_axis_tready"
T5,5a2bc92,vdec,placed,23365,430659,16.1,-0.904,-0.904,-0.644,0,not routed,"clean clone; core_clk +0.134 ns; trial global route without overflow"
S9,84ceb09,vdec_stripe,placed,53283,894049,46.8,0.473,0.000,-0.635,10246,not routed,"outline 1247.4 x 2494.8 um; functional constraints plus stand-in delays for the new dc_ ports; overflow only at the u_coef0-u_coef1 channel mouth"
T6,84ceb09,vdec,placed,,,,,,,,,"placement stopped: 72 unconstrained endpoints at the partitions' dc_in_ and dc_out_ready pins, which the top RTL leaves unconnected"
S10,84ceb09 + mouth blockages,vdec_stripe,placed,53499,895965,46.9,0.338,0.000,-0.608,7866,not routed,"soft blockages over the channel mouths; 7866 tracks over the adjusted capacity but none over the free tracks, so the trial route ends without congestion"
S11,7271629,vdec_stripe,placed,54034,905090,47.4,0.022,0.000,-0.633,8450,not routed,"HEAD flow with mouth blockages on newer RTL; stand-in dc_ delays; worst path is the parser bit-pointer loop"
T7,f41f8a8,vdec,placed,26880,471241,16.5,-21.103,-313.064,-0.647,,not routed,"top RTL of 6818873; parser cells left over u_stripe3 by the global placer and split between the strips; 91 slew and 32 capacitance violations; runs/top_placement.rst"
T8,f41f8a8 + edits,vdec,placed,24632,449501,15.7,0.013,0.000,-0.627,,not routed,"front end fenced into the south strip; 22 slew violations at the partitions' dc_in_ pins, whose repair buffers were legalized into the strips"
T9,f41f8a8 + edits,vdec,placed,24538,447674,15.7,1.180,0.000,-0.632,,not routed,"plus one fixed buffer for each net between partitions and the reset synchronizers fenced; 2 slew violations on nets between the strips"
T10,9385e5a,vdec,placed,24633,448834,15.7,1.180,0.000,-0.632,10,not routed,"plus a second repair after legalization; no slew or capacitance violation; overflow is over the adjusted capacity only, with free tracks left"
R1,0e293ac + working-tree coef_store.sv,vdec_stripe,global route,,,,0.266,0.000,-0.017,12737,not routed,"layer adjustments of the trial route (0.65 on Metal2, 0.5 on Metal3, 0.15 above); congested; runs/routing.rst"
R2,0e293ac + working-tree coef_store.sv,vdec_stripe,detailed route,,,,0.974,0.000,0.000,0,2425,"adjustments 0.1, 0.05 and 0; router stopped on shorts at the SRAM pin rows under the floorplan's routing blockages"
R3,bee42ae + working-tree coef_store.sv,vdec_stripe,routed,,,,,,,0,0,"SRAM routing blockages dropped; sign-off slack met, electrical 53 slew and 37 load pins over, 75 ports unbuffered"
R4,6b07522 + working-tree coef_store.sv,vdec_stripe,routed,57833,,,-0.614,,,0,0,"ports buffered, repair margins 30% slew and 45% load; sign-off setup and electrical failed, lvs, power, ir, gatesim and routing passed; drc stopped unfinished"
R5,02f2764 + working-tree coef_store.sv,vdec_stripe,routed,55888,,,0.553,0.000,0.062,0,0,"repair after routing, two rounds; slack met at sign-off, 6 load pins over, 6 scan inputs unbuffered; built in a scratch folder"
R6,c31d0c9,vdec_stripe,routed,56018,,,0.055,0.000,0.082,0,3,"scan input buffers kept, three rounds of repair after routing; whole sign-off: slack, electrical, layout, lvs, power, ir and gatesim met; drc 3 markers of M1.e in the main deck, four decks unfinished at the time of recording; runs/routing.rst"
R7,ff0ffb2,vdec_stripe,routed,56199,937842,49.0,0.444,0.000,0.080,0,0,"Metal1 kept 0.1 um off the SRAM edges, views from the routed database, ECO stage; whole sign-off: 26 checks pass, drc clean, mutants and rtl open; runs/signoff_runs.rst"
T12,b7b4168,vdec,routed,31629,536880,8.8,0.619,0.000,0.119,0,0,"RTL of 5a58c68; scan stitched through three domains and the partitions, shift trees balanced, reset and scan_en nets rebuilt, ECO hold in both modes; whole sign-off: 24 checks pass, ir 1.504% against 1.5%, equiv and rtl 8 rewired scan_in pins, placement legality crashed, levels and mutants open; runs/signoff_runs.rst"
T13,19bfacd,vdec,routed,28712,498367,8.1,0.451,0.000,0.067,0,0,"T12 plus shift trees balanced again after routing, 10 um straps over the partitions, smaller hold margins; hold cells 4.59%, ir 0.33%, flat timing met, flat shift trees 0.28 ns apart; whole sign-off: 25 checks pass, equiv, rtl and placement open on tool rows, levels and mutants open; runs/signoff_runs.rst"
T14,723fc56,vdec,routed,29698,507635,8.3,0.665,0.000,0.081,0,0,"T13's routed database through the ECO stage again, with the top's own registers and SRAMs brought up to the partitions' after routing (990 leaf delay buffers); flat core_clk skew 0.454 ns, hold cells 4.54%; whole sign-off: 27 checks pass, record renewed, mutants, placement (tool) and levels open; built in a scratch folder; runs/top_routing.rst"
R8,16835c9,vdec_stripe,routed,80316,1376197,52.3,0.223,0.000,0.063,0,0,"RTL of the whole envelope (six coefficient and five history SRAMs, three parsers), eleven-SRAM floorplan 1,701.0 x 3,402.0 um; slack is the flow's after fill; whole sign-off: drc, lvs, ir 0.05%, current density met, size 61,267 cells against 54,000, scan_out shift budget missed by 1.167 ns before it was widened, mutants not started (Yosys part-select, fixed in c9f6da1); built in a scratch clone; runs/envelope_layouts.rst"
T15,16835c9,vdec,routed,33574,448649,11.2,-2.051,-14.745,0.065,0,0,"top on R8, 8,149.92 x 4,074.84 um, leaf balancing added 3,678 buffers; sign-off (partial): core reset recovery -2.389 ns, setup -0.127 ns func and -0.329 ns shift, hold -0.044 ns fast, clock slew 204.5 ps at typical, flat core_clk insertion 5.140 ns and skew 1.683 ns; built in a scratch clone; runs/envelope_layouts.rst"
R10,68cf1a5,vdec_stripe,routed,67847,1166302,49.0,-1.368,-170.7,0.060,0,20,"release run, make -j2 signoff THREADS=5 from a clean clone; RTL frozen at c1a75f8 (trimmed parsers and back end), 1,663.2 x 3,326.4 um; sign-off FAIL: 22 checks pass (size 50,135 cells, rtl, mutants 27/30 and 16/20, coverage, gatesim, electrical, clocks, power 80.97 mW, ir 0.06%), reset recovery -1.368 ns and the ECO stage's reroute faults at the south band's lower edge (66 router violations, 15 LVS shorts, 8 antenna nets); runs/envelope_layouts.rst"
T23,68cf1a5,vdec,routed,,,,-0.968,,,0,,"release run on R10, 7,998.72 x 3,999.24 um; flow setup +0.989 ns, hold +0.098 ns; sign-off: slack fails only by R10's recovery inside its view (min period -0.968 ns) and on the tester's inputs in shift (-0.274 ns); flat core_clk insertion 5.527 ns, skew 0.611 ns; hold cells 4.82%; runs/envelope_layouts.rst"
R11,a934906,vdec_stripe,routed,,,,-0.295,-1.665,0.044,0,0,"R10's flow with the bands packed at 55%, scratch clone, five threads; whole sign-off FAIL on slack (recovery -0.295 ns, 6 ends) and electrical (3 slew and 1 load pins at u_coef0 and u_store/rdata[0]) only, drc, lvs, routing and antenna pass; no top built on it; runs/envelope_layouts.rst"
A2,97b62ab,vdec_stripe,routed,,,,0.290,0,0.093,0,0,"trial on R11's stitched database (tree stage and later at six threads): reset tree rebuilt through the bypass NOR and kept, two ECO rounds; flow figures; signoff --only slack, electrical, antenna pass (recovery met); runs/envelope_layouts.rst"
T,a827678,vdec,routed,,,,0.421,0,0.103,0,,"trial on T23's stitched database with R10's views: partitions' clock branch, rx_clk 0.35 ns late in shift; signoff --only: electrical and clocks pass, every slack item but R10's minimum period (setup +0.421 ns, hold +0.103 ns are sign-off figures); runs/envelope_layouts.rst"
R12,51de99d,vdec_stripe,routed,,1154500,,0.258,0,0.096,0,0,"run of 51de99d, make -j2 signoff THREADS=6 from a clean clone; SIGNOFF PASS, 27 checks (power 80.92 mW, ir 0.048%); final DEF equal to trial A2's; runs/excerpts/R12_vdec_stripe_signoff.txt"
T24,51de99d,vdec,routed,,,,-0.492,,-0.047,0,,"run of 51de99d on R12: clocks met on the partitions' branch; setup -0.492 ns on u_config_regs' enable nets and hold -0.047 ns at the ingress inputs, which the flow's extraction read at +0.448 and +0.054 ns; runs/envelope_layouts.rst"
T2,9e55f80,vdec,routed,,,,0.100,,0.052,0,,"trial: T24 through the ECO on sign-off's parasitics of its filled layout; the flow's timer on those files; signoff --only slack (45 of 45), electrical and antenna pass; runs/envelope_layouts.rst"
R12,9e55f80,vdec_stripe,routed,66718,1154519,48.5,0.258,0,0.096,0,0,"release run, make -j2 signoff THREADS=6 from a clean clone of 9e55f80; final DEF equal to the run of 51de99d; SIGNOFF PASS, 27 checks; hold and delay cells 1.95%; runs/excerpts/R12_vdec_stripe_signoff.txt"
T25,9e55f80,vdec,routed,32088,558327,6.8,0.225,0,0.078,0,0,"release run on R12, with the ECO on sign-off's parasitics (equal to trial T2); SIGNOFF PASS, 29 checks (power 364.2 mW, ir 0.456%); project checks pass but flat-timing (-0.028 ns, one shift end); core_clk insertion 3.635 ns, skew 0.576 ns; hold and delay cells 8.85%; runs/excerpts/T25_vdec_signoff.txt"
R13,9539056 + working tree,vdec_stripe,routed,,,,0.033,0,0.065,0,0,"RTL and bench of 72b6d98, THREADS=8; SIGNOFF PASS, 28 checks (power 80.97 mW, ir 0.072%); flat timing -0.098 ns inside each partition; rebuilt on a new machine at 88c378a with the same figures; runs/envelope_layouts.rst"
T26,9539056 + working tree,vdec,routed,,,,0.341,0,0.084,0,,"on R13; SIGNOFF FAIL: electrical (one slew pin, 2.923 ns against 2.507 ns) and mutants (25 of 30); power 368.86 mW; runs/envelope_layouts.rst"
T27,88c378a,vdec,routed,,,,0.341,0,0.084,0,,"on R13 with the slew repair in the last ECO; signoff --only slack and electrical pass; whole sign-off stopped for R14; runs/envelope_layouts.rst"
R14,8168a9c,vdec_stripe,routed,,,,0.362,0,0.070,0,0,"the partition's own ECO on sign-off's parasitics (206 cells); SIGNOFF PASS, 28 checks; final DEF unchanged through 62c422d; runs/envelope_layouts.rst"
T28,4582639,vdec,routed,,,,0.398,0,0.067,0,,"on R14; SIGNOFF PASS, 30 checks; flat clocks fail (core_clk skew 0.716 ns); runs/envelope_layouts.rst"
T29,trial,vdec,routed,,,,0.304,0,0.070,0,,"T28 with the top's registers balanced again in the last ECO; signoff --only slack and electrical pass; flat shift setup -0.076 ns; runs/envelope_layouts.rst"
T30,62c422d,vdec,routed,33283,566730,6.9,0.305,0,0.070,0,0,"run of 62c422d on R14, make -j2 signoff THREADS=8 with an empty build folder; SIGNOFF PASS, 30 checks (power 363.3 mW, ir 0.456%); project checks pass but hold-area (10.86%); flat skew 0.629 ns; runs/excerpts/T30_vdec_signoff.txt"
R14,62c422d,vdec_stripe,routed,67990,1166120,49.0,0.362,0,0.070,0,0,"the same run; final DEF equal to R14's of 8168a9c; SIGNOFF PASS, 28 checks (power 80.99 mW, ir 0.072%); hold and delay cells 2.20%; runs/excerpts/R14_vdec_stripe_signoff.txt"
T31,trial,vdec,routed,,564226,,,,,,,"T30 with the hold margin of the ECO after routing at 0.05 ns in place of 0.1; hold and delay cells 10.48%, still over 10%; not kept"
T27,88c378a,vdec,cts,,492410,,,,,,,"the tree stage of the top on R13 rebuilt on this machine: the top's registers at a mean of 2.878 ns as in T26, so T30's deeper tree came with R14's views and not from the machine; hold repair of the tree stage 26,406 um2; runs/envelope_layouts.rst"
T32,9db1458,vdec,routed,31192,542631,6.6,0.482,0,0.087,0,0,"run of 9db1458 on R14 in a clean clone, make -j2 signoff THREADS=8 with an empty build folder; SIGNOFF PASS, 29 checks, lock not applicable in the clone and passing in the working tree (power 363.8 mW, ir 0.456%); every project check passes; hold and delay cells 6.31%; flat skew 0.665 ns; runs/excerpts/T32_vdec_signoff.txt"
R14,9db1458,vdec_stripe,routed,67990,1166120,49.0,0.362,0,0.070,0,0,"the same run; final DEF equal to R14's of 62c422d; SIGNOFF PASS, 27 checks, lock as at the top (power 80.99 mW, ir 0.072%); hold and delay cells 2.20%; runs/excerpts/R14_9db1458_vdec_stripe_signoff.txt"
