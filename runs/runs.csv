run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,commit,note
flow-001,2026-12-20,dpd_branch,synthesis,,,,,,15030,2312,d6cd811,TAPS 2; SLVT 13.3%; estimate meets 1.0 ns by 7 ps
flow-002,2026-12-20,dpd_branch,global placement,-0.138,-9.229,-0.010,0.10,,17405,2793,d6cd811,TAPS 2; no timing repair; tap accumulators and lerp products miss
flow-003,2026-12-20,dpd_branch,global placement,0.011,0.000,-0.010,0.10,,17419,2811,d6cd811,TAPS 2; repair_timing after global placement
flow-004,2026-12-20,dpd_top,global placement,-0.038,-0.059,-0.010,0.10,,26267,4193,b834b68,first top run; scan ports against core_clk in func mode
flow-005,2026-12-20,dpd_top,global placement,-0.095,-0.335,-0.010,0.10,,27886,4547,43f0a3a,TAPS 3 partition views; scan_out paths through the partitions miss
flow-006,2026-12-20,dpd_top,global placement,0.020,0.000,-0.010,0.10,,28134,,48e40b6,scan ports hold still in func mode
flow-007,2026-12-20,dpd_top,global placement,-1.137,-14.159,-0.010,0.10,,32326,,ea0121c,receivers fenced whole in the east strip; chain links across the die
flow-008,2026-12-20,dpd_top,global placement,-0.809,-3.002,-0.010,0.10,,27460,,ea0121c,chains by column; reader outputs 300 um from their loads
flow-009,2026-12-20,dpd_top,global placement,0.015,0.000,-0.010,0.10,,27418,4457,ea0121c,only the fb_clk side of each receiver fenced
flow-010,2026-12-20,dpd_branch,synthesis,,,,,,18310,2818,38e304b,TAPS 3; SLVT 12.3%; estimate meets 1.0 ns by 2 ps
flow-011,2026-12-20,dpd_branch,global placement,0.011,0.000,-0.010,0.10,,20523,3328,38e304b,TAPS 3; 268 x 44 um; utilization 50.4%; SLVT 11.8%; -0.154 before repair
flow-012,2026-12-20,dpd_top,synthesis,,,,,,18745,2925,6c09c98,partition as a box with its placed views; SLVT 4.1%
flow-013,2026-12-20,dpd_top,global placement,0.014,0.000,-0.010,0.10,,27379,4432,6c09c98,420 x 220 um; utilization 66.0%; SLVT 5.0%; -0.623 before repair on scan links
flow-014,2026-12-20,dpd_branch,global placement,0.009,0.000,-0.010,0.10,,20524,3328,91439c9,TAPS 3; scan inputs 50 ps outside; utilization 50.4%; SLVT 11.7%; early sign-off partial pass
flow-015,2026-12-20,dpd_top,global placement,0.002,0.000,-0.010,0.10,,27480,4355,91439c9,scan ports 50 ps outside in func; utilization 65.9%; SLVT 8.9%; early sign-off partial pass; placed netlist proved equal
