run,commit,stage,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,area_um2,note
place_first,9cdacbe,place,-1.6,-1.6,,,,7953,first placement of the full RTL; ideal clocks
cts_tap_only,542ab99,cts,5.9,0.0,8.2,,,,one tree from the tap; gated clock slew 274.8 ps at SS
cts_gated_listed,542ab99,cts,,,,,,,gated nets built apart; registers 175.1 ps apart; latency to 386.3 ps
cts_gate_x5,542ab99,cts,25.5,0.0,8.6,,,,gates swapped to ICGx5; gated clock slew 137.9 ps
cts_gate_x8dc,542ab99,cts,,,,,,,gates swapped to ICGx8DC; gated clock slew 104.0 ps
cts_two_pass,542ab99,cts,21.4,0.0,10.0,,,,leaf buffers behind the gates then the tap tree; insertion 224.4 to 242.9 ps; skew 18.5 ps
flow_143ce68,143ce68,place,27.6,0.0,,,,7959,
flow_143ce68,143ce68,cts,23.2,0.0,10.0,,,8096,insertion 225.9 to 247.8 ps; skew 21.9 ps over 7442 sinks
flow_143ce68,143ce68,global_route,25.8,0.0,,2,,,
flow_143ce68,143ce68,final,33.0,0.0,17.3,,0,8278,extracted at SS; hold at FF 6.6 ps
power_grid_density,143ce68,final,22.6,0.0,,,0,,M8 and M9 at 10.8 um; flow drop VDD 11.3 mV and VSS 10.0 mV
flow_18a50ed,18a50ed,place,23.0,0.0,,,,8568,CHANNELS = 40; core 177.12 x 90.72 um
flow_18a50ed,18a50ed,cts,19.9,0.0,10.0,,,8739,insertion 220.7 to 243.5 ps; skew 22.8 ps over 8582 sinks
flow_18a50ed,18a50ed,global_route,,,,1,,,
flow_18a50ed,18a50ed,final,24.8,0.0,11.5,,0,8934,extracted at SS; hold at FF -2.4 ps in the views session
hold_margin_30,18a50ed,final,,,,,0,9606,HOLD_SLACK_MARGIN 30; hold at FF still -11.9 ps; not kept
flow_70e06cc,70e06cc,place,21.8,0.0,,,,,die 185.76 x 92.88 um at 2:1; utilisation 53.3%
flow_70e06cc,70e06cc,cts,25.3,0.0,9.5,,,,insertion 228.3 to 243.9 ps; skew 15.6 ps over 8582 sinks
signoff_timing,6cdb006,final,36.8,0.0,7.4,,0,,sign-off timing only; clock trunk nets without parasitics
signoff_full_1,ef4299d,final,36.8,0.0,5.1,,0,8833,sign-off; scan_out driven by the chains failed the testbench on the netlist
signoff_full_2,2615115,final,33.7,0.0,-4.9,,0,8812,sign-off; hold miss at the head of chain 3; VSS drop 2.56% with the first bump sites
signoff_full_3,92ec466,final,31.4,0.0,9.5,1,0,8833,SIGNOFF PASS; IR drop 1.63%; power 45.9 mW; insertion 228.5 to 247.6 ps; skew 19.1 ps
signoff_full_4,a8e42e2,final,31.4,0.0,9.5,,0,8833,SIGNOFF PASS with the planted faults (10 of 10); every figure as in signoff_full_3; own checks 10 of 10
signoff_release_1,a8e42e2,final,31.4,0.0,9.5,,0,8833,SIGNOFF PASS under the release bars; 30 passed; recorded figures unchanged
clock_tree_routed,f4e20a5,final,,,,,,,make check-clock-tree-routed at 67db9ef: extracted SS SPEF; insertion 219.9 to 239.4 ps; skew 19.6 ps over 8582 sinks; port registers 223.2 to 234.2 ps
clock_tree_cts,f4e20a5,cts,,,,,,,make check-clock-tree at 67db9ef: placement parasitics in openroad; insertion 260.4 to 299.3 ps; skew 38.8 ps over 8582 sinks
ir_first_grid_worst,a8e42e2,final,,,,,,,sign-off ir only; bumps at 50 um per rail; worst alignment VDD 3.99% (x4) and VSS 3.91% (x1); centred 1.63%
layout_g2,2ec7c0f,final,29.5,0.0,5.4,,0,,M6 and M8 alternating at 2.7 um; M8 and M9 1.7 um at 5.4 um; SRAM M5 0.504 um at 2.7 um; sign-off slack; skew 22.4 ps
ir_second_grid_worst,2ec7c0f,final,,,,,,,sign-off ir only; worst alignment VDD 1.40% (b) and VSS 1.34% (d); centred 0.68%
signoff_full_5,2ec7c0f,final,29.5,0.0,5.4,,0,8858,SIGNOFF PASS at 8f79144; IR drop VDD 1.40% and VSS 1.34% at the worst bump alignments; power 46.0 mW; skew 22.4 ps; faults 10 of 10
signoff_release_2,2ec7c0f,final,29.5,0.0,5.4,,0,8858,SIGNOFF PASS under the release bars at ad122d6; 30 passed; record 16 of 16
signoff_full_6,ce96fcb,final,28.2,0.0,9.7,,0,8829,SIGNOFF PASS; three scan delay buffers; IR drop VDD 1.40% and VSS 1.33% at the worst bump alignments; skew 15.7 ps; faults 10 of 10; own checks 10 of 10
signoff_release_3,ce96fcb,final,28.2,0.0,9.7,,0,8829,SIGNOFF PASS under the release bars; 30 passed; record 16 of 16
release_1_0,6290aa8,final,28.2,0.0,9.7,,0,8829,make signoff on a clean checkout; SIGNOFF PASS under the release bars; 29 passed (lock not applicable); faults 12 of 12; record 16 of 16; own checks 9 of 11 (Liberty clock pulse width and two view gaps listed)
placement_units,2cb5486,place,,,,,,,make placement-units and make picture on the release layout; no unit's position costs slack or hold buffers or clock spread; packet stage 1 lies 71 um from its west pins and banks 1 and 2 lie 43 um from their SRAMs
shift_constraints,ef3f9fc,final,28.2,0.0,9.7,,,,sign-off slack sdc constrained and exceptions only on the release layout; scan_en held at the scan flip-flops' SE pins in shift; shift setup at SS 2.567 ns (2.599 before); OpenSTA unconstrained endpoints in shift 4720 to 0 (constraints) and 4841 to 0 (view); check-views 55 of 56
shift_constraints_whole,677a7bb,final,28.2,0.0,9.7,,0,,whole sign-off with --record on the first shift statement: SIGNOFF FAIL on electrical port_buffers (scan_en drives the eight scan-out ANDs unbuffered); statement reverted
shift_logic_dc,677a7bb,final,28.2,0.0,9.7,,,,sign-off slack electrical constrained sdc exceptions clocks with scan_en held at the port and set_logic_dc on the 160 gate SE pins: constrained fails on those 160 pins; not used
eco_alarm,b1a07d2,final,27.9,0.0,8.8,2,0,8957,alarm ECO on the release layout; sign-off frozen and timing and layout and power groups passed and the six ECO goals held; function checks not run; 1465 cells added and 1002 removed; 4708 nets rerouted; area from the flow's report (release 8892)
eco_own_checks,10b70c5,final,,,,,,,make eco-own-checks on the alarm ECO built in this branch (ECO scripts of 20f26c9; DEF and netlist equal to the ECO branch's build); 9 of 11 passed; Liberty clock pulse width and GDS SRAM cells fail as in the release; 64 new sinks on 33 ungated leaves; chains 7 x 1080 and 1 x 1081
release_1_1,4687641,final,28.2,0.0,9.7,,0,8829,make signoff on a clean checkout with the lock beside it; SIGNOFF PASS under the release bars; 30 passed; faults 12 of 12; record 16 of 16; own checks 9 of 11 (Liberty clock pulse width and two view gaps listed); 25 min 33 s
eco_scan_en,dd90a77,final,27.9,0.0,8.7,,0,8957,alarm ECO with the scan-out ANDs behind the scan_en port buffer and scan_en held at the scan flip-flops' SE pins in shift; sign-off electrical slack constrained sdc exceptions clocks frozen parasitics routing drc passed and goals failed only on the unmeasured bench and die figures; port_buffers 0 ports; OpenSTA unconstrained endpoints in shift 4841 to 0 (view) and 4720 to 0 (constraints); 1466 cells added; 4709 nets rerouted
eco_record,acf3eb1,final,27.9,0.0,8.7,,0,,whole sign-off of the alarm ECO's configuration with --record at 8 threads: SIGNOFF PASS 30 passed; frozen 7 of 7; goals 9 of 9; bench 15 of 15; faults 3 of 3; figures written to runs/signoff.csv
release_1_2,6deb205,final,27.9,0.0,8.7,,0,,make signoff on a clean checkout with the lock beside it; SIGNOFF PASS under the release bars for the released layout (30 passed) and the alarm ECO (31 passed); own checks 9 of 11 on each layout (Liberty clock pulse width and the views' listed gaps); 42 min
dont_use_rebuild,7799c52,final,28.2,0.0,9.7,0,0,8892,FLOORPLAN_DONT_USE=0 at 4 threads: every database and DEF equal to release 1.2's (6_final.def MD5 428f320d...); 3450 size-barred cells as released; sign-off --only slack and electrical passed; area is the flow's instance area
dont_use_trial,7799c52,final,34.3,0.0,9.8,0,0,8896,FLOORPLAN_DONT_USE=1 in a separate build folder from the release netlist: no size-barred cell at any stage; placed WNS 17.8 ps against 21.0; sign-off --only slack and electrical passed; area is the flow's instance area
alarm_faults,026f214,rtl,,,,,,,signoff --only faults on the alarm ECO configuration at 4 cores: 17 of 17 faults caught in 674 s; the 14 alarm-logic faults each fail the bench in Verilator (1 to 4 of the runs packets alarms alarm_reset alarm_meet); alarm_clear_wins only by the RTL assertion alarm_set_wins
release_1_3,d931374,final,27.9,0.0,8.7,,0,,make signoff on a clean checkout with the lock beside it and an empty HOME; SIGNOFF PASS under the release bars for the released layout (30 passed; faults 13 of 13) and the alarm ECO (31 passed; faults 19 of 19); own checks 10 of 12 and 9 of 12 (Liberty clock pulse width of the functional and shift models; the views' listed gaps); routed DEFs equal to release 1.2 by MD5; 54 min 12 s at 8 threads
fast_place_first,d4d5bdd,place,15.3,0.0,,,,5434,150 GBd grade: the alarm RTL unchanged at 853.333 ps; setup by unit at SS in func with ideal clocks and estimated parasitics; every unit met (lane 0 worst); the flow's own check +14.7 ps on the layout constraints; area is the placed cells' of the next row's layout
fast_place,3efe097,place,12.1,0.0,,,,5434,150 GBd grade with the scan-out gates behind the scan_en port buffer; setup by unit as above (lane 0 +12.1 ps; estimator +15.9 ps); no size-barred cell at any stage
fast_route_repair,3efe097,route,9.2,0.0,11.6,,0,5823,the grade's repair stage on extracted wires: setup +7.5 and hold +5.2 ps before; 742 hold buffers (+58.7 um2); 1800 nets routed again; figures are the router's own timing
fast_signoff_record,3efe097,final,32.7,0.0,11.8,,0,5823,signoff --record on the grade: every check passed but faults (11 of 12; a fault's copy lacked release 1.2's routed DEF) and record (rows written); setup +32.7 ps SS; hold +11.8 ps FF; IR VDD 1.62% VSS 1.55%; power 53.4 mW TT
release_2_0,44d1387,final,32.7,0.0,11.8,,0,5823,make signoff on a clean checkout with the lock beside it and an empty HOME; SIGNOFF PASS under the release bars for the released layout (30 passed; faults 13 of 13) the alarm ECO (31 passed; faults 19 of 19) and the 150 GBd grade (30 passed; faults 12 of 12); own checks 10 of 12 and 9 of 12 and 9 of 12 (listed misses); released routed DEFs equal to release 1.3 by MD5; 75 min 38 s at 8 threads; figures are the grade's
fast_ir_alignments,44d1387,final,,,,,,,sign-off ir alone on the grade at the 12 alignments of the second grid: worst VDD 1.62% at b and worst VSS 1.55% at d as for release 1.2; 26 min 46 s three at a time
fast_hold_report_2_0,e1e04c3,final,32.7,0.0,11.8,,0,5823,make fast-hold-report on the routed grade of release 2.0: 2822 hold buffers of which 1881 at SI pins 201 at D 261 at SRAM inputs 35 at ports 420 into another hold buffer; 1289 post-CTS 820 route 713 routed repair; 1877 of 1879 buffered scan links cross clock leaves
fast_t1,04110ee,final,30.4,0.0,12.2,,0,,spares moved aside by taps and chains reordered after the tree; post-CTS hold buffers 1289 to 735 and 1256 in all; the spare check's window rule found 2 groups in one 30 um window
fast_t2,04110ee,final,8.0,0.0,12.2,,0,,spares split around taps (every window 4 groups); setup +8.0 ps SS on nef_valid to u_chan.side_select through two hold buffers of the routed repair; 1153 hold buffers
fast_t3,04110ee,final,8.0,0.0,,,0,,routed repair's setup margin 25 ps: its setup repair ended worse on scan_out and was taken back; layout unchanged
fast_t4,04110ee,final,25.3,0.0,12.2,,0,5797,routed repair's hold fixes kept to the setup margin; 1142 hold buffers; whole sign-off failed parasitics on 118 tie nets named like their tie cells
fast_t5,7755605,final,25.3,0.0,12.2,,0,5797,tie cells named apart from their nets; whole sign-off 29 passed and faults 13 of 14 (the flipped-macro fault's command ran the starting utilisation item that the grade misses); SI hold buffers 165 of 1142; skew 23.2 ps; signoff --record --only renewed the grade's figures
release_2_1,e667acf,final,25.3,0.0,12.2,,0,5797,make signoff on a clean checkout with the lock beside it and an empty HOME; SIGNOFF PASS under the release bars for the released layout (30 passed; faults 14 of 14) the alarm ECO (31 passed; faults 19 of 19) and the 150 GBd grade (30 passed; faults 14 of 14); own checks 10 of 12 and 9 of 12 and 9 of 13 (listed misses); all three routed DEFs byte for byte (released as release 2.0; grade ad88e5fb as the working build); 75 min 6 s at 8 threads; figures are the grade's
fast_ir_alignments_2_1,7755605,final,,,,,,,sign-off ir alone on the tape-out base at the 12 alignments: worst VDD 1.62% at b and worst VSS 1.55% at d as in release 2.0; 24 min 32 s three at a time
shift_power_2_0,e1e04c3,final,,,,,,,make fast-shift-power on release 2.0's routed grade rebuilt from a clone (DEF 140c9046): random shift at TT 10.585 mW (sequential 3.622 combinational 1.821 clock 1.797 macro 3.346); 0.503 toggles per flip-flop a shift; 24.9 mm between flip-flops with 2139 repeaters on the links and 25.74 pF; checker pattern 13.300 mW
shift_power_2_1,e667acf,final,,,,,,,make fast-shift-power on the tape-out base (DEF ad88e5fb): random shift at TT 10.567 mW (sequential 3.698 combinational 1.699 clock 1.824 macro 3.346); 0.503 toggles per flip-flop a shift; 31.8 mm between flip-flops with 374 repeaters on the links and 25.98 pF; seed 2 10.576 mW; checker pattern 13.230 mW
broadcast_2_2,2ae683b,final,75.7,,33.7,,0,,make broadcast on the grade's routed DEF ad88e5fb: 24 spare gates and one spare flip-flop, 53 nets rerouted on M2 to M6 with 0 router violations, 375.1 um of wire added, every other net byte for byte; slack at the changed endpoints and nets at least +75.7 ps setup SS and +33.7 ps hold FF on the views' extraction; routed netlist proved equal to the patched RTL; sign-off frozen 13 of 13
release_2_2,f264a23,final,23.9,0.0,12.2,,0,5797,make signoff on a clean checkout of a6e0cb1 (released layout and alarm ECO and grade; 87 min 7 s) and make signoff's first and broadcast steps on a clean checkout of f264a23 (38 min 41 s) with the lock beside and an empty HOME; SIGNOFF PASS under the release bars for all four configurations (30 / 31 / 30 / 31 passed; faults 14 / 19 / 14 / 12); own checks 10 of 12 and 9 of 12 and 9 of 13 and 12 of 15 (listed misses); routed DEFs byte for byte (428f320d / b80f8a7b / ad88e5fb as 2.1; broadcast 207ddeae as the working build); figures are the broadcast change's
low_power_v1,dcaebf7,final,,,,,0,,uncommitted first power patch with the SRAM and t_prev gates only (45 new gates): starting utilization 52.25%; sign-off power 37.45 mW at TT (goal 36.5 missed); IR 1.03% VDD
low_power_v5,92a2521,final,30.3,0.0,11.7,,0,,spin with 108 new gates (2070 flip-flops and 5 SRAMs): starting utilization 52.09%; sign-off power 34.71 mW; own checks 11 of 14 (listed misses); rtl check could not map the gated words of t_prev and the estimator rows as memories
low_power_record,cefacc1,final,28.6,0.0,12.5,,0,5745,whole sign-off run of the spin's working build (DEF fab1a8b4): 29 passed and record (no rows yet); power 34.99 mW (clock 3.31 sequential 5.87 combinational 4.09 macro 21.72); faults 17 of 17; mutants 28 of 30 and 20 of 20; enable slack of every new gate at least +99.2 ps at SS; hold at SRAM inputs FF +22.5 ps
broadcast_spacing,9027873,route,,,,,0,,broadcast routing stage with BROADCAST_CLOCK_SPACING=1 on release 2.2's edit: 0 pairs closer than the clock's spacing, 0 router violations, 376.5 um of wire added, repeatable at 4 threads (MD5 6cb691c1); coupling of the released layout moves no register clock by more than 0.913 ps at SS
release_3_0,96a9b47,final,28.6,0.0,12.5,,0,5745,make signoff on a clean checkout of 96a9b47 with the lock beside and an empty HOME (178 min 40 s): SIGNOFF PASS under the release bars for all five configurations (30 / 31 / 30 / 31 / 30 passed; faults 14 / 19 / 14 / 12 / 17); 24 steps passed and 6 failed (listed own-check misses); routed DEFs byte for byte (428f320d / b80f8a7b / ad88e5fb / 207ddeae); spin fab1a8b4 as the working build; figures are the spin's; power 34.99 mW
