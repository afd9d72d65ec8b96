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
flow-016,2026-12-20,dpd_branch,global placement,-0.007,-0.010,-0.010,0.10,,20684,3334,499b100,268 x 44 um; link unit held in the link column by the DAC pins; -0.128 on held_q to the lane with the lane alone there
flow-017,2026-12-20,dpd_branch,clock tree,-0.027,-0.278,-0.008,,,22226,3508,499b100,lane flops on one leaf; DAC pin gates on the flops' QN and matched; tx_fclk by edges; only the DAC window misses; tree 236 to 249 ps with 13 ps skew at SS
flow-018,2026-12-20,dpd_branch,global route (failed),-0.027,-0.278,-0.008,6719,,22226,3508,499b100,268 x 44 um; 458 nets across the macro row against 302 horizontal tracks (GRT-1285)
flow-019,2026-12-20,dpd_branch,global route,-0.022,-0.280,-0.007,1,,22421,3521,499b100,234 x 50 um; one gcell edge over adjusted capacity with free tracks
flow-020,2026-12-20,dpd_branch,detailed route (failed),-0.022,-0.280,-0.007,1,,22421,3521,499b100,SRAM pins off the M4 tracks: 1223 pins without access (DRT-0073)
flow-021,2026-12-20,dpd_branch,detailed route,-0.015,-0.227,-0.012,1,396,22899,3554,499b100,vias into SRAM pins crossed by M3 or M5 tracks; mirrored pairs 10 nm apart
flow-022,2026-12-20,dpd_branch,fill,-0.022,-0.280,-0.005,1,0,22899,3554,ec4c0ab,planar SRAM pins and blocked gaps between pairs; only the DAC window misses; utilization 52.4%
flow-023,2026-12-20,dpd_top,global placement,0.012,0.000,-0.010,0.10,,27714,4424,48f4643,386 x 240 um; feedback-clock scan ports at the east end of the north edge; -0.774 on scan_out[12] before
flow-024,2026-12-20,dpd_top,clock tree,-0.024,-1.244,-0.003,,,27800,4424,48f4643,partition models no longer derated twice (scan_in[6] -0.072 to +0.062); only the DAC windows miss
flow-025,2026-12-20,dpd_top,fill,-0.184,-3.887,-0.004,0,0,30322,4614,48f4643,shift-mode hold padded with func setup out of sight: eleven buffers on each obs input
flow-026,2026-12-20,dpd_top,fill,-0.021,-1.032,-0.005,0,0,30052,4587,bef56e3,shift hold padded without margin and func setup repaired after; only the DAC windows miss; partition pins at 160 ps and own flops up to 473 ps at SS
flow-027,2026-12-20,dpd_branch,fill,-0.022,-0.270,-0.006,7,9,23091,3566,bef56e3,nine end-of-line and spacing markers at three SRAM pin stubs; sign-off also read 0.64% VDD and 0.74% VSS drop
flow-028,2026-12-20,dpd_branch,fill,-0.021,-0.331,-0.008,7,0,23147,3587,43c1286,straps 2.7 um apart; markers' nets routed anew; DAC window misses alone in sign-off; the router's timer also times tx_fclk's falling edge as data (-0.052) where sign-off finds no path
flow-029,2026-12-20,dpd_top,fill,-0.021,-1.680,-0.002,0,0,29823,4566,43c1286,against flow-028's partition; the router's timer times each tx_fclkN as data (-0.161) where sign-off finds no path; DAC windows -0.021 at SS
flow-030,2026-12-20,dpd_branch,fill,-0.020,-0.263,-0.004,6,0,23064,3576,fe40e96,lane flops drive their other loads through a buffer (held_q SI hold); one hold repair covers both modes; DAC window alone misses
flow-031,2026-12-20,dpd_top,fill,-0.021,-1.247,-0.002,0,0,29573,4560,fe40e96,RVT feedback clock trees (129 to 164 ps at SS); crossing bounds in core cycles; observation windows -0.011 at SS against shift hold at FF; DAC windows -0.021
flow-032,2026-12-20,dpd_top,fill,-0.020,-1.137,-0.003,0,0,29760,4563,b80fe7b,each SRAM hung on a leaf of its own clock tree (capture memory 0 had been on hclk); partition pins at 127 ps and own flops up to 385 ps at SS; DAC and observation windows open
flow-033,2026-12-20,dpd_branch,fill,-0.021,-0.270,-0.004,4,3,24020,3641,000c77c,shift budgets from the mean arrival; tree 255 to 270 ps at SS with 15 ps skew; three M5 markers at the core_clk pin against a VSS strap; sign-off OPEN on the DAC window and these markers
flow-034,2026-12-20,dpd_top,fill,-0.021,-1.043,-0.003,0,0,30987,4682,000c77c,observation windows met once the shift budgets count from the mean arrival; partition pins at 131 ps and own flops up to 435 ps at SS; DAC windows open
flow-035,2026-12-20,dpd_branch,fill,-0.015,,-0.014,0,6,23345,3583,75367d8,DAC pin cells in the rows of their pins (flow's report); clock pin between strap pairs; six markers at SRAM pins; not signed off
flow-036,2026-12-20,dpd_branch,fill,-0.015,-0.250,-0.002,0,0,23401,3587,75367d8,flops mirrored so both outputs face the XOR; sign-off DAC window -15.4/-13.1 ps at SS; scan enable tree 333 ps slew extracted
flow-037,2026-12-20,dpd_top,placement,,,,,,,,75367d8,stopped at the partition chain check: port buffers between the ports and the partitions' scan pins
flow-038,2026-12-20,dpd_branch,fill,-0.015,-0.249,-0.002,0,0,23303,3585,75367d8,scan enable tree with 10% margin; sign-off IR 0.501% at a BUFx12f SRAM clock buffer
flow-039,2026-12-20,dpd_top,fill,-0.014,-0.664,-0.001,0,0,31818,4732,75367d8,partition scan chains in the RTL and reset bypass legs kept: equiv rtl and crossings pass; scan link met; DAC windows open
flow-040,2026-12-20,dpd_branch,fill,-0.015,-0.250,-0.004,0,0,23428,3591,75367d8,BUFx6f SRAM clock buffers (IR 0.48%); an SRAM write address 3.7 ps short of hold at FF: the routed repair's rounds were all undone
flow-041,2026-12-20,dpd_top,fill,,,,0,0,30429,4634,75367d8,against flow-040's partition; superseded before sign-off
flow-042,2026-12-20,dpd_branch,fill,-0.015,-0.250,-0.002,0,0,23929,3619,75e2595,RTL freeze; routed repair with the forwarded ports out of view (501 hold buffers kept); sign-off OPEN on the DAC window alone (-15.4/-13.1 ps at SS)
flow-043,2026-12-20,dpd_top,fill,-0.014,-0.695,-0.001,0,0,31165,4729,75e2595,RTL freeze; 387 x 240 um; sign-off OPEN on the DAC windows (-13.8/-12.9 ps at SS) and levels; own checks pass but flat timing and DAC skew at SS
flow-044,2026-12-21,dpd_top,global route,-0.115,,-0.020,4,,22750,3898,1fd2d0b,432 x 216 um with 4 um channels; memories in an L as flow-043; receivers' readers left to the placer cross the die twice (-114.7 ps)
flow-045,2026-12-21,dpd_top,global route,-0.062,,-0.019,3,,22469,3867,1fd2d0b,capture memories as two pairs beside the corridor; readers -61.8 ps
flow-046,2026-12-21,dpd_top,global route,-0.016,-1.421,-0.018,1,,22396,3862,1fd2d0b,as flow-044 with the readers in the east strip; DAC windows alone miss; placed -15.1 ps (u_capture)
flow-047,2026-12-21,dpd_top,global route,-0.018,-1.415,-0.019,1,,22469,3867,1fd2d0b,as flow-045 with the readers in the east strip; DAC windows alone miss; placed -3.0 ps; taken
flow-048,2026-12-21,dpd_top,fill,-0.014,,-0.014,0,0,22611,3873,1fd2d0b,flow-047 routed; sign-off slack open on the DAC windows; electrical fails slew at two 243 um M6 nets over a partition (443 and 337 ps)
flow-049,2026-12-21,dpd_top,fill,,,,0,0,22712,,1fd2d0b,repair_design -max_wire_length 150 at placement: 9 pins over slew and one input port without its buffer; dropped
flow-050,2026-12-21,dpd_top,floorplan (failed),,,,,,,,1fd2d0b,5 um channels with rows (1 um halo): the memories' grid halo overlapped rows (PDN-0008)
flow-051,2026-12-21,dpd_top,fill,,,,0,0,30101,,1fd2d0b,5 um channels with rows: the placer spread u_control into them; 26808 cells placed; dropped
flow-052,2026-12-21,dpd_top,fill,,,,0,0,30024,,1fd2d0b,as flow-051 with soft blockages over the channels: -803 ps before repair; dropped
flow-053,2026-12-21,dpd_top,fill,-0.014,,-0.015,0,0,22681,,f4a6370,4 um channels; double width and spacing on M6-M7 for the nets across the partitions: 13 pins over slew on M4 and M2 along the channels
flow-054,2026-12-21,dpd_top,fill,-0.014,,-0.016,0,0,21882,3833,f4a6370,as flow-053 with M2-M4 obstructed along the channels and fewer repair cells; sign-off electrical and routing pass; slack open on the DAC windows (flow-042 partition)
flow-055,2026-12-21,dpd_branch,fill,-0.057,,,,,23310,,fd19988,XNOR pin gate without port buffer: the gate's inputs hung behind the load buffers (index of the path list); -56.8 ps
flow-056,2026-12-21,dpd_branch,fill,-0.010,-0.204,-0.012,0,,22563,3526,fd19988,XNOR gate drives the pin; fewer repair cells; 234 x 50 um; sign-off DAC window -10.3/-12.1 ps at SS; sdc fails the 20 ps shift minimum of the core inputs
flow-057,2026-12-21,dpd_top,fill,-0.018,-1.506,-0.020,0,0,22035,3848,fd19988,against flow-056's partition; 431 x 216 um
flow-058,2026-12-21,dpd_branch,fill,-0.014,-0.229,-0.014,0,0,22352,3527,206a140,XOR lane with a BUFx5 pin buffer; 0 ps shift minimum again; whole sign-off OPEN on the DAC window (-14.5/-13.6 ps at SS) and FAIL on the record of cell area (3462 against 3554 um2; recorded anew)
flow-059,2026-12-21,dpd_top,fill,-0.012,-0.717,-0.013,0,0,21977,3831,206a140,east strip buffers at the partition pins; whole sign-off: DAC windows -11.6/-13.1 ps at SS (met at FF); fails ir (4.8% at the east strip's corners) and clocks (fb_clk leaf slew 66 ps at TT); levels from the partition's record
flow-060,2026-12-21,dpd_top,fill,,,-0.016,0,0,21992,3854,43cd5e3,M7 and M9 supply pairs over the east strip and M8 pairs centred; feedback clock leaves within 25 um: ir 3.68% (cells 8 um from the last M5 pair) and 24 clock pins at 65 ps (BUFx8 leaves of 24 sinks)
flow-061,2026-12-21,dpd_top,fill,-0.011,,-0.013,0,0,22028,,613b9c0,feedback leaves of 16 sinks: clocks pass; the deeper tree made obs1_data[8] miss the tester's hold at FF by 2.6 ps
flow-062,2026-12-21,dpd_top,fill,-0.012,-0.700,-0.013,0,0,22027,,613b9c0,feedback leaves of 24 sinks within 25 um built to 40 ps; one more M5 pair in the east strip; sign-off electrical clocks and ir pass; slack open on the DAC windows alone (-11.6/-13.0 ps at SS)
flow-063,2026-12-21,dpd_branch,fill,-0.014,-0.220,-0.013,0,0,22313,3520,6693bab,make signoff from a clean clone with the DAC share at +-10.5 ps; sign-off sdc fails: the partition's limits hold the DAC budgets at -+20 ps; run stopped and the share put back
flow-064,2026-12-21,dpd_top,fill,,,-0.015,0,0,22125,,6693bab,top of the stopped run; not signed off
flow-065,2026-12-21,dpd_branch,fill,-0.014,-0.229,-0.014,0,0,22352,3527,a259248,release 1.0: make signoff from a clean clone; the DEF of flow-058 byte for byte; sign-off OPEN on the DAC window alone (-14.5/-13.6 ps at SS); 28 passed
flow-066,2026-12-21,dpd_top,fill,-0.012,-0.700,-0.013,0,0,22027,3844,a259248,release 1.0: the DEF of flow-062 byte for byte; 432 x 216 um; sign-off OPEN on the DAC windows (-11.6/-13.0 ps at SS) and levels; 28 passed; IR 1.98%
flow-067,2026-12-21,dpd_top,fill,-0.012,,-0.013,0,,22271,3873,0457f43-dirty,hold repair with 40 ps more in hand at the west and top scan inputs (flat reference); built with the old and then the new M8/M9 mesh (2 um every 7.2 um); sign-off power/ir/slack on the second build: shift hold -3.8 ps at FF at obs1_data[3]; its ir not used (the partition's run was not taken: 44 mW); runs/flow-067-bumps-and-input-hold.rst
flow-068,2026-12-21,dpd_top,route,,,,0,,22523,,0457f43-dirty,last routed repair round in the both-modes view: scan enable in func setup (-213 ps) and 252 repeaters added; rejected
flow-069,2026-12-21,dpd_branch,fill,,,,0,0,22352,3527,0dcd938,partition with the new routed round: DEF the same as flow-065
flow-070,2026-12-21,dpd_top,fill,-0.012,,-0.013,0,,22276,3873,0dcd938,last routed round in the func view with the inputs' shift minimum and flat offset; sign-off slack: DAC windows only; ir 1.65% with the bumps; grid and routing pass; flat timing: DAC windows only
flow-071,2026-12-21,dpd_branch,fill,-0.014,-0.229,-0.014,0,0,22352,3527,0dcd938,release 1.1: make signoff from a clean clone; the DEF of flow-065 byte for byte; sign-off OPEN on the DAC window alone (-14.5/-13.6 ps at SS); 28 passed
flow-072,2026-12-21,dpd_top,fill,-0.012,-0.706,-0.013,0,0,22276,3642,0dcd938,release 1.1: the DEF of flow-070 byte for byte; fed from supply bumps 43.2 um apart; sign-off OPEN on the DAC windows (-11.6/-13.0 ps at SS) and levels; 28 passed; IR 1.65%
flow-073,2026-12-21,dpd_branch,fill,-0.014,-0.229,-0.014,0,0,22352,3527,4892efd,release 1.1 rebuilt on a new machine (working tree and a clean clone give the same DEF); make signoff: sign-off OPEN with 28 passed and every figure of flow-071 (whose DEF was lost with the old machine); the start of the release 1.2 ECO
flow-074,2026-12-21,dpd_top,fill,-0.012,-0.706,-0.013,0,0,22276,3642,4892efd,release 1.1 rebuilt on a new machine (the same DEF in both builds); make signoff: sign-off OPEN on the DAC windows and levels with 28 passed and every figure of flow-072; the start of the release 1.2 ECO
flow-075,2026-12-21,dpd_branch,eco,-0.014,-0.229,-0.014,0,0,22362,3528,4892efd,release 1.2 ECO in the working tree: 10 cells at the rounders' bit 0; 42 nets rerouted by the stage; setup 72.1 ps and hold 29.1 ps through them; sign-off OPEN on the DAC window alone; 28 passed
flow-076,2026-12-21,dpd_top,eco,-0.012,-0.706,-0.013,0,0,22283,3643,4892efd,release 1.2 ECO in the working tree: 7 cells at the response's bit 0 (REVISION); 28 nets rerouted by the stage; partial sign-off (slack OPEN on the DAC windows; equiv and rtl pass)
flow-077,2026-12-21,dpd_branch,eco,-0.014,-0.229,-0.014,0,0,22362,3528,4892efd,release 1.2: make eco from a clean clone; the DEF of flow-075; sign-off OPEN on the DAC window alone (-14.5/-13.6 ps at SS as in release 1.1); frozen and goals pass (10 cells added; 43 nets); 28 passed
flow-078,2026-12-21,dpd_top,eco,-0.012,-0.706,-0.013,0,0,22283,3643,4892efd,release 1.2: the DEF of flow-076; sign-off OPEN on the DAC windows (-11.6/-12.9 ps at SS as in release 1.1) and levels; frozen and goals pass (7 cells added; 29 nets); 28 passed; IR 1.65%
flow-079,2026-12-21,dpd_branch,fill,-0.014,-0.225,-0.014,0,0,22558,3554,d85c095,release 2.0 first layout: release 1.2's RTL with 12 spare groups (228 cells); sign-off FAIL: IR 0.516% at an SRAM clock buffer (limit 0.5%) and record (wire length +2.8%); slack OPEN on the DAC window
flow-080,2026-12-21,dpd_top,fill,,,,0,0,22864,3946,d85c095,release 2.0 first top: 34 spare groups; REVISION bit 1 tie removed by placement repair and 23 registers beyond the 40 um reach (spare report FAIL); not signed off
flow-081,2026-12-21,dpd_branch,fill,-0.014,-0.226,-0.014,0,0,22394,3541,a0fded1,release 2.0 in the working tree: SRAM clock buffers on strap pairs (IR 0.28%); sign-off OPEN on the DAC window with 27 passed (record written); spares PASS (12 groups; 38.2 um)
flow-082,2026-12-21,dpd_top,fill,-0.009,-0.549,-0.011,0,0,23016,3967,a0fded1,release 2.0 in the working tree: 42 spare groups; REVISION ties kept; sign-off OPEN on the DAC windows and levels with 27 passed (record written); spares PASS (35.0 um)
flow-083,2026-12-21,dpd_branch,fill,-0.014,-0.226,-0.014,0,0,22394,3541,9133604,release 2.0: make signoff from a clean clone; the DEF of flow-081; sign-off OPEN on the DAC window (-14.1/-13.8 ps at SS); 28 passed; own 3 of 3
flow-084,2026-12-21,dpd_top,fill,-0.009,-0.549,-0.011,0,0,23016,3967,9133604,release 2.0: the DEF of flow-082; sign-off OPEN on the DAC windows (-9.2/-10.9 ps at SS; met at FF) and levels; 28 passed; IR 1.57%; own 7 of 9 (DAC pins only); spares PASS
flow-085,2026-12-22,dpd_branch,fill,-0.014,-0.226,-0.014,0,0,22394,3541,8600d83,release 2.1 partition: release 2.0's layout (DEF sha256 as flow-083) signed off in the patched copy of the working tree with the release configuration; OPEN on the DAC window; 27 passed
flow-086,2026-12-22,dpd_top,eco,-0.009,-0.549,-0.011,0,0,23016,3967,8600d83,release 2.1 metal-only ECO in the working tree: 20 spares of 5 groups; 46 nets rerouted by the stage (48 with 2 neighbours); 0 router violations; new paths setup >= 368.6 ps SS and hold >= 59.2 ps FF; sign-off subsets (frozen; equiv; rtl; goals; structure; timing) pass but the DAC windows
flow-087,2026-12-22,dpd_branch,fill,-0.014,-0.226,-0.014,0,0,22394,3541,8600d83,release 2.1: make eco from a clean clone; release 2.0's partition DEF byte for byte; sign-off OPEN on the DAC window (-14.1/-13.8 ps at SS); 27 passed; own 3 of 3
flow-088,2026-12-22,dpd_top,eco,-0.009,-0.549,-0.011,0,0,23016,3967,8600d83,release 2.1: make eco from a clean clone; the DEF of flow-086; frozen 8 of 8; goals 0 cells added/removed/moved/resized and 48 nets rerouted (at most 55); equiv and rtl pass; DAC windows as release 2.0; masks M2-M7 and V1-V6
flow-089,2026-12-22,dpd_branch,fill,-0.014,-0.227,-0.014,0,0,22329,3475,768e2af,release 3.0 partition (table write clocks gated): 56.41 mW at TT (2.1: 77.90); sign-off OPEN on the DAC window (-14.19/-13.61 ps at SS); 27 passed; pins equal release 1.1's
flow-090,2026-12-22,dpd_top,fill,-0.013,-0.831,-0.014,0,0,23321,3753,2cd13f7,release 3.0 without the lane feed change: make signoff from a clean clone (partition DEF as flow-089, sign-off OPEN on the DAC window alone; 28 passed); top 256.32 mW at TT (2.1: 355.69); sign-off OPEN on the DAC windows (-13.3/-14.1 ps at SS; -1.1 ps setup at FF) and levels; 28 passed; IR 1.53%; own clock tree, spares and pins pass; flat SS and FF and DAC skew at SS fail
flow-091,2026-12-22,dpd_branch,fill,-0.014,-0.228,-0.014,0,0,22561,3490,c806e8b,release 3.0 partition: make signoff from a clean clone; DAC lane leaf fed two tree levels up; 56.33 mW at TT (2.1: 77.90); sign-off OPEN on the DAC window alone (-14.115/-13.625 ps at SS; 2.1: -14.116/-13.787); 28 passed; own 3 of 3; pins equal release 1.1's
flow-092,2026-12-22,dpd_top,fill,-0.009,-0.536,-0.010,0,0,24045,3834,c806e8b,release 3.0 top: the same make signoff; 256.12 mW at TT (2.1: 355.69); sign-off OPEN on the DAC windows (-9.15/-10.27 ps at SS; met at FF) and levels; 28 passed; IR 1.51%; own 7 of 9 (flat timing and DAC skew at SS, DAC pins only); spares PASS (42 groups, 28.8 um); pins equal release 1.1's
flow-093,2026-12-23,dpd_branch-taps2,fill,-0.014,,-0.013,0,0,17952,2895,5a35c54,two-tap derivative first layout: 41 um strip (203 x 41 um) and release 3.0's tree settings (lane leaf fed two levels); sign-off FAIL on port skew 50.4 ps (limit 50) and the DAC window (-14.338/-13.255 ps at SS; record not yet written); 32.05 mW at TT; working tree
flow-094,2026-12-23,dpd_branch-taps2,fill,-0.014,-0.233,-0.013,0,0,17737,2875,cd3d621,two-tap derivative partition: gain table's activity gate sized to ICGx4 (tree 6 levels), lane leaf fed one level; sign-off OPEN on the DAC window alone (-14.356/-13.137 ps at SS; release 3.0 -14.115/-13.625), 26 passed, written with --record; port skew 24.1 ps; 32.02 mW at TT; own 3 of 3; spares PASS (6 groups, 34.9 um); working tree copy
flow-095,2026-12-23,dpd_top-taps2,fill,-0.009,-0.513,-0.010,0,0,22777,3879,cd3d621,two-tap derivative top: 360 x 180 um (64,800 um2); sign-off written with --record: DAC windows -8.76/-10.16 ps at SS (release 3.0 -9.15/-10.27), met at FF, levels follows the partition's run; block 158.31 mW at TT; IR 1.32%; own 7 of 9 (flat timing and DAC skew at SS, DAC pins only; core_clk skew 90.5 ps, insertion 456.2 ps); spares PASS (40 groups, 24.8 um); pins by edge and order as release 3.0's
flow-096,2026-12-23,dpd_branch,fill,-0.014,-0.228,-0.014,0,0,22561,3490,7bd3a17,release 4.0's three-tap partition: make signoff from a clean clone; DEF sha256 51aa2b7d as release 3.0's flow-091; sign-off OPEN on the DAC window alone (-14.115/-13.625 ps at SS); 28 passed; own 3 of 3
flow-097,2026-12-23,dpd_top,fill,-0.009,-0.536,-0.010,0,0,24045,3834,7bd3a17,release 4.0's three-tap top: the same make signoff; DEF sha256 64d4b046 as release 3.0's flow-092; sign-off OPEN on the DAC windows and levels; 28 passed; hand-off check 29 of 29
flow-098,2026-12-23,dpd_branch-taps2,fill,-0.014,-0.233,-0.013,0,0,17737,2875,7bd3a17,release 4.0's two-tap partition: the same make signoff, in the derivative's copy of the tree
flow-099,2026-12-23,dpd_top-taps2,fill,-0.009,-0.513,-0.010,0,0,22777,3879,7bd3a17,release 4.0's two-tap top: the same make signoff, in the derivative's copy of the tree
flow-100,2026-12-23,dpd_branch,fill,-0.014,-0.231,-0.013,0,0,22518,3483,3191523,release 4.1 three-tap partition (lane reset mend): make signoff-config from a clone with the working tree's stage results; sign-off OPEN on the DAC window alone (-14.147/-13.079 ps at SS; release 4.0 -14.115/-13.625); 28 passed; 56.17 mW; own 3 of 3; spares PASS
flow-101,2026-12-23,dpd_top,fill,-0.008,-0.475,-0.008,0,0,23189,3726,3191523,release 4.1 three-tap top: register tree 10 levels, partitions fed one level lower; sign-off FAIL on slack (scan_in[6] into u_branch3 -5.2 ps, func SS) beside the open DAC windows (-7.81/-8.47 ps at SS); record renewed; 255.11 mW; own 6 of 9 (flat timing and DAC skew at the DAC pins, clock tree skew 106.8 ps); spares PASS
flow-102,2026-12-23,dpd_branch-taps2,fill,-0.014,-0.231,-0.013,0,0,17575,2821,3191523,release 4.1 derivative partition: placement density 0.55; sign-off OPEN on the DAC window (-14.267/-13.19 ps at SS), record renewed; 32.01 mW; own 3 of 3; spares PASS
flow-103,2026-12-23,dpd_top-taps2,fill,-0.010,-0.572,-0.011,0,0,23232,3712,3191523,release 4.1 derivative top: sign-off FAIL on electrical (port buffer at ant1_tdata[24]) beside the open DAC windows (-9.52/-10.84 ps at SS; release 4.0 -8.76/-10.16); record renewed; 158.41 mW; own 7 of 9 (DAC pins only); skew 78.1 ps; spares PASS
flow-104,2026-12-24,dpd_branch,fill,-0.014,-0.231,-0.013,0,0,22518,3482,5a47eac,release 4.2 three-tap partition: make signoff-config from a clean clone with an empty build folder; the layout of release 4.1 (flow-100) byte for byte
flow-105,2026-12-24,dpd_top,fill,-0.008,-0.470,-0.009,0,0,23768,3782,5a47eac,release 4.2 three-tap top: partitions on a clock feed of their own from the port; root at the core_clk pin; core_clk buffers off row ends
flow-106,2026-12-24,dpd_branch-taps2,fill,-0.014,-0.231,-0.013,0,0,17575,2821,5a47eac,release 4.2 derivative partition: make taps2-signoff-config from the same clone; the layout of release 4.1 (flow-102) byte for byte
flow-107,2026-12-24,dpd_top-taps2,fill,-0.010,-0.580,-0.011,0,0,22819,3675,5a47eac,release 4.2 derivative top: the three-tap top's clock tree changes; port buffer restored after setup repair where it is missing (none here)
flow-108,2026-12-24,dpd_branch,fill,-0.013,-0.215,-0.012,0,0,22396,3480,93e52ca,release 4.3 three-tap partition: make signoff-config from a clean clone with an empty build folder; lane leaf at the lane's middle; tree off row ends (2.7 um); activity gate ICGx4; sign-off OPEN on the DAC window alone (-12.955/-11.725 ps at SS); 28 passed; 56.35 mW; drop 0.17%; own 3 of 3; spares PASS (38.3 um)
flow-109,2026-12-24,dpd_top,fill,-0.009,-0.536,-0.009,0,0,23422,3747,93e52ca,release 4.3 three-tap top: feedback roots firm at their pins; sign-off OPEN on the DAC windows (-8.51/-9.02 ps at SS) and levels; 28 passed; 255.94 mW; drop 1.33%; own 7 of 9 (flat timing and DAC skew at the DAC pins); skew 92.7 ps; capture hold 60.0 ps
flow-110,2026-12-24,dpd_branch-taps2,fill,-0.014,-0.222,-0.012,0,0,17687,2833,93e52ca,release 4.3 derivative partition, first run: sign-off FAIL on electrical (hold5299/A slew 327 ps against 320 at SS) and record (wire length 129625 um against 125250 recorded); mended by commit 82ad5e1 and laid out again as flow-112
flow-111,2026-12-24,dpd_top-taps2,fill,-0.008,-0.486,-0.009,0,0,23143,3731,93e52ca,release 4.3 derivative top on flow-110's partition: sign-off FAIL on levels (the partition's FAIL) beside the open DAC windows; 159.29 mW; superseded by flow-113
flow-112,2026-12-24,dpd_branch-taps2,fill,-0.014,-0.222,-0.012,0,0,17690,2834,82ad5e1,release 4.3 derivative partition: make taps2-signoff-config from a clean clone with an empty build folder; lane leaf at the lane's middle and fed two levels up; one more repair round after the reroute took the slew miss away; sign-off FAIL on record alone (wire length) beside the open DAC window (-13.529/-11.643 ps at SS); 32.18 mW; own 3 of 3; spares PASS (38.4 um)
flow-113,2026-12-24,dpd_top-taps2,fill,-0.008,-0.480,-0.009,0,0,22882,3692,82ad5e1,release 4.3 derivative top: sign-off FAIL on levels (the partition's record) beside the open DAC windows (-8.31/-8.92 ps at SS); 27 passed; 159.12 mW; drop 1.17%; own 7 of 9 (DAC pins); skew 81.6 ps; capture hold 58.6 ps
