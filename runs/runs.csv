run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth_w40,2026-12-20,fdb104f,synthesis,-0.145,-37.9,,,,9401.8,62117,first synthesis of the full RTL; estimate +0.005 ns; see Synthesis sizing
synth_w48_trial,2026-12-20,fdb104f,synthesis,-0.193,-40.4,,,,10860.5,73049,WALKERS 48 trial (chosen); estimate +0.005 ns; see Synthesis sizing
synth_w16_trial,2026-12-20,fdb104f,synthesis,-0.048,-0.90,,,,5313.4,34078,WALKERS 16 trial for the slope; estimate +0.003 ns; see Synthesis sizing
synth_w48,2026-12-20,9f8d8ac,synthesis,-0.134,-40.1,,,,10824.7,72567,WALKERS 48 default; estimate +0.001 ns; equivalence and early sign-off pass
place_w48,2026-12-20,9f8d8ac,global placement,0.050,0.000,,,,13141.5,82855,placed instances with taps and repair buffers; see First placement
cts_w48_first,2026-12-20,cbf08f7,clock tree,0.023,0.000,0.010,,,,,macro leaf fix in; clock slew 67.3 ps at TT on a flop moved by repair; see Clock tree
cts_w48,2026-12-20,49f671f,clock tree,0.015,0.000,0.010,,,,,registers and tree held through repair; port registers within 20.3 ps of the mean; see Clock tree
route_w48_first,2026-12-20,49f671f,detailed route,0.022,0.000,0.010,0,16,,,macros abutting: 16 M4 spacing and short markers at macro edges; see Routing
route_w48,2026-12-20,49f671f,detailed route,0.043,0.000,0.007,0,0,14590.2,98147,0.96 um macro gap; extracted SS setup and FF hold; see Routing
route_w48_shift_first,2026-12-20,e2ea86c,detailed route,0.040,0.000,0.002,0,0,,,management root delayed to the core tree; shift scenes repaired; scan_en slew 403 ps with its case lifted; see Shift mode
route_w48_shift,2026-12-20,e2ea86c,detailed route,0.026,0.000,0.001,0,0,14892.7,101991,scan_en repaired with its case lifted (285.8 ps); 694 port buffers; shift hold +12.0 ps SS; see Shift mode
ir_band_trial,2026-12-20,98599d0,detailed route,0.033,0.000,0.0064,0,22,,,M6 band straps joining M5 to M7: IR 1.76% VDD 1.90% VSS; 22 M5 min-area markers from floating vias; not in the flow yet; see Static IR drop in the north band
closure_first,2026-12-20,e6e5525,sign-off,0.033,0.000,0.0043,0,0,13974.9,92935,band straps in the flow; scan order after the tree; delay cells for hold; IR 1.81% VDD 1.89% VSS; electrical failed on 26 delay cells at macro inputs; 11794+4259 -> 2788+3815 hold cells inserted; see Sign-off (third run)
eco_trial_margin10,2026-12-20,e6e5525,ECO,0.031,0.000,0.0112,0,0,,,ECO stage on a copy of the routed layout with a 10 ps hold margin: 905 cells and 1671 nets rerouted clean; see ECO stage
eco_trial_limits,2026-12-20,09d77a5,ECO,0.031,0.000,0.0076,0,0,,,ECO stage repairing 38 slew and load misses: 35 buffers and 70 nets; see ECO stage
route_w48_openroad_rc,2026-12-21,09d77a5,detailed route,0.037,0.000,0.0071,0,0,,,slew repair after hold repair at global route; flow extraction read FF hold 7.1 ps where sign-off's read 3.2 ps; see Sign-off (third run)
closure,2026-12-21,990292d,sign-off,0.038,0.000,0.0061,0,0,14041.9,93959,OpenROAD extraction in the ECO and final stages; ECO 3 rounds; IR 1.80% VDD 1.89% VSS; 7613 hold buffers; constraint audit stopped by the time-out; see Sign-off (fourth run)
clean_release,2026-12-21,2e2e964,sign-off,0.038,0.000,0.0061,0,0,14041.9,93959,make signoff --release from a clean clone: 28 checks pass; record failed on the 4 audit figures missing from runs/signoff.csv at that commit; views rebuilt equal; see Sign-off
release,2026-12-21,73a89f7,sign-off,0.038,0.000,0.0061,0,0,14041.9,93959,make signoff --release from a clean clone beside the lock: SIGNOFF PASS with 30 passed and nothing open; layout and views rebuilt equal; all 23 record figures agree; see Sign-off (release run)
final_timing,2026-12-21,9d0dc7e,final timing,0.038,0.000,0.0061,,,,,make final-timing on the closed layout: one OpenROAD session a mode and corner with the parasitics read first; all 12 worst slacks within 0.1 ps of sign-off (func FF setup +291.6 ps where the final stage read +266.2); see Sign-off
release_head,2026-12-21,077024b,sign-off,0.038,0.000,0.0061,0,0,14041.9,93959,make signoff --release from a clean clone at the commit with make final-timing: SIGNOFF PASS with 30 passed; same figures as at 73a89f7; see Sign-off (release run)
ci_dry_run,2026-12-21,e5c04df,CI,,,,,,,,.ci/run in a clean clone with an empty home: 15 steps passed in 61 minutes with the final timing sessions
rebuild_1_0,2026-12-21,55c3dc1,final,,,,,,,,the 1.0 RTL and flow rebuilt on this machine: the same ECO rounds (734 and 84 cells) and 7613 hold buffers; read for the hold analysis; see Hold repair (Release 1.1)
skew_first,2026-12-21,0149e68,final,0.0503,0.000,0.0088,,0,,92956,new RTL with a first planned skew (macro lead 20 and port lead 10 ps) and hold repaired at the tree and at global route as in 1.0: 6075 hold buffers; flow uncommitted; see Hold repair (Release 1.1)
gate_groups,2026-12-21,0149e68,final,-0.3792,-16.230,0.0070,,4371,,102467,clock gates of each unit moved onto one tree net: mean arrival up 48 ps and 15108 hold buffers; setup missed after 3 ECO rounds with 4371 router violations; dropped; see Hold repair (Release 1.1)
hold_grt,2026-12-21,e207e80,final,0.0460,0.000,0.0061,0,0,,88966,hold repaired once at global route and aimed at the margin: 2700 hold buffers; one rep_credit register 68.4 ps ahead of the mean at SS fails the clock report; see Hold repair (Release 1.1)
take_back,2026-12-21,e207e80,final,0.0463,0.000,0.0063,0,0,,90242,planned-skew moves taken back when past their target: 3137 hold buffers (692 at macro inputs); ECO figures; flow uncommitted; see Hold repair (Release 1.1)
floor,2026-12-21,6bb2b8f,final,0.0518,0.000,0.0062,0,0,,89804,moves taken back only at their floor: 2691 hold buffers and port registers within 29.7 ps of the mean; the 1.1 layout (views of 79901a3); see Hold repair (Release 1.1)
ci_dry_run_1_1,2026-12-21,ba0bac7,CI,,,,,,,,.ci/run in a clean clone with an empty home as one parallel make: 14 steps passed in 27.3 minutes (the final stage built as a prerequisite); see Continuous integration time
record_1_1,2026-12-21,8335b36,sign-off,0.0578,0.000,0.0061,,,13820.1,89804,signoff --only bench size placement routing slack power goals --record on the clean clone: 7 passed; wrote runs/signoff.csv (commit e1ca787); see Sign-off (Release 1.1)
release_1_1,2026-12-21,e1ca787,sign-off,0.0578,0.000,0.0061,0,0,13820.1,89804,make signoff --release in the same clone: SIGNOFF PASS with 30 passed and nothing open; views rebuilt equal; all 23 record figures agree; see Sign-off (Release 1.1)
drc_seeds_1_1,2026-12-21,e1ca787,sign-off,,,,,0,,,drc with --seed 2 to 29 on the 1.1 GDS: all PASS with 0 markers beyond the stock classes; 376 of 496 windows with the release run's draw; 120 never read (97 over the macros); see Sign-off (Release 1.1)
eco_cc_patch_1,2026-12-21,f9a2863,eco patch,,,,5711,2000,,,cone at the plain mean of its neighbours; router hovered near 2000 markers for 27 iterations and was stopped; see ECO counter_clear
eco_cc_patch_2,2026-12-21,f9a2863,eco timing,-0.2084,-8.454,0.0062,1310,0,,,net-weighted placement and padding; routed to 0 markers; the 1.1 timing ECO stage changed nothing; see ECO counter_clear
eco_cc_patch_3,2026-12-21,262e998,eco timing,-0.1505,,0.0060,1310,0,,,setup repair on placement wires with sizes and buffers only; see ECO counter_clear
eco_cc_patch_4,2026-12-21,262e998,eco patch,-0.0727,-0.494,,104,,,,global placer for the new cells and rebuilds allowed; placement wires; see ECO counter_clear
eco_cc_patch_5,2026-12-21,3f4f4c7,eco final,0.0282,0.000,0.0060,128,0,,,cone synthesised at 150 ps more setup uncertainty; equivalence refused two drivers on a net; see ECO counter_clear
eco_cc_whole_1,2026-12-22,77811f4,sign-off,0.0398,0.000,0.0064,,0,13867.1,,whole run --record on the layout of aa82284: 29 passed; equiv undecided on 499 registers behind SEC-DED; see ECO counter_clear
eco_cc_equiv,2026-12-22,10822ed,sign-off,,,,,,,72660,equiv and size with the reference at the block's own constraints: both pass; equiv in 118 s
ci_1_2,2026-12-22,aa82284,ci,,,,,,,,.ci/run in a clean clone: 18 passed in 33.1 min with a sign-off run beside it; see CI time (Release 1.2)
release_1_2,2026-12-22,10822ed,sign-off,0.0398,0.000,0.0064,,0,13867.1,,make signoff --release in a clean clone: SIGNOFF PASS grayling_mgt_counter_clear with 30 passed and nothing open; views rebuilt equal; all 26 record figures agree; see Sign-off (Release 1.2)
eco_cc_rtl_frozen,2026-12-22,10822ed,sign-off,,,,,,,,rtl of the ECO netlist against the 1.1 RTL: FAIL as expected on 385 registers, all named by the change; see ECO counter_clear
drc_seeds_1_2,2026-12-22,10822ed,sign-off,,,,,0,,,drc with --seed 2 to 5 on the 1.2 GDS: all PASS with 0 markers beyond the stock classes; 270 of 496 windows with the whole run's draw; 259 of the 462 changed windows read; see ECO counter_clear
drc_seeds_6_12_1_2,2026-12-22,700ef47,sign-off,,,,,0,,,drc with --seed 6 to 12 on the 1.2 GDS: all PASS with 0 markers beyond the stock classes; with the whole run's draw and seeds 2 to 5 they read 332 of 496 windows and 315 of the 462 changed windows; see ECO counter_clear
ci_alone_1_2,2026-12-22,700ef47,ci,,,,,,,,.ci/run in a clean clone alone on the machine: 18 passed in 25.5 min; see CI time (Release 1.2)
trial_1250,2026-12-22,ee8419b,final,0.0417,0.000,0.0061,0,0,,73352,placed trial of the 1.2 RTL at 0.800 ns with the flow unchanged; sign-off slack SS +41.7 ps at 1250 and +100.2 ps at 1.125 GHz; 4586 hold buffers; scan shift and chain checks failed (reorder table short); see Speed grade 1250
layout_1250_scan,2026-12-22,bbabc54,final,0.0413,0.000,0.0063,0,0,,73352,flow final at 0.800 ns with the reorder following inverters: checks pass; die grew to 304.56 x 152.28 um (one more row) and moved every pin; see Speed grade 1250
layout_1250_rows,2026-12-22,fe90306,final,0.0413,0.000,0.0062,0,0,,73352,core held at 547 rows: die and 1628 pins equal release 1.2; 2398 hold buffers; worst port register 34.4 ps of the 40.0 ps band; see Speed grade 1250
layout_1250,2026-12-22,808b16f,sign-off,0.0364,0.000,0.0062,0,0,13871,73328,whole sign-off of both grades on one DEF with --record (commit c95cbf1 and later records): SIGNOFF PASS grayling_mgt_1250 (+36.4 ps SS) and SIGNOFF PASS grayling_mgt (+116.9 ps SS); hold FF +6.2 ps; see Speed grade 1250
ci_1_3,2026-12-22,f54d65b,ci,0.0364,0.000,0.0062,,,,,.ci/run in a clean clone with the flow at 0.800 ns and four drc draws beside it: 17 passed in 12 min; same final.def as the working build; see CI time (Release 1.3)
drc_seeds_1_3,2026-12-22,c95cbf1,sign-off,,,,,0,,,drc with --seed 2 to 12 on the 1.3 GDS: all PASS with 0 markers beyond the stock classes; with the whole run's draw 330 of 496 windows read in twelve draws; see Speed grade 1250 (DRC sample)
release_1_3,2026-12-22,3aa73ff,sign-off,0.0364,0.000,0.0062,,0,13871,73328,make signoff SIGNOFF_FLAGS=--release in a clean clone inside the workspace: SIGNOFF PASS grayling_mgt and grayling_mgt_1250 (30 passed each; lock judged); two earlier attempts lost the 1.125 GHz run to the memory limit; see Speed grade 1250 (Release run)
ci_1_3_alone,2026-12-22,167cb84,ci,0.0364,0.000,0.0062,,,,,.ci/run in a clean clone alone on the machine: 17 passed in 12.0 min; same final.def; see CI time (Release 1.3)
repair_trial,2026-12-23,3f1cbe9,final,0.0381,0.000,0.0065,,0,,73122,first layout of the register port repair at 0.800 ns (flow's final stage); the RTL's three-bit written vector was then split per argument; see Register port repair (Layouts)
layout_1_3_1,2026-12-23,0181c8e,sign-off,0.0311,0.000,0.0061,0,0,13974,73053,whole sign-off of both grades with --record at 7c5834f: SIGNOFF FAIL on sdc alone (set_max_delay 2.688/2.6 ns from mgmt_rst_n to reg_ack over the one-period limit; now pending); +31.1 ps SS at 1250 and +119.1 ps at 1125; 4102 hold buffers; see Register port repair (Sign-off)
clone_1_3_1,2026-12-23,7c5834f,final,0.0283,0.000,0.0060,,0,,,make gds views in a clean clone: same final.def (22bef7c3) and the same LEF, Liberty and manifest in 20.5 min
ci_1_3_1,2026-12-23,dd8538e,ci,0.0311,0.000,0.0061,,,,,.ci/run in a clean clone with three drc draws and an sdc run beside it: 17 passed in 33.7 min; same final.def; the attempt one commit earlier failed the early sign-off on the sdc item (no early/ pending row); see CI time (Release 1.3.1)
drc_seeds_1_3_1,2026-12-23,1165324,sign-off,,,,,0,,,drc with --seed 2 to 4 on the 1.3.1 GDS: all PASS with 0 markers beyond the stock classes; with the whole run's draw 249 of 496 windows read in four draws; see Register port repair (Sign-off)
layout_1_3_1_bound,2026-12-23,0727f12,sign-off,0.0355,0.000,0.0064,0,0,14036,73458,whole sign-off of both grades with --record at c57a101: SIGNOFF PASS for both (29 passed each); mgmt_rst_n bounded to one core period at the reg_ack gate input in place of the 2.688/2.6 ns bound to the port; +35.5 ps SS at 1250 and +122.5 ps at 1125; 3184 hold buffers; see Reset-to-acknowledge bound
release_1_3_1,2026-12-23,bb1c0b2,sign-off,0.0355,0.000,0.0064,0,0,14036,73458,"make signoff SIGNOFF_FLAGS=--release in a clean clone: same final.def (263ecd07); grayling_mgt_1250 SIGNOFF PASS (30 passed); grayling_mgt killed by the memory limit with drc draws beside it, run again with the same command: SIGNOFF PASS (30 passed); see Reset-to-acknowledge bound (Release run)"
