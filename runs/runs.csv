run,date,commit,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,std-cell area um2,utilization %,note
fp-lowered_west,2026-12-20,001d2a0+flow,global route,-0.81,-37.03,0.34,163641,,395641,46.39,bank 7 lowered below the keep-out and data memory beside the instruction memory. 61% of the die over capacity
fp-dmem_north,2026-12-20,001d2a0+flow,global route,-12.10,-452.25,0.51,124921,,397683,46.39,data memory heads the north row and banks 5 and 7 turned in the band. lane 5 split across the band
fp-imem_north,2026-12-20,001d2a0+flow,global route,-1.66,-88.13,0.27,96975,,390169,46.39,instruction memory heads the north row and banks 5 and 7 turned in the band. 49% of the die over capacity
fp-plan,2026-12-20,001d2a0+flow,global route,-0.29,-0.70,0.27,34246,,379257,26.57,plan's arrangement on the smallest 3:2 die that holds it (2207.4 x 1471.6 um). flow default. overflow in the band's east half. 46% target missed
