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
