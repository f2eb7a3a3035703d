run,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,note
quad-01,lsm_quad,place (failed),,,,,,,"growth 1.25; check_setup found 11 scan inputs (SCD) left open"
quad-02,lsm_quad,place,-0.492,-0.492,,,,474011,"growth 1.25; chains stitched after output buffering; scan_in[1] to its first flip-flop misses in func"
quad-03,lsm_quad,place,-0.403,-1.160,,,,,"chains reversed to start at the east edge; the scan_out ports now miss"
quad-04,lsm_quad,place,0.698,0.000,,,,,"chains start and end at the east edge; placed utilization 52.4%, over the routed target"
quad-05,lsm_quad,place,0.668,0.000,,,,,"growth 1.40, die 1242.72 x 570.78 um; placed utilization 46.9%; a first try stopped on 11 open scan inputs of resized flip-flops"
quad-06,lsm_quad,place,0.648,0.000,,0,,477078,"views of the flow platform; global route in a scratch run: 0 overflow, 971838 um of wire; early sign-off PARTIAL"
quad-07,lsm_quad,place,0.409,0.000,-0.628,,,476209,"SRAM Liberty from the kit's folder: 0 capacitance violations at A_DOUT (192 before); worst path scan_out[0], worst register to register +1.07 (SRAM read); hold before repair -0.628 at SRAM A_DIN"
quad-synth,lsm_quad,synthesis,,,,,,435205,"9,378 cells, 1,664 registers, 8 clock gates; standard cells 151,847 um2; the area counts the four SRAMs"
top-synth,lsm_top,synthesis,,,,,,219832,"the top's own logic with lsm_quad as a black box: 12,219 cells, 2,691 registers, five trigger units"
top-01,lsm_top,place (failed),,,,,,,"views of the partition's floorplan; spine regions as wide as the spine and three strip regions by unit; placement refused, the logic outside the regions had a quarter of the room it needed"
top-02,lsm_top,place,-0.315,-0.654,,,,,"one strip region and 60 um spine columns; port and repair buffers inside regions moved up to 996 um by the legalizer (+0.327 before legalizing)"
top-03,lsm_top,place,0.302,0.000,,,,,"new cells join the region they stand in; largest move 633 um"
top-04,lsm_top,place,-5.552,-1452.161,,,,,"repair with wires cut at 400 um: weakest buffers on the spine nets; setting dropped"
top-05,lsm_top,place,0.148,0.000,,,,,"views of the placed partition; scan chains 16 to 19 stitched; eight trigger units; worst scan_out[1]"
top-06,lsm_top,place,-0.181,-0.181,,,,,"five trigger units (12219 cells); worst scan_out[0] in func from u_quad0"
top-07,lsm_top,place,-0.180,-0.206,,,,,"rows 4 um from the partitions; VSS drop estimate at the spine's west edge 12.6 to 2.8 mV"
top-08,lsm_top,place,-0.180,-0.202,0.299,,,3126079,"trunks across both bars, margin pair 6 um apart, narrowest TM2 gap 6.00 um; repair without case-analysis ports; drop estimate 0.59% VDD, 0.63% VSS at the partitions"
top-09,lsm_top,place,-0.165,-0.179,0.299,,,3126079,"new cells join a region only where they stand or from the bands; largest legalizing move 348 um; worst scan_out[0] and scan_out[1] in func; register to register +1.01"
quad-08,lsm_quad,cts,0.459,0.000,0.100,,,485181,"first tree: 352 buffers, skew 0.151 ns; SRAM clocks 0.08 to 0.11 ns ahead of their launching registers, one buffer each brings them in line; hold repaired in the functional and shift modes at both corners to 0.1 ns"
quad-09,lsm_quad,route (failed),,,,0,,,"decap placed before detailed routing left gaps that no decap fits, and the filler placer stopped"
quad-10,lsm_quad,route,0.591,0.000,0.049,0,0,487694,"extracted after routing: hold 0.049 ns at the fast corner (lane 3 A_ADDR[6]), under the 0.1 ns repaired on estimates; 0 antenna faults"
quad-11,lsm_quad,route,0.539,0.000,0.087,0,0,,"estimates priced by the extraction rules; decap share 13.5%, because the eight-site fill cell won over the decap"
quad-12,lsm_quad,route,0.566,0.000,0.095,0,0,488488,"decap with one-site fill before routing: decap share 91.3%; utilization 49.9%; 196 spare cells, 1.55% of the instances, farthest cell 124.9 um from a group; 223 input diodes"
quad-13,lsm_quad,route,0.657,0.000,0.083,0,1,488998,"new netlist after the RTL change of the comma window and the scan-test reset: the route left 1 Metal1 spacing fault and 41 antenna faults after its last round"
quad-14,lsm_quad,finish,0.654,0.000,0.045,0,0,488998,"routing ECO: the faulty net rerouted and 86 bridges on 84 nets, 0 faults left; sign-off OPEN (coverage, mutants, rtl), static drop 0.078%; the hold figure is sign-off's, at the fast corner with minimum RC"
top-10,lsm_top,cts,0.954,0.000,0.101,,,,"early views from the partition's clock tree; 287 spare cells in 41 groups; partition pins clocked 0.8 ns before the top's flip-flops; scan-shift setup -12.9 ns on the reset ports into the other clock, which the repair chased; setup now repaired in the functional and BIST modes only"
top-11,lsm_top,route,0.941,0.000,0.050,0,0,,"1808 diodes at the partitions' edges; extracted hold -0.016 ns at 48 rx_data pins that the resizer did not see; ECO with 324 delay cells on the extracted parasitics"
top-12,lsm_top,route,1.157,0.000,0.030,0,2,,"the routed partition's own views: Metal4 buses over the gaps of the partition's abstract gave 164 antenna faults, and two Metal3 spacing faults at rx_data pins"
top-13,lsm_top,route,1.157,0.000,0.050,0,0,,"routing obstruction on Metal1 to Metal5 over each partition, 2 um short of the pin edges: no violation, no antenna fault; decap 97.4% of the filler area"
top-14,lsm_top,finish,1.079,0.000,0.050,0,0,3148677,"views of the partition's later run; merged and filled GDS; top's own Metal2 fill from 23% to 51%; spares 1.57% of 18329 instances"
top-15,lsm_top,finish,1.292,0.000,0.065,0,0,3145858,"seven spare cells a group: 287 spares, 1.56% of 18362 instances without tie cells, farthest cell 144.0 um from a group; cross-level skew 0.133 ns slow, 0.067 ns fast; flat timing met in func and mbist"
top-16,lsm_top,finish,1.219,0.000,0.052,0,0,3147267,"shift mode with static resets: every mode met, shift setup +5.92 ns; setup and hold repaired in all modes; eight spare cells a group, 328 spares, 1.78% of 18468 instances, farthest cell 145.3 um; 12 ECO delay cells"
quad-15,lsm_quad,finish,0.701,0.000,0.086,0,0,490083,"outline from the routed cell area of quad-14 at 52%: die 1242.72 x 559.44 um, 146 core rows; routed utilization 52.0%; 8b/10b table looked up by bit; denser metal fill, Metal2 29.7%; sign-off PASS"
top-17,lsm_top,finish,1.199,0.000,0.046,0,0,3156513,"figures of the routed layout before its one ECO delay cell; eight trigger units; four 559.44 um partitions stacked: die 1512.96 x 2793.42 um; nine spare cells a group, 369 spares, 1.62%; 22587 placed cells of its own; flow slack, sign-off reads +0.381 ns setup on the AHB read path"
top-18,lsm_top,finish,1.199,0.000,0.054,0,0,3144580,"top grid below TopMetal1 cut back to 2 um off the partitions (no top Metal5 within 0.42 um of partition fill); timing repair after the tree removed 1514 buffers, the test_mode tree among them: sign-off electrical failed, 11 pins at 2.909 ns slew against 2.507 (clean checkout of 3e993c5)"
top-19,lsm_top,finish,1.037,0.000,0.050,0,0,3164040,"as top-18 with the repair's buffer removal off after the tree and at global route: flat recovery missed by 0.196 ns on a 70-buffer reset chain up the spine, and test_mode still reached the partitions at 2.87 ns slew from an inv_1; a try that held the constant ports' nets as well read -1.666 ns at global route and was stopped there"
top-20,lsm_top,finish,1.199,0.000,0.054,0,0,3147783,"constant ports' buffer and inverter trees held through the repair, their drivers of partition pins made the strongest of their kind, removal on (997 buffers removed after the tree); no slew fault with case analysis lifted; flat setup +0.835 ns, hold +0.086 ns; spares 369, 1.70% of 21647 instances"
quad-16,lsm_quad,finish,0.656,0.000,0.038,0,0,490083,"layout of quad-15 unchanged (same DEF); routed stages timed on OpenROAD's extraction, one session for each mode and corner: every figure within 1 ps of the sign-off run; views written from each corner's parasitics"
top-21,lsm_top,finish,0.368,0.000,0.088,0,0,3147986,"built on quad-16's views; routed stages timed on OpenROAD's extraction, one session for each mode and corner, within 2 ps of the sign-off run; the ECO read the route's parasitics of each corner and found no pin within its hold margin (as in top-20); flat setup +0.368 ns, hold +0.038 ns on each corner's extraction; spares 369, 1.68% of 21977 instances"
eco1-01,lsm_top_eco1,finish,0.280,0.000,0.087,0,0,3147986,"revision 02 as a metal-only ECO of top-21: 19 spares (16-to-1 lock selection placed from its root, header gate, ID term of bit 1), 78 nets routed again; sign-off electrical failed: the one spare buf_1 driving the eight leaf selects carried 373 fF against 300 fF"
eco1-02,lsm_top_eco1,finish,0.280,0.000,0.087,0,0,3147986,"as eco1-01 with the leaf selects driven by two spare buffers of four loads each: 20 spares used, 349 unused (1.59%), 81 nets routed again, 213 with changed wiring; frozen check 0 changes; equiv and rtl against the patched RTL pass; release 1.2's Activ and GatPoly fill kept, XOR lists metal and via layers only"
s150-quad-01,lsm_quad_s150,finish,0.069,0.000,-0.001,0,0,489127,"speed grade S150 (6.6667 ns): the released flow and settings with S150's constraints, synthesized for 6.6667 ns (9,413 cells against 9,431); outline sized from the released 205,600 um2 gives the released 146 rows; routed cells 205,706 um2, 51.8%; worst setup scan_in[0] to its first flip-flop in func (5.6 ns budget); hold at the fast corner -0.001 ns into an SRAM's A_DIN, 0.10 ns lost between global route and the extracted route"
s150-quad-02,lsm_quad_s150,eco (failed),,,,0,1,,"as s150-quad-01 with the hold margin of the tree and global-route repair at 0.15 ns and the outline sized from S150's own 205,700 um2 (same 146 rows); the route left one Metal1 spacing violation at a mux4_1 output abutting a nand4_1, which three rounds of rerouting kept; finish stopped on it"
s150-quad-03,lsm_quad_s150,finish,-0.026,,0.036,0,0,,"as s150-quad-02 with S150's own routing ECO, which spreads the two cells at the leftover violation by a site of padding and routes their 12 nets again (0 violations); the 0.15 ns hold margin made the scan inputs' delay cells longer, and scan_in[1] to its first flip-flop missed setup in func by 0.026 ns"
s150-quad-04,lsm_quad_s150,finish,0.070,0.000,0.056,0,0,489127,"hold margin back to the released 0.1 ns; S150's routing ECO times the route on its extraction in every mode at both corners and repairs hold within 0.05 ns there (73 nets changed and routed again), then the released antenna and violation rounds; setup +0.070 ns (scan_in[0] in func), hold +0.056 ns; utilization 51.8%"
s150-top-01,lsm_top_s150,finish,-0.122,-0.164,0.111,0,0,3146523,"S150 top on s150-quad-04's views, synthesized for 6.6667 ns (15,073 cells against revision 02's 15,110); the released top flow with S150's constraints; setup +0.475 ns after the tree and +0.499 ns at global route on the router's estimates, -0.122 ns on the route's extraction: the register bank's read paths (access_addr to resp_rdata), where size-1 gates of the read multiplexer drive about 80 fF of wire"
s150-top-02,lsm_top_s150,finish,0.088,0.000,0.107,0,0,3146523,"as s150-top-01 with S150's own timing ECO: setup repaired on the route's extraction with a 0.05 ns margin (3 gates sized up), then the released hold step; 39 nets routed again, 0 violations; setup +0.088 ns, hold +0.107 ns; flat across the S150 levels +0.088 ns setup, +0.056 ns hold in every mode"
d512-quad-01,lsm_quad_d512,finish,0.094,0.000,0.050,0,0,1033979,"derivative D512, 512x64 SRAMs, 7.2727 ns: synthesized 9,690 cells (revision 02: 9,431); outline from an estimate of 214,000 um2 gives 167 rows, 1,618.56 x 638.82 um; placed with ideal clocks the read path A_DOUT to read_data misses by 0.050 ns, every other path met; D512's tree stage hangs the SRAMs on their gates with one buffer (0.21 to 0.28 ns before the flip-flop mean) and delays one lane's read_data to 0.2 ns after it; routed cells 215,930 um2 (52.0%); setup +0.094 ns (scan_in[3] to bx[8] in func, 6.1 ns budget), hold +0.050 ns"
d512-quad-02,lsm_quad_d512,finish,0.094,0.000,0.050,0,0,1033979,"as d512-quad-01 with the outline sized from its routed 215,900 um2: the same 167 rows and the same layout, and the tree stage's read-path report corrected; the top's clock check then found read_data flip-flops up to 0.324 ns after the mean of both levels (d512-top-02)"
d512-quad-03,lsm_quad_d512,finish,0.111,0.000,0.053,0,0,1033979,"SRAMs 0.25 ns early and read_data 0.12 ns late: the gates' branches leave every lane's read_data 0.05 to 0.14 ns late with no buffer; read path +0.22 to +0.24 ns at the tree; routed cells 215,357 um2 (51.9%); setup +0.111 ns (scan_in to a read_data flip-flop's scan input in func), hold +0.053 ns"
d512-top-01,lsm_top_d512,finish,0.443,0.000,0.106,0,0,5875943,"D512 top on d512-quad-02's views, 15,110 cells synthesized; 1,888.80 x 3,110.94 um; placed at -0.216 ns (u_quad0 scan_out[0] across 3.8 mm before repair), +0.642 ns after the tree's repair, +0.395 ns at global route; routed +0.443 ns, hold +0.106 ns; the levels' clock check fails: the partitions' flip-flops 0.30 to 0.31 ns ahead of the top's, because the partition's view gives the builder the insertion delay of the late read_data flip-flops"
d512-top-02,lsm_top_d512,finish,0.325,0.000,0.097,0,0,5875943,"D512's own tree stage delays each partition's clock pin by the view's lead of 0.28 ns (one buf_2, 0.27 ns): the levels within +0.05 to +0.08 ns, but 38 read_data flip-flops up to 0.324 ns after the mean of both levels, outside the 0.30 ns window"
d512-top-03,lsm_top_d512,finish,0.215,0.000,0.098,0,0,5875943,"on d512-quad-03's views, lead 0.20 ns (one buf_2 a partition, 0.25 to 0.26 ns); timing ECO on the extraction routes 333 nets again; setup +0.215 ns (register bank read to resp_rdata), hold +0.098 ns; flat across the levels +0.215 ns and +0.053 ns in every mode; the clock check passes at both corners, none of 10,151 flip-flops outside the window; u_quad0's scan ports +0.995 and +1.171 ns in flat func at the slow corner"
d512-quad-04,lsm_quad_d512,finish,0.119,0.000,0.052,0,0,1033968,"revision 03 with the settings of d512-quad-03: 9,714 cells synthesized, the same 167 rows, 51.9% routed; the tree stage walks through an inverter pair above an SRAM clock gate; SRAMs 0.24 to 0.32 ns early, read_data 0.12 to 0.22 ns late, read path +0.298 to +0.377 ns; setup +0.119 ns (scan input in func), hold +0.052 ns"
d512-top-04,lsm_top_d512,finish,0.334,0.000,0.113,0,0,5875943,"revision 03 on d512-quad-04's views, the settings of d512-top-03: 15,117 cells synthesized; setup +0.334 ns (register bank read to resp_rdata), hold +0.113 ns; flat +0.297 ns and +0.052 ns in every mode; partitions 0.09 ns ahead of the top at the slow corner"
r03-quad-01,lsm_quad_r03,finish,0.655,0.000,0.061,0,0,695227,"revision 03 at 137.5 MHz with the released settings and S150's routing ECO stage (hold margin 0.05 ns): 9,445 cells synthesized, the released 146 rows, 52.1% routed; setup +0.655 ns (filled scan input in func), hold +0.061 ns; held to release 1.2's ports, pins, pin order and outline"
r03-top-01,lsm_top_r03,finish,0.084,0.000,0.113,0,0,4226333,"revision 03 at 137.5 MHz on r03-quad-01's views, the released settings and S150's timing ECO (setup margin 0.05 ns): 15,098 cells synthesized; setup +0.084 ns (register bank read to resp_rdata), hold +0.113 ns; held to revision 02's ports, pins, pin order and outline"
s150-r03-quad-01,lsm_quad_s150_r03,finish,0.018,0.000,0.053,0,0,695227,"revision 03 at S150 with S150's settings: 9,425 cells synthesized, the released 146 rows, 51.9% routed; setup +0.018 ns (a read_data scan input in func), hold +0.053 ns; held to release 1.4's S150 partition"
s150-r03-top-01,lsm_top_s150_r03,finish,0.334,0.000,0.122,0,0,4226333,"revision 03 at S150 on s150-r03-quad-01's views with S150's settings: 15,064 cells synthesized; setup +0.334 ns (register bank read), hold +0.122 ns; held to release 1.4's S150 top"
