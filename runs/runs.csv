run,date,commit,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,std-cell area um2,utilization %,note
fp-lowered_west,2026-12-20,001d2a0+flow,global route,-0.81,-37.03,0.34,163641,,395641,46.39,bank 7 lowered below the keep-out and data memory beside the instruction memory. 61% of the die over capacity
fp-dmem_north,2026-12-20,001d2a0+flow,global route,-12.10,-452.25,0.51,124921,,397683,46.39,data memory heads the north row and banks 5 and 7 turned in the band. lane 5 split across the band
fp-imem_north,2026-12-20,001d2a0+flow,global route,-1.66,-88.13,0.27,96975,,390169,46.39,instruction memory heads the north row and banks 5 and 7 turned in the band. 49% of the die over capacity
fp-plan,2026-12-20,001d2a0+flow,global route,-0.29,-0.70,0.27,34246,,379257,26.57,plan's arrangement on the smallest 3:2 die that holds it (2207.4 x 1471.6 um). flow default. overflow in the band's east half. 46% target missed
gr-no_td_buffers,2026-12-20,a63c320+flow,global route,-1.39,-34.58,0.28,51451,,360383,26.57,timing-driven placement keeps no buffers. repair_design adds 4943 instead. rejected
gr-routability,2026-12-20,a63c320+flow,global route,-0.29,-0.70,0.27,34246,,379257,26.57,-routability_driven on both placements. identical to fp-plan
gr-core_vrf_region,2026-12-20,a63c320+flow,global route,-4.12,-1260.07,0.29,118078,,407441,26.57,core and VRF held in the datapath by a region. the rest pushed into the strips. rejected
gr-pins_west,2026-12-20,a63c320+flow,global route,-0.58,-5.56,0.28,44399,,386187,26.57,result and register pins on the west edge. core moves west and the lanes fill the east strips
gr-caps_w30_e30,2026-12-20,a63c320+flow,global route,-0.49,-4.74,0.29,14380,,384915,26.57,pins west. strips capped at 30% and south-east pocket at 10%. VRF fills the north-east pocket
gr-caps_pins_east,2026-12-20,a63c320+flow,global route,-0.49,-2.24,0.35,14959,,384197,26.57,pins east. strips and south-east pocket capped at 30%
gr-caps_w30_e20_east,2026-12-20,a63c320+flow,global route,-0.92,-30.69,0.31,7915,,385576,26.57,pins east. strips west 30% east 20%. pockets 30% and 5%
gr-caps_w30_e20,2026-12-20,a63c320+flow,global route,-0.60,-5.08,0.33,6262,,382036,26.57,pins west. strips west 30% east 20%. pockets 5%
gr-caps_w20_e5,2026-12-20,a63c320+flow,global route,-0.31,-2.50,0.32,1203,,376049,26.57,pins west. strips west 20% east 5%. pockets 1%. datapath at 72%
gr-caps_w30_e20_met5,2026-12-20,a63c320+flow,global route,-0.20,-0.73,0.33,1443,,379878,26.57,as gr-caps_w30_e20 with met5 for signals
gr-pins_strips_met5,2026-12-20,a63c320+flow,global route,-0.66,-2.98,0.29,7791,,375914,26.57,as gr-caps_w20_e5 with met5 and pins in the strips at one track. no off-track fallback. rejected
gr-caps_w20_e5_met5,2026-12-20,a63c320+flow,global route,-0.26,-0.48,0.33,3424,,377266,26.57,as gr-caps_w20_e5 with met5
gr-final,2026-12-20,a63c320+flow,global route,-0.33,-1.13,0.29,655,,377374,26.57,flow default. pins west. strips west 35% east 10%. pockets 1%. met5 for signals. 0.5% of the die over 100%
gr-caps_w20_35_e10,2026-12-20,a63c320+flow,global route,-0.25,-3.00,0.30,3317,,378362,26.57,as gr-final with the strip under the instruction memory at 20%
gr-caps_w20_35_e15,2026-12-20,a63c320+flow,global route,-0.09,-0.13,0.33,2935,,381408,26.57,as gr-final with the west lower strip at 20% and east strips at 15%
gr-lane_padding,2026-12-20,a63c320+flow,global route,-0.32,-1.39,0.32,3409,,380240,26.57,as gr-final with one site of padding on each side of lane cells. rejected
pl-base,2026-12-20,cfad662,global route,-1.33,-67.45,0.38,11378,,376256,26.57,committed flow rerun. 4984 tracks with the router's off-track fallback and 11378 on tracks. no setup repair
pl-band60,2026-12-20,cfad662+flow,global route,0.34,0.00,0.40,1614,,368977,19.33,die from the 60% band density (2343.45 x 1562.3 um) and setup repair after legalization. -0.16 ns before repair
pl-d55,2026-12-20,cfad662+flow,global route,0.29,0.00,0.41,1911,,369959,19.33,as pl-band60 with placement density 0.55. rejected
pl-d50,2026-12-20,cfad662+flow,global route,0.30,0.00,0.45,3862,,384716,19.33,as pl-band60 with placement density 0.50. logic spills into the strips. off-track fallback on. rejected
pl-pins,2026-12-20,cfad662+flow,global route,0.33,0.00,0.41,1109,,366138,19.33,as pl-band60 with the fill pins in the strip below the instruction memory and the test pins in the strip above
pl-vrfpad,2026-12-20,cfad662+flow,global route,0.29,0.00,0.43,417,,367189,19.33,as pl-band60 with one site of padding on the vector register file
pl-pins_vrfpad,2026-12-20,cfad662+flow,global route,0.27,0.00,0.42,1151,,369678,19.33,pl-pins and pl-vrfpad together. not kept
pl-vrfpad2,2026-12-20,cfad662+flow,global route,0.33,0.00,0.44,1195,,365967,19.33,two sites of padding on the vector register file. rejected
pl-vrfcorepad,2026-12-20,cfad662+flow,global route,0.26,0.00,0.41,3080,,382286,19.33,one site of padding on the vector register file and the core. rejected
pl-vrfpad_s11,2026-12-20,cfad662+flow,global route,0.25,0.00,0.42,934,,368066,19.33,pl-vrfpad with placement seed 11 for the spread between draws
pl-halo_vrfpad,2026-12-20,cfad662+flow,global route,0.34,0.00,0.43,1413,,364643,19.33,pl-vrfpad with 20 um soft blockages before the memories' inner sides. rejected
pl-halo_vrfpad_s11,2026-12-20,cfad662+flow,global route,0.31,0.00,0.29,796,,366026,19.33,pl-halo_vrfpad with seed 11. rejected
pl-final,2026-12-20,cfad662+flow,global route,0.29,0.00,0.43,417,,367189,19.33,flow default (settings of pl-vrfpad). -0.19 ns before repair. 0.1% of the die over 100%. overflow not zero
rt-wire_values,2026-12-20,03d44dd+flow,detailed route,-0.31,-3.95,0.04,0,0,,,placement of 17:46 without setup repair. estimates on the platform's wire values. global route read -1.99 ns and -1.44 after repair against -0.31 extracted. no repair on extracted wires. rejected
rt-calibre_rules,2026-12-20,03d44dd+flow,final,0.06,0.00,0.08,0,0,,,same placement. estimates on the kit's max RC rules and repair on extracted wires. port registers within 1.70% at the slow corner
rt-make_1,2026-12-20,c4edbae+flow,gds,0.28,0.00,0.08,0,0,411760,69.58,placement of 18:06 with setup repair. sign-off setup +0.399 and hold +0.066. electrical failed on 33 unbuffered ports and 15 scan_en pins at 0.88 ns
rt-make_2,2026-12-20,c4edbae+flow,gds,0.57,0.00,0.12,0,0,423663,69.91,port buffers and a scan_en repair that also takes nets under case analysis. sign-off setup +0.677 and hold +0.087. scan_en pins still at 0.80 ns
rt-make_3,2026-12-20,c4edbae+flow,gds,0.40,0.00,0.13,0,0,422844,69.89,15% slew margin. no change on scan_en (0.82 ns) because the timer gives nets under case analysis no slew. sign-off port skew 320 ps against 232 ps by the flow
rt-make_4,2026-12-20,c4edbae+flow,gds,0.40,0.00,0.09,0,0,416967,69.72,case analysis lifted on scan_en and test_mode while repair_design runs. sign-off timing and layout groups pass: setup +0.564 and hold +0.089. port skew 229 ps by sign-off and 157 ps by the flow
so-1,2026-12-20,675cd93,sign-off,0.564,0.00,0.089,0,6,416967,19.24,whole sign-off: 27 passed. failed structure (reg_addr[1:0] unread) and drc (6 npc.2 at and2_0 beside buf_1)
so-2,2026-12-20,6f45304,sign-off,0.373,0.00,0.122,0,0,413960,19.49,whole sign-off PASS (29 checks) and own checks pass. 46% utilization open
ol-fit2207,2026-12-20,375de31+settings,global route,0.27,0.00,0.53,10725,,376776,26.38,plan's arrangement on the smallest die that holds it (2207.4 x 1471.6 um) with the flow of so-2. clock still one net. datapath 68.7%
ol-fit2207_slew,2026-12-20,375de31+settings,global route,0.20,0.00,0.36,13133,,347418,26.38,as ol-fit2207 with the 0.75 ns slew limit only on the SRAM pins. datapath 63.6%
ol-h1500_slew,2026-12-20,375de31+settings,global route,0.29,0.00,0.47,12287,,350125,23.70,2250 x 1500 um with the SRAM-pin slew limit. datapath 57.2%
ol-h1520_slew,2026-12-20,375de31+settings,global route,0.27,0.00,0.43,4228,,345987,22.10,2280 x 1520 um with the SRAM-pin slew limit. datapath 55.5%
ol-north_memory46,2026-12-20,375de31+settings,global route,0.31,0.00,0.30,138376,,352323,46.06,46% die (2040 x 1360 um). data memory and banks 1 and 3 in the north row. instruction memory and turned banks 5 and 7 in the band. capacity 363100 against demand 424685. datapath 86%
rt-h1471.6,2026-12-20,375de31+settings,detailed route,-2.873,,0.061,0,1055,,26.20,2207 x 1472 um on the new netlist. no overflow after the tree but detours. stopped at detailed-route iteration 3 with 1055 markers
rt-h1500,2026-12-20,375de31+settings,final,0.073,0.00,0.093,0,0,393619,23.54,2250 x 1500 um. -0.385 ns at global route. detailed route 8 minutes. -0.366 ns routed and +0.073 after repair on extracted wires
rt-h1500_noremap,2026-12-20,375de31+settings,final,0.062,0.00,0.069,0,0,,23.54,as rt-h1500 without rebuilt logic cones. -1.168 ns at global route. sign-off slack check: setup -0.103 ns at ss on one endpoint
rt-h1520,2026-12-20,375de31+settings,final,0.211,0.00,0.107,0,0,396893,21.95,2280 x 1520 um. +0.155 ns at global route. rebuilt logic cones 27815 um2
rt-h1520_noremap,2026-12-20,375de31+settings,final,0.209,0.00,0.113,0,0,384051,21.95,as rt-h1520 without rebuilt logic cones. flow default from 156c154
so-3,2026-12-20,37c20a3,sign-off,0.357,0.00,0.111,0,0,384051,21.94,whole sign-off: 26 passed. failed electrical (dout1[28] of bank 7 at 28.99 fF against 27.56) and ir (feed points of the old die). die-area goal open
so-4,2026-12-20,81d971f,sign-off,0.491,0.00,0.085,0,0,386580,21.94,whole sign-off: 27 passed. electrical failed on the same read-data pin of bank 7 (28.86 fF against 27.56): the flow's repair did not see it. die-area goal open
so-5,2026-12-20,eab6447,sign-off,0.212,0.00,0.096,0,0,387906,21.94,whole sign-off OPEN: 28 passed and only the die-area goal open (pending). own checks pass once the floorplan check follows delay buffers
rel-1,2026-12-21,ac690ed,sign-off,0.212,0.00,0.096,0,0,387906,21.94,release run of the base from a clean checkout: SIGNOFF OPEN with 27 passed and the die-area goal open (lock not compared in the clone). figures equal to so-5. release bars: FAIL on goals alone
rel-1-eco,2026-12-21,ac690ed,sign-off,0.053,0.00,0.095,0,0,389955,21.94,release run of the change order on the base's routed database: SIGNOFF OPEN with 28 passed and the die-area goal open. 249 cells added and 18 moved. release bars: FAIL on goals and on record before its row was committed
s11_q1485,2026-12-21,d6f8f92+settings,global route,,,,"17,538 / 6,586 over adjusted capacity (H / V), global route failed",,,24.82,memories-north arrangement (bank 1 and both memories in the north row; banks 3 5 7 turned in the band) on 2228.1 x 1485.4 um. 751 nets across the east end (bank 5 bank 7 data memory) against 378 tracks. core pulled east of the data memory. rejected
s11_q2_1485,2026-12-21,002c454+settings,global route,,,,"13,585 / 8,667 over adjusted capacity (H / V), global route failed",,,24.82,as s11_q1485 with the data memory west of the instruction memory (MY) and a 40 um gap. 667 nets across the east end against 372 tracks. rejected
s11_p1510,2026-12-21,002c454+settings,gds,0.073,0.00,0.082,"4,910 / 1,597 over adjusted capacity (H / V), 0 edges short",0,409023,22.67,plan's arrangement on 2265 x 1510 um. -0.089 ns after repair at global route with no overflow. sign-off timing setup +0.110 hold +0.078; whole sign-off in the table of signoff runs
s11_p1500,2026-12-21,ca5f1ba+settings,final,0.106,0.00,0.095,"6,919 / 3,118 over adjusted capacity (H / V), 1 edge short",0,412000,23.54,plan's arrangement on 2250 x 1500 um. -1.848 ns after repair at global route. sign-off timing setup +0.016 (lane adder chain) hold +0.088
s11_p1495.5,2026-12-21,002c454+settings,final,0.060,0.00,0.066,"8,215 / 4,100 over adjusted capacity (H / V), 0 edges short",0,417611,23.98,plan's arrangement on 2243.25 x 1495.5 um. -1.604 ns after repair at global route. sign-off timing setup -0.061 (aligner to lane 2) and port skew 0.879 ns on a chain-end lane register. fails
s11_p1488.6,2026-12-21,002c454+settings,final,0.137,0.00,0.092,"5,947 / 4,057 over adjusted capacity (H / V), 2 edges short",0,409848,24.54,plan's arrangement on 2232.9 x 1488.6 um. -1.762 ns after repair at global route. sign-off timing setup +0.238 hold -0.012 (fill_data[8] to the fill buffer). fails
s11_p1481.7,2026-12-21,002c454+settings,final,0.133,0.00,0.097,"5,460 / 4,170 over adjusted capacity (H / V), 0 edges short",0,404850,25.27,plan's arrangement on 2222.55 x 1481.7 um. -0.603 ns after repair at global route. sign-off timing not run
s11_p1471.6,2026-12-21,002c454+settings,final,0.063,0.00,0.076,"8,361 / 6,199 over adjusted capacity (H / V), 2 edges short",0,405397,26.20,plan's arrangement on the smallest die that holds it (2207.4 x 1471.6 um). -1.595 ns after repair at global route. sign-off timing not run
s11_p1510_eco,2026-12-21,002c454+settings,final,-0.391,-0.54,0.082,0,0,,22.67,change order replayed on s11_p1510: data memory port 1 to u_core.wb_memory[6] through the register read gates. fails
s11_p1510_eco2,2026-12-21,96b5da3,final,-0.313,,0.082,0,0,,22.67,as s11_p1510_eco with the routed repair priced for room. fails
s11_p1500_eco,2026-12-21,002c454+settings,final,-0.215,,0.096,0,0,,23.54,change order replayed on s11_p1500: same path. fails
s11_p1488.6_eco,2026-12-21,002c454+settings,final,-0.934,,0.096,0,0,,24.54,change order replayed on s11_p1488.6: same path. fails
s11_r1500,2026-12-21,ca52c55+settings,global route,-0.619,,0.082,"13,007 over adjusted capacity, 78 edges over",,,23.54,register block drawn to the middle of the band on 2250 x 1500 um. global route failed during repair (GRT-0232)
s11_r1510,2026-12-21,ca52c55+settings,final,0.062,0.00,0.086,0,0,409434,22.67,register block drawn to the middle of the band on 2265 x 1510 um. sign-off timing: slack and clocks pass. slew 1.502 ns against 1.5 on a 1.5 mm net round the data memory
s11_r1510_eco2,2026-12-21,96b5da3,final,-0.117,,0.086,0,0,,22.67,change order replayed on s11_r1510: 137 new cells in the area. flow -0.117 ns on scan_out[7] against a moved reference. sign-off slack passes. the base's slew miss remains (1.525 ns)
s11_r2_1510,2026-12-21,63fbbe0+settings,gds,0.062,0.00,0.086,0,0,409434,22.67,"as s11_r1510 with a 20% routed slew margin. the routed repair mends only broken limits, so the net round the data memory kept 1.502 ns at sign-off (electrical fails). slack passes"
s11_r3_1510,2026-12-21,ea6c238+settings,gds,0.087,0.00,0.086,0,1,409922,22.67,as s11_r1510 with the slew limit lowered by 20% while the routed repair runs (ea6c238 without its halo and last antenna pass). sign-off timing: setup +0.152 hold +0.056 and every slew within limit. the flow left 1 met1 spacing marker at the keep-out edge and 3 antenna violations. whole sign-off stopped
s11_r3_1510_eco,2026-12-21,ea6c238+settings,gds,0.085,0.00,0.086,0,1,,22.67,change order replayed on s11_r3_1510: 137 cells in its area. sign-off slack and slews pass. the base's marker and antennas remain
s11_r4_1510,2026-12-21,ea6c238+settings,gds,0.375,0.00,0.068,0,0,416948,22.67,as s11_r3_1510 with rows 2 um clear of the keep-out and a last antenna repair and route: no marker and no antenna violation. sign-off slack and slews pass
s11_r4_1510_eco,2026-12-21,ea6c238+settings,gds,-0.275,,0.068,0,0,,22.67,change order replayed on s11_r4_1510: sign-off setup -0.084 ns on u_core.mem_rd[3] to u_ref_addr.s1_addr[5] (the wrap path of review finding CO-1). fails
rel-2,2026-12-21,66edf1c,sign-off,0.212,0.00,0.096,0,0,387906,21.94,release 1.1 run of the base from a clean checkout of one commit: SIGNOFF OPEN with 27 passed and the die-area goal open (lock not compared in the clone). DEF equal to rel-1 and so-5. release bars: FAIL on goals alone
rel-2-eco,2026-12-21,66edf1c,sign-off,0.053,0.00,0.095,0,0,389955,21.94,release 1.1 run of the change order: SIGNOFF OPEN with 28 passed and the die-area goal open. 249 cells added and 18 moved. ring mode at depth 32 measured (906 cycles)
rel-3-try,2026-12-21,9a40f46,sign-off,0.230,0.00,0.082,"4,712 over adjusted capacity after global-route repair, 0 edges short",0,399210,21.94,first release 1.2 run from a clean checkout: base and base's fix gave the figures of rel-3; the change order's sign-off never ran (its equivalence stamp hashed the patched sources before they existed while the base's fix built beside it). stopped. fixed in 40ccce6
rel-3,2026-12-21,40ccce6,sign-off,0.230,0.00,0.082,"4,712 over adjusted capacity after global-route repair, 0 edges short",0,399210,21.94,release 1.2 run of the base with 76 spare clusters (988 cells) from a clean checkout of one commit: SIGNOFF OPEN with 27 passed and the die-area goal open (lock not compared in the clone). rel-2 for comparison: 3 483 tracks over
rel-3-eco,2026-12-21,40ccce6,sign-off,0.229,0.00,0.085,"47 over adjusted capacity, 0 edges short",0,401105,21.94,release 1.2 run of the change order replayed on the base with spares: SIGNOFF OPEN with 28 passed and the die-area goal open. 224 cells added and 13 moved
rel-3-metal,2026-12-21,40ccce6,sign-off,0.230,0.00,0.082,,0,399210,21.94,release 1.2 run of the base with the metal-only STATUS fix: SIGNOFF OPEN with 28 passed and the die-area goal open. 1 spare inverter and 1 rewire; 4 nets rerouted; no cell added moved or resized
rel-3-eco-metal,2026-12-21,40ccce6,sign-off,0.229,0.00,0.085,,0,401105,21.94,release 1.2 run of the change order with the metal-only STATUS fix: SIGNOFF OPEN with 28 passed and the die-area goal open. 1 spare inverter and 2 rewires; 5 nets rerouted; no cell added moved or resized
cg-base-1,2026-12-21,919298d+flow,route,0.251,0.00,0.119,,0,,21.94,first layout of the gated RTL (164 clock gates) while the flow's gate placement was being written; equivalence of the placed netlist passed; port-register skew report failed at 1246 ps because it counted the fill gates' clock pins as port registers
cg-signoff-1,2026-12-21,919298d+flow,sign-off,,,,,,,,sign-off of cg-base-1 started while a change-order build rebuilt the same base folder under it; its layout figures are not counted. The RTL checks passed (bench 678 cycles; mutants; coverage) and the workload power read 101.2 mW
flow-cg,2026-12-21,919298d+flow,route,0.295,0.00,0.094,"829 over adjusted capacity after global-route repair on 737 edges",0,,21.94,gated base with the gates placed by query (20 macro gates within 6.4 um of their clock pins) and two spare flops on rclk; 4 threads in a scratch folder; wire 2 597 839 um against 2 920 477 of rel-3; skew report failed on six port-path gates (fixed in a573278 by listing gates apart)
rel-4,2026-12-21,1b58561,sign-off,0.378,0.00,0.099,"829 over adjusted capacity after global-route repair on 737 edges",0,374385,21.94,first release 1.3 run from a clean checkout: base SIGNOFF OPEN with 27 passed (die area open; power 101.71 mW) and the base's fix OPEN with 28 passed; the change order FAILED clocks (159 ps of clock slew at tt against 150 on a clkbuf_4 leaf that took two RING_DEPTH flops) and its power checks ran the locked bench whose regmap run reads RING_DEPTH as 0. stopped before the change order's fix
eco-leaf-1,2026-12-21,016d58c,sign-off,0.375,0.00,0.100,,,,21.94,change order on the rel-4 base with new flops on clkbuf_8 and clkbuf_16 leaves only: all eight on one clkbuf_8 leaf of twelve flops; clocks failed at 170 ps at tt (--only clocks slack electrical)
eco-leaf-2,2026-12-21,016d58c+edit,edit list,,,,,,,,new flops on clkbuf_16 leaves only: no such leaf drives flops; stopped in the edit-list step
eco-leaf-3,2026-12-21,016d58c+edit,edit list,,,,,,,,leaf taken if its estimated slew stays within the base tree's slowest clock pin (0.234 ns at ss): the same two flops on the clkbuf_4 leaf as rel-4; stopped
eco-leaf-4,2026-12-21,8dc6258,sign-off,0.375,0.00,0.100,,,,21.94,leaf taken if its estimated slew stays within 0.18 ns at ss: eight flops on three leaves; clocks slack and electrical passed (--only)
rel-5,2026-12-21,8dc6258,sign-off,0.378,0.00,0.099,"829 over adjusted capacity after global-route repair on 737 edges",0,374385,21.94,release 1.3 run of the gated base (164 clock gates) from a clean checkout of one commit: SIGNOFF OPEN with 27 passed and the die-area goal open (lock not compared in the clone); workload power 101.71 mW against 134.90 in rel-3; figures of rel-4's base to the last digit
rel-5-eco,2026-12-21,8dc6258,sign-off,0.375,0.00,0.100,,0,376326,21.94,release 1.3 run of the change order replayed on the gated base: SIGNOFF OPEN with 28 passed and the die-area goal open. 257 cells added and 16 moved; the eight RING_DEPTH flops on three ungated leaves within the 0.18 ns slew bound; 101.93 mW
rel-5-metal,2026-12-21,8dc6258,sign-off,0.378,0.00,0.099,,0,374385,21.94,release 1.3 run of the gated base with the metal-only STATUS fix: SIGNOFF OPEN with 28 passed and the die-area goal open. 1 spare inverter (spare_16_inv_0) and 1 rewire; 4 nets rerouted; no cell added moved or resized
rel-5-eco-metal,2026-12-21,8dc6258,sign-off,0.375,0.00,0.097,,0,376326,21.94,release 1.3 run of the change order with the metal-only STATUS fix: SIGNOFF OPEN with 28 passed and the die-area goal open. 1 spare buffer (spare_8_buf_0) and 2 rewires; 4 nets rerouted; no cell added moved or resized
sr-base-1,2026-12-21,1ff02f8,sign-off,0.166,0.00,0.107,,0,,21.94,first layout of the synchronous core reset (flow figures); sign-off failed crossings (rst_n reached the lane accumulator gates and 333 more points through a merged bypass gate) and exceptions (an artifact of constraints edited during the run); port-register skew 198.9 ps (1.66%)
sr-eco-1,2026-12-21,1ff02f8,route,-0.304,-1.40,0.090,,0,,21.94,change order on sr-base-1: setup missed at u_ref_addr.s1_addr through the window wrap's ripple borrow (4.8 ns at ss); port-register skew 200.1 ps
sr-base-2,2026-12-21,67c2cfc,route,0.118,0.00,0.079,,0,,21.94,bypass through its own and2 cell: crossings and exceptions passed (--only); port-register skew 153.9 ps (1.28%)
sr-eco-2,2026-12-21,67c2cfc,route,0.024,0.00,0.079,,0,,21.94,change order on sr-base-2: the wrap path still worst
sr-eco-3,2026-12-21,e76d0bd,route,0.102,0.00,0.079,,0,,21.94,window wrap as a prefix carry network: worst path is the base's core forwarding path; 161 new cells in the edit list
sr-base-3,2026-12-21,0de279b,route,0.326,0.00,0.076,,0,,21.94,port registers moved near the register mean after the tree: skew 149.8 ps (1.25%); reset assertion check +0.962 ns ss and +0.358 ns ff
sr-eco-4,2026-12-21,0de279b,route,0.213,0.00,0.076,,0,,21.94,change order on sr-base-3: skew 157.4 ps (1.31%); reset assertion check +0.934 ns ss
rel-6,2026-12-22,6187b66,sign-off,0.505,0.00,0.068,"2371 over adjusted capacity after global-route repair on 2064 edges",0,382678,21.94,"first release 1.4 run: base and change order SIGNOFF OPEN (27 and 28 passed, die-area goal open); stopped when the base's STATUS fix wrote no edit list (its chosen rewire would have cut scan chain 2) and the change order's damaged copy named the RING_DEPTH flop by its release 1.3 name"
rel-7,2026-12-22,10fb4a0,synthesis,,,,,,,,release run stopped after six minutes to take in the reset_bypass case (30b0bd4) for the survivor of sign-off's mutation draw in rel-6
rel-8,2026-12-22,30b0bd4,sign-off,0.505,0.00,0.068,"2371 over adjusted capacity after global-route repair on 2064 edges",0,382678,21.94,release 1.4 run of the synchronous-reset base from a clean checkout of one commit: SIGNOFF OPEN with 27 passed and the die-area goal open; reset assertion check +0.962 ns ss and +0.358 ns ff; port-register skew 149.8 ps (1.25%); power 102.48 mW
rel-8-eco,2026-12-22,30b0bd4,sign-off,0.365,0.00,0.065,,0,384609,21.94,release 1.4 run of the change order on the synchronous-reset base: SIGNOFF OPEN with 28 passed and the die-area goal open; 263 cells added and 8 moved (271); reset assertion check +0.934 ns ss; port-register skew 157.4 ps (1.31%); power 102.66 mW
rel-8-metal,2026-12-22,30b0bd4,sign-off,0.505,0.00,0.068,,0,382678,21.94,release 1.4 run of the base with the metal-only STATUS fix: SIGNOFF OPEN with 28 passed and the die-area goal open; 1 spare buffer (spare_26_buf_0) and 2 rewires; 4 nets rerouted; no cell added moved or resized
rel-8-eco-metal,2026-12-22,30b0bd4,sign-off,0.369,0.00,0.065,,0,384609,21.94,release 1.4 run of the change order with the metal-only STATUS fix: SIGNOFF OPEN with 28 passed and the die-area goal open; 1 spare inverter (spare_16_inv_0) and 2 rewires; 6 nets rerouted; no cell added moved or resized
ck-1,2026-12-22,de807e7+flow,route,0.352,0.00,0.090,5037 over adjusted capacity after global-route repair on 4495 edges,,,21.94,"first designed clk trunk: pin chain to one root in the datapath block's middle, heads and spines with repeaters, taps for seven regions and 14 macro groups, matched stages, trims on estimated wires; mean insertion 3.395 ns at ss and 826 clk buffers by the clock report, port-register skew 565 ps (4.71%) at a vector register file scan end under the east column's spread gates; the floorplan check found 27 trunk wire shapes in keep-outs, among them the pin's run 186 um inside the south read strip and the root's net across the change order's area; CTS leaves with the builder's own wire rule doubled the overflow; WNS and hold by the flow's extraction"
ck-2,2026-12-22,de807e7+flow,route,0.204,0.00,0.095,2192 over adjusted capacity after global-route repair on 1961 edges,,,21.94,"every gate and matched stage on leaves, leaves without a wire rule and trunk at single width and double spacing: overflow back under release 1.4's; not measured by the clock report; WNS and hold by the flow's extraction"
ck-3,2026-12-22,de807e7+flow,route,0.083,0.00,0.093,2449 over adjusted capacity after global-route repair on 2086 edges,,,21.94,"trunk as straight runs on corridors clear of the spare clusters, two roots on the south corridor: ECO area clear, 12 trunk wire failures left; 959 clk buffers, mean insertion 2.979 ns; skew 699 ps (5.83%) at the east column's vector register file scan end; WNS and hold by the flow's extraction"
ck-4,2026-12-22,de807e7+flow,route,0.161,0.00,0.092,1919 over adjusted capacity after global-route repair on 1736 edges,,,21.94,"east column split in halves, the north half on the east root: skew 805 ps (6.71%) at an early free core flop on a small matched group; 873 clk buffers, mean insertion 3.071 ns; WNS and hold by the flow's extraction"
ck-5,2026-12-22,de807e7+flow,route,0.187,0.00,0.098,1864 over adjusted capacity after global-route repair on 1703 edges,,,21.94,"matched stages trimmed like taps: free and gated means within 0.15 ns in every region; skew 235 ps (1.96%), 922 clk buffers, mean insertion 3.093 ns; WNS and hold by the flow's extraction"
ck-6,2026-12-22,de807e7+flow,route,0.119,0.00,0.138,1707 over adjusted capacity after global-route repair on 1551 edges,,,21.94,"macro taps on the corridors and late port registers one level up: skew 206 ps (1.71%), 935 clk buffers; the runs of the branch and pin cells still left the narrow south corridor west of the datapath block for the south strip and the spare clusters; WNS and hold by the flow's extraction"
ck-7,2026-12-22,de807e7+flow,route,0.250,0.00,0.090,1768 over adjusted capacity after global-route repair on 1602 edges,,,21.94,"long run moved to the north corridor, pin cell and heads in the west channel: floorplan check passed; skew 194 ps (1.61%) at a late free core flop behind a matched group spread by spare flops; 940 clk buffers, mean insertion 2.986 ns; WNS and hold by the flow's extraction"
ck-8,2026-12-22,de807e7+flow,route,0.175,0.00,0.100,2239 over adjusted capacity after global-route repair on 2014 edges,,,21.94,"matched groups within 250 um: skew 213 ps (1.77%) at the same flop, whose group the spare flops still spread; WNS and hold by the flow's extraction"
ck-9,2026-12-22,de807e7+flow,route,0.205,0.00,0.092,1817 over adjusted capacity after global-route repair on 1635 edges,,,21.94,"spare flops off the tree while the leaves are built, then on the nearest free leaf: skew 136 ps (1.14%), 918 clk buffers, mean insertion 3.006 ns; one 137 um run of the pin's net inside the north strip where it shared the corridor with the north head; WNS and hold by the flow's extraction"
ck-10,2026-12-22,0f91de5,route,0.219,0.00,0.145,1485 over adjusted capacity after global-route repair on 1323 edges,,,21.94,"north head split at the east column: floorplan check passed, skew 128 ps (1.06%), 922 clk buffers, mean insertion 2.988 ns; sign-off's slack and electrical checks failed: hold -0.179 ns at ss on 63 fill inputs (no common path between the fill registers' branch and the ports' reference register), setup -0.069 ns from a trimmed lane gate in the west band, three slews of 1.539 ns; WNS and hold by the flow's extraction"
ck-11,2026-12-22,0f91de5+flow,route,0.314,0.00,0.090,1686 over adjusted capacity after global-route repair on 1519 edges,,,21.94,"the band's west end on the west root's column and leaves of up to 36 sinks in 600 um: sign-off electrical passed and setup +0.508 ns, hold -0.045 ns at ff into the instruction memory's data inputs (its write-port tap trimmed by 2.9 ns at ss alone); WNS and hold by the flow's extraction"
ck-12,2026-12-22,0f91de5+flow,route,0.088,0.00,0.135,2465 over adjusted capacity after global-route repair on 2080 edges,,,21.94,"pin cell at the clk pin driving branch and north head, macro taps aimed at the register mean: sign-off slack passed (setup +0.092 ns) but scan enable slews of 1.657 ns failed and the overflow rose above release 1.4's; not taken; WNS and hold by the flow's extraction"
ck-13,2026-12-22,0f91de5+flow,route,0.202,0.00,0.097,1905 over adjusted capacity after global-route repair on 1698 edges,,,21.94,"ck-11's trunk with trims chosen at both corners: sign-off slack and electrical passed (setup +0.186, hold +0.016 ns); skew 231 ps (1.92%) at an early free flop that a leaf move left outside the window; 977 clk buffers; WNS and hold by the flow's extraction"
ck-14,2026-12-22,0ebebcd,route,0.222,0.00,0.100,1833 over adjusted capacity after global-route repair on 1642 edges,,,21.94,"ck-13 with an own buffer for early port registers after a leaf move, trim tolerance 0.15 ns and leaves of up to 36: sign-off slack and electrical passed (setup +0.247, hold +0.003 ns), skew 134.5 ps (1.12%) at ss and 48.7 ps at ff, 921 clk buffers, mean insertion 3.010 ns, floorplan check passed; taken for release 1.5; WNS and hold by the flow's extraction"
rel-9,2026-12-22,0ebebcd,sign-off,,,,,,,,"first release 1.5 attempt from a clean checkout, stopped after the base and the STATUS fix on it failed sign-off: the clock trunk's nets took their cells' names, which the netlist reader of sign-off refused (rtl, structure, crossings, equivalence, power and gate-level simulation failed and parasitics found no parasitics on those nets), and the clock check found 137 register clock pins over 150 ps of slew at tt, where up to 13 spare flops hung on one full free leaf (0.396 ns)"
ck-15,2026-12-22,0ebebcd+flow,route,0.202,0.00,0.139,1671 over adjusted capacity after global-route repair on 1503 edges,,,21.94,"trunk nets named with _out, spare flops on the nearest free clock net (tap, matched or leaf) within 0.20 ns by the placement estimate: sign-off parasitics, electrical, slack (setup +0.251, hold +0.128 ns) and rtl passed; clocks failed with 11 of 5831 register clock pins over 150 ps at tt (worst 181.5 ps, spare_35_dff_0), spare flops on tap nets with long wires; skew 137.3 ps (1.14%) at ss and 57.3 ps at ff, 927 clk buffers, mean insertion 3.051 ns; WNS and hold by the flow's extraction"
ck-16,2026-12-22,0ebebcd+flow,route,,,,,,,21.94,"spare flops on matched nets and leaves alone, nearest with the least slew where none keeps 0.18 ns: sign-off clocks failed with 225 of 5831 register clock pins over 150 ps at tt (worst 465 ps, spare_39_dff_0), far spares on full leaves; parasitics, electrical, slack (setup +0.308, hold +0.091 ns), rtl and power (100.87 mW) passed; not taken"
ck-17,2026-12-22,0ebebcd+flow,route,0.223,0.00,0.085,1910 over adjusted capacity after global-route repair on 1704 edges,,,21.94,"a spare flop with no free leaf of room takes a clkbuf_8 of its own at the nearest pin of the nearest free clock net (57 of 76): sign-off parasitics, electrical, slack, rtl, power (99.94 mW) and clocks passed (other checks not run); skew 125.4 ps (1.04%) at ss and 43.5 ps (0.36%) at ff; 982 clk buffers and inverters (7 trunk, 22 tap, 2 distribution, 47 matched, 108 trim, 57 spare, 739 leaf), 10 levels, 186.7 mm of clock wire; mean insertion 3.049 ns at ss and 1.092 ns at ff; floorplan check passed; setup and hold from sign-off's slack check"
rel-10,2026-12-22,bc6bc63,sign-off,0.223,0.00,0.085,1910 over adjusted capacity after global-route repair on 1704 edges,0,372763,21.94,"first release attempt of release 1.5 on the clock structure, stopped after make signoff: the base reproduced ck-17 to the last digit and every sign-off check but the die-area goal passed on all four revisions, as did the base's own checks and its release bar, but make eco-check failed: the change order's eight RING_DEPTH flops hung on two spare flops' own clock buffers at 0.207 to 0.212 ns of routed slew (bound 0.18) and 0.46 to 0.55 ns ahead of the register mean; fixed by a reserved matched group (CK-12)"
rel-11,2026-12-22,0558436,sign-off,0.341,0.00,0.075,1921 over adjusted capacity after global-route repair on 1708 edges,0,380271,21.94,"release 1.5 run of the base on the designed clock structure from a clean checkout of one commit: SIGNOFF OPEN with 27 passed and the die-area goal open; 970 clk buffers and inverters, 10 levels, 186.5 mm of clock wire; mean insertion 3.032 ns at ss and 1.085 ns at ff; clock network 8.07 mW of 100.72 mW; port-register skew 159.1 ps (1.33%) at ss and 56.8 ps (0.47%) at ff; reset assertion check +0.899 ns ss and +0.360 ns ff; 463 hold buffers"
rel-11-eco,2026-12-22,0558436,sign-off,0.339,0.00,0.074,36 over adjusted capacity after the replay's incremental global-route repair on 35 edges,0,382213,21.94,release 1.5 run of the change order on the designed clock structure: SIGNOFF OPEN with 28 passed and the die-area goal open; 256 cells added and 9 moved (265); the eight RING_DEPTH flops on the reserved leaf at 0.171 ns of slew and 55 ps ahead of the register mean at ss; mean insertion 3.035 ns at ss; port-register skew 148.8 ps (1.24%); reset assertion check +0.871 ns ss; power 100.88 mW
rel-11-metal,2026-12-22,0558436,sign-off,0.341,0.00,0.075,,0,380271,21.94,release 1.5 run of the base with the metal-only STATUS fix: SIGNOFF OPEN with 28 passed and the die-area goal open; 1 spare buffer (spare_26_buf_0) and 2 rewires; 4 nets rerouted; no cell added moved or resized
rel-11-eco-metal,2026-12-22,0558436,sign-off,0.339,0.00,0.074,,0,382213,21.94,release 1.5 run of the change order with the metal-only STATUS fix: SIGNOFF OPEN with 28 passed and the die-area goal open; 1 spare inverter (spare_16_inv_0) and 2 rewires; 6 nets rerouted; no cell added moved or resized
ck-18,2026-12-22,c0df1e3+flow,route,,,,2181 over adjusted capacity after global-route repair on 1978 edges,,,21.94,"the base of release 1.5 with the port-register step off (cts(port_window) 100 ns, no register moved): port-register skew 234.6 ps (1.96%) at ss and 74.7 ps (0.62%) at ff, over the base's 1.5%, so the step stays; 919 clk buffers and inverters; mean insertion 3.039 ns at ss; clock tree check passed; sign-off not run"
g100-t1,2026-12-23,cc3867a+GRADE=100,route,-0.052,,0.119,3614 over adjusted capacity after global-route repair on 3011 edges,,,,"trial T1 of the 100 MHz grade: release 1.5's flow at 10.0 ns; clock stage -0.195 ns with 60 failing endpoints (58 in the core's issue stage into the operand registers, 2 fetch-select gate enables); routed in the flow's extraction 4 failing endpoints; port-register skew 324 ps (3.24%) on a scan-chain end in the vector register file; sign-off not run"
g100-t1-eco-rtl,2026-12-23,cc3867a+GRADE=100,clock tree,0.162,0.00,0.061,,,,,"the change order's RTL laid out in full on T1's flow at 10.0 ns, class table at the clock stage on estimated wires: wrap +0.587 ns, RING_DEPTH read +3.332 ns, register read +1.303 ns, worst +0.162 ns on a gate enable; not routed"
g100-t2,2026-12-23,cc3867a+flow,clock tree,0.024,0.00,0.063,,,,,"T1 with setup repair at an area of 20 per 1% of the period and high effort, and scan chains run on to their second free flop: every class met at the clock stage, but chains of 837, 1232, 556 and 212 flops, so rejected"
g100-t3,2026-12-23,e5fd3b1+GRADE=100,sign-off,0.180,0.00,0.080,2864 over adjusted capacity after global-route repair on 2390 edges,0,399420,,"T3, the release's flow: repair area and effort, chain ends traded for free flops at equal length; whole sign-off 28 passed, failed only record (no row yet) and the die-area goal; power 110.52 mW; port-register skew 175 ps (1.75%); 1224 clk buffers and inverters over the clock tree check's 1000"
g100-t3-eco,2026-12-23,e5fd3b1+GRADE=100,sign-off slack,0.180,0.00,0.080,77 over adjusted capacity after the replay's global-route repair on 76 edges,,,,"the change order replayed on T3: flow extraction +0.063 ns on u_core.wb_rd[3] to u_core.ex_rs2_value[1] behind a slew buffer of the replay on an adder bit; sign-off slack and electrical +0.180 ns (+0.239 on that endpoint); 220 cells added or moved"
g100-t4,2026-12-23,e5fd3b1+flow,route,0.098,0.00,0.084,3307 over adjusted capacity after global-route repair on 2741 edges,,,,"T3 with the core's 1506 capture pins at 0.56 ns of setup uncertainty while the repairs ran: base +0.098 ns and its change order +0.072 ns in the flow's extraction; dropped; sign-off not run"
g100-t5,2026-12-23,e5fd3b1+flow,sign-off slack,0.133,0.00,0.085,3338 over adjusted capacity after global-route repair on 2751 edges,,,,"T3 with the repairs' setup margin at 0.15 ns: base +0.097 ns in the flow, +0.133 ns by sign-off slack; its change order +0.097 ns in the flow, +0.132 ns by sign-off; dropped for T3"
g100-ck1,2026-12-23,4e997b4~1+flow,clock tree,0.038,,,,,,,"T3's placement with the leaves built without regard to the data paths: 904 buffers named by the tree builder against 899, setup after repair at the clock stage +0.038 against +0.117; dropped"
g100-pl1,2026-12-23,4e997b4~1+flow,placement,,,,,,,,"timing-driven placement without register spreading: the same placement as T3 (gated quarters of the vector register file at a median half-perimeter of 959 um); dropped"
g100-ck2,2026-12-23,4e997b4~1+flow,clock tree,-0.026,,,,,,,"T3's placement with sink clusters of 64 sinks and 1200 um: 930 buffers named by the tree builder (531 below the vector register file's gates, as in T3), setup after repair at the clock stage -0.026 ns; dropped"
rel-12,2026-12-23,4e997b4,sign-off,,,,,,,21.94,"first release 1.6 attempt from a clean checkout, stopped after the 83.3 MHz base failed sign-off with trial T3's flow: electrical (a data slew of 1.877 ns at a gate input in the instruction memory's wrapper (u_imem), behind a repair buffer) and clocks (a clock slew of 161 ps at tt on 32 register clock pins of the vector register file); T3's repair and scan settings then became settings of the 100 MHz grade alone (23edbf9)"
rel-13,2026-12-23,2fef641,sign-off,0.341,0.00,0.075,1921 over adjusted capacity after global-route repair on 1708 edges,0,380271,21.94,"second release 1.6 attempt: the 83.3 MHz base and change order equal rel-11 figure for figure (SIGNOFF OPEN, die-area goal alone), as did the base's STATUS fix; innsbruck_me-100 SIGNOFF OPEN with setup +0.180 ns and innsbruck_me-100-eco SIGNOFF OPEN with +0.180 ns; stopped when the 100 MHz views showed 123 of 179 signal pins elsewhere than on the 83.3 MHz base (clk at 612.3 against 608.3 um); the 100 MHz grade then took its pins from a table of the 83.3 MHz base's (9cdf230)"
rel-14,2026-12-23,9cdf230,sign-off,0.341,0.00,0.075,1921 over adjusted capacity after global-route repair on 1708 edges,0,380271,21.94,"release 1.6 run of the 83.3 MHz base from a clean checkout of one commit: equal to rel-11 in every figure; SIGNOFF OPEN with 27 passed and the die-area goal open; every own check passed, the new pin check among them (179 pins as in flow/pins.tcl)"
rel-14-eco,2026-12-23,9cdf230,sign-off,0.339,0.00,0.074,36 over adjusted capacity after the replay's incremental global-route repair on 35 edges,0,382213,21.94,"release 1.6 run of the 83.3 MHz change order: equal to rel-11-eco; SIGNOFF OPEN with 28 passed and the die-area goal open; 256 cells added and 9 moved; its scan-shift run failed for a fault of the make includes and passed when repeated at 903f276 on the unchanged layout"
rel-14-metal,2026-12-23,9cdf230,sign-off,0.341,0.00,0.075,,0,380271,21.94,"release 1.6 run of the base's STATUS fix: equal to rel-11-metal; SIGNOFF OPEN with 28 passed and the die-area goal open"
rel-14-eco-metal,2026-12-23,9cdf230,sign-off,0.339,0.00,0.074,,0,382213,21.94,"release 1.6 run of the change order's STATUS fix: equal to rel-11-eco-metal; SIGNOFF OPEN with 28 passed and the die-area goal open; every own check passed, its scan-shift run among them with the make includes of 903f276"
rel-14-100,2026-12-23,9cdf230,sign-off,0.232,0.00,0.071,4037 over adjusted capacity after global-route repair on 3157 edges,0,400478,21.34,"release 1.6 run of the 100 MHz base with the 83.3 MHz base's pins: SIGNOFF OPEN with 27 passed and the die-area goal open; power 110.35 mW; port-register skew 158.5 ps (1.59%) at ss and 58.4 ps at ff; reset check +0.527 / +0.354 ns; 1208 clk buffers and inverters (clock tree check fails, pending), mean insertion 3.178 ns at ss; floorplan check fails on two trunk nets' routed wires in keep-out margins; 744 hold buffers"
rel-14-100-eco,2026-12-23,9cdf230,sign-off,0.155,0.00,0.071,75 over adjusted capacity after the replay's incremental global-route repair on 74 edges,0,402789,21.34,"release 1.6 run of the change order on the 100 MHz base: SIGNOFF OPEN with 28 passed and the die-area goal open; 277 cells added and 20 moved (297); eco-check passed, the eight RING_DEPTH flops on the reserved leaf at 0.160 ns, 129 ps ahead of the register mean; power 110.59 mW; wrap +0.090 ns and datapath +0.046 ns by the flow's extraction; scan-shift repeated at 903f276 as on the 83.3 MHz change order"
g100-tw1,2026-12-23,903f276+scratch,route,,,,,,,,"after rel-14, on a copy of the 100 MHz base's routed database: the wires of clk_trunk_north_out and clk_trunk_south_out removed and routed again incrementally; same guides and the same three trunk-wire faults of the floorplan check"
g100-tw2,2026-12-23,903f276+scratch,route,0.107,,0.072,11429 over adjusted capacity after global-route repair on 7818 edges (capacity cut in the keep-out margins),,,,"after rel-14, the 100 MHz base's route stage again from its clock stage with 80% less global-route capacity for every net on met2 to met4 over the spare cluster boxes plus 5 um and on met3 in 5 um bands along the read-bus strips: still three trunk-wire faults (north net and pin cell net along the north strip, south head beside spare cluster 16); WNS and hold by the flow's extraction; dropped"
g100-tw3,2026-12-23,903f276+flow,route,0.121,0.00,0.085,4037 over adjusted capacity after global-route repair on 3157 edges,0,,,"after rel-14, the 100 MHz base's route stage again from rel-14's clock stage with route(trunk_alone) set through ME_SETTINGS: the eight trunk nets take their guides from a global route of the trunk alone, every other net keeps those of the full route; detailed route 0 violations, routed repair from -0.409 to +0.121 ns in two rounds; the floorplan check passed (29 trunk cells, 446 wire shapes of 8 trunk nets); sign-off's slack, electrical, clocks and routing passed (setup +0.220 ns, hold +0.083 ns), its other checks not run; WNS and hold by the flow's extraction; the same step in a scratch session from rel-14's global-route database also passed; not in release 1.6"
rel-15,2026-12-23,aa3a7fb,sign-off of both bases,,,,,0,,,"core stall mend with the core's data memory selects held (38ec63d); 83.3 MHz base: 124 of 179 pins moved from release 1.6, 3 slews over 1.5 ns, 1023 clk buffers and inverters; 100 MHz base: fill entries' address registers 880 um east of their pins, setup -1.16 ns at global route and -0.122 ns at sign-off, 48 slews over limit, port-register skew 2.51%; stopped after the bases"
rel-16-83,2026-12-23,8b5c9b5,sign-off,0.327,0.00,0.081,4419 over adjusted capacity at global route on 3227 edges,0,,,"mend with the fill unit dropping held data memory requests (b44a2b6), pins from the table; chain end in the vector register file (port-register skew 6.13%), 17 slews over 1.5 ns on the scan_en and test_mode trees, 32 clock slews over 150 ps at tt; WNS and hold by the flow's extraction; stopped"
rel-16-100,2026-12-23,8b5c9b5,route,-1.801,,0.337,4937 after global-route repair (incremental route),7537,,,"setup at global route -1.123 ns and -1.801 ns after its repair; with route(trunk_alone) the detailed route began at 86202 violations and ended at 7537; extraction stopped the finishing stage on 2571 faults"
rheld,2026-12-23,8b5c9b5+scratch,route,0.327,0.00,0.081,,0,,,"on rel-16-83's routed database: the scan_en and test_mode trees repaired on extracted wires with the mode pins freed; 20 pins over their limits to none, setup and router violations unchanged; taken into 67353ce"
e83,2026-12-23,4724777+scratch,synthesis,,,,,,,,"the mend as an ECO on release 1.6's 83.3 MHz base rebuilt from b38be9d: the change order's edit script found 199 of 6708 compared points differing and stopped (no net of the new netlist serves two core pins); dropped"
t100p,2026-12-23,a68e55d+flow,global route,-1.137,,0.421,592 after global-route repair (incremental route),,,,"100 MHz base with one site of padding on every u_core cell: setup -6.805 ns at global route; dropped"
rel-17,2026-12-23,a68e55d,sign-off of the 83.3 MHz base,0.297,0.00,0.071,,0,386213,,"chain ends traded in both grades (945e778), held trees repaired on extracted wires (67353ce); 83.3 MHz base: electrical passed, 12 clock pins over 150 ps at tt; 100 MHz base as rel-16-100; superseded by rel-18"
t100n,2026-12-23,a68e55d+flow,route,-0.393,-4.93,0.073,,0,,,"rel-17's 100 MHz clock-stage database routed with route(trunk_alone) off: no router violation; WNS and hold by the flow's extraction; taken into f3dadf2"
cts-split,2026-12-23,f3dadf2+scratch,clock tree,0.372,,0.289,,,,,"83.3 MHz clock stage with gated leaves over 0.20 ns at ss split in two: 9 leaves split, setup after repair +0.372 ns (+0.537 without); 9 more clock buffers on a tree over its limit; not taken"
rel-18-83,2026-12-23,f3dadf2,sign-off,0.297,0.00,0.071,,0,386213,,"run of record of the mend at 83.3 MHz: SIGNOFF FAIL on the clock slew at tt (12 pins of bank 3's capture leaf, 150.76 ps against 150); 1098 clk buffers and inverters (own check fails); floorplan check fails on the pin cell's trunk net along the north strip; power 101.53 mW; port-register skew 1.38%"
rel-18-83-eco,2026-12-23,f3dadf2,sign-off,0.291,0.00,0.071,,0,,,"change order on rel-18's base: SIGNOFF FAIL on the same clock slew; 271 cells added or moved; power 101.71 mW"
rel-18-83-metal,2026-12-23,f3dadf2,sign-off,0.297,0.00,0.071,,0,,,"STATUS fix on rel-18's base: one spare cell, no cell changed; SIGNOFF FAIL on the same clock slew; the change order's STATUS fix found no metal-only implementation in two spare cells and was not built"
rel-18-100,2026-12-23,f3dadf2,sign-off,-0.321,,0.049,,0,405976,,"100 MHz base: SIGNOFF FAIL on setup (mem_rd to the instruction memory's read gate), 25 clock pins up to 191.6 ps at tt, 3 data slews; reset assertion -0.198 ns; 1111 clk buffers and inverters; floorplan check fails on the scan chains' walk of the DEF while the scan shift passes; power 112.13 mW"
rel-18-100-eco,2026-12-23,f3dadf2,sign-off,-0.418,,0.050,,0,,,"change order on rel-18's 100 MHz base: SIGNOFF FAIL on setup, clock slews and 4 data slews; 285 cells added or moved; reset assertion -0.296 ns; power 112.35 mW"
