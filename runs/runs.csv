run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth_w40,2026-12-20,fdb104f,synthesis,-0.145,-37.9,,,,9401.8,62117,first synthesis of the full RTL; estimate +0.005 ns; see Synthesis sizing
synth_w48_trial,2026-12-20,fdb104f,synthesis,-0.193,-40.4,,,,10860.5,73049,WALKERS 48 trial (chosen); estimate +0.005 ns; see Synthesis sizing
synth_w16_trial,2026-12-20,fdb104f,synthesis,-0.048,-0.90,,,,5313.4,34078,WALKERS 16 trial for the slope; estimate +0.003 ns; see Synthesis sizing
synth_w48,2026-12-20,9f8d8ac,synthesis,-0.134,-40.1,,,,10824.7,72567,WALKERS 48 default; estimate +0.001 ns; equivalence and early sign-off pass
place_w48,2026-12-20,9f8d8ac,global placement,0.050,0.000,,,,13141.5,82855,placed instances with taps and repair buffers; see First placement
