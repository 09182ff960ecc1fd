run,database,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-nch1,1_synth.odb,1_synth,-190.35,,,,,,second attempt LVT RVT SLVT; 94866 cells; ideal wires
s3-synth-booth,1_synth.odb,1_synth,49.1,0.0,,,,38919,LVT SLVT and Booth; 80234 cells at NCH 1; ideal wires
synth-nch2,1_synth.odb,1_synth,,,,,,48290,139505 cells at NCH 2; size comparison only
place-1,3_place.odb,3_place,-533.9,-358714.0,,,,,setup repair stopped; drop counter path across the die
place-2,3_gpl.odb,3_gpl,,,,,,,synthesis buffers removed; OpenROAD ended without a message
place-3,3_gpl.odb,3_gpl,,,,,,,check_setup failed on 23744 open SI pins
tree_trials,earlier netlist,4_tree,,,,,,,clock tree shape trials on a scratch placement; insertion 437 to 512 ps and skew 118 to 191 ps; see runs/tree_trials.rst
place-5,3_place.odb,3_place,0.12,0.0,-15.8,,,41590,fixed RTL; global placement -46.9 ps before repair; 82344 cells
place-6,3_place.odb,3_place,0.12,0.0,-15.8,,,41592,same netlist as place-5 with tie fan-out repaired (51 TIELO and 4 TIEHI added); figures equal place-5
cts-1,4_cts.odb,4_cts,-59.2,-560.3,-16.0,,,44071,split tree padded by rounds: 403.4 to 443.8 ps and skew 40.4 ps; 15256 hold buffers; shift hold +10.0 ps
route-1,6_final.odb,6_final,-66.7,-709.3,-12.6,0,0,44094,routed clean on M2-M7 in 66 min; sign-off: open scan enable roots and chains through synchronizer first stages found; 43 setup and 14 hold endpoints miss
signoff-1,6_final.odb,signoff,-66.7,-709.3,-12.6,0,0,44094,SIGNOFF FAIL: 22 passed; failed gatesim equiv rtl structure crossings slack constrained; IR 1.28%/1.15%; power 71.6 mW; DRC and LVS pass
eco-1,6_eco.odb,6_eco,-43.6,-430.5,-4.6,0,0,,scan enable roots joined and 14 synchronizer first stages taken off the chains; sign-off on the failed checks: only slack fails (32 setup and 4 hold endpoints); scan shift passes on all 16 chains
bench-2,,bench,,,,,,,stale_capture run added; 7 runs pass; 35.9 s of simulation
cts-2,4_cts.odb,4_cts,-51.7,-2828.9,7.5,,,42796,shared trunk with spines and taps; global-route estimate 428.6 to 468.9 ps skew 40.3 ps; 2731 pads; chains by leaf; 2317 hold buffers
route-2,6_final.odb,6_final,-73.5,-5239.8,4.9,0,0,42839,routed clean on M2-M7 in 52 min on 12 threads; long-net buffering cost 12.5 ps at global route
signoff-2,6_final.odb,signoff,-55.1,-1973,-11.3,0,0,42839,sign-off on 6_final; setup 106 and hold 12 endpoints miss; clock slew 63.1 ps on 3 pins at TT; clock 356.4 to 431.6 ps skew 75.2 ps extracted
eco-2,6_eco.odb,6_eco,-42.8,,7.1,,0,,trials of the ECO round on 6_final of route-2; trial 8 (leaf moves and sizing) signed off at -42.8 ps setup where the round read -22.8; hold met; single-flop moves and a 30 ps aim settled
cts-3,4_cts.odb,4_cts,-53.5,-5146.0,9.3,,,42819,closing build; leaf groups halved over 40 um (1204 leaves); global-route skew 40.4 ps; 2892 pads; 2350 hold buffers
route-3,6_final.odb,6_final,-70.4,-4869.0,5.4,0,0,42861,closing build; no overflow; 0 router markers; long-net buffering cost 8.3 ps at global route
eco-3,6_eco.odb,6_eco,30.0,0.0,8.0,0,0,42918,closing build; round's own estimate; 8 pads removed; 4 leaf delays; 350 flops delayed and 47 advanced; 212 hold buffers; 0 router markers
signoff-3,6_eco.odb,signoff,6.8,0,-6.7,0,0,42918,closing make signoff from a clean checkout; SIGNOFF FAIL 26 pass; setup met at every corner; hold -6.7 ps at FF on 4 endpoints; one port register 59.9 ps from the mean; clock slew 93.2 ps on 11 pins at TT; clock 344.0 to 468.8 ps skew 124.8 ps at SS
eco-4,6_eco.odb,6_eco,12.2,0.0,-3.5,0,0,42889,second closing build's first round with the port-register window and 15 um rules; 153 flops delayed 27 advanced; 120 hold buffers; extracted again: setup +12.2 SS hold -3.5 FF; clocks check: port skew met; slew 72.3 ps at TT on 2 pins
eco-5,6_eco2.odb,6_eco2,13.2,0.0,10.0,0,0,42911,second closing build's second round on eco-4's extracted result; 2 slow clock pins buffered; 210 hold buffers; round's own estimate; 0 router markers
signoff-4,6_eco2.odb,signoff,15.7,0,9.7,0,0,42911,second closing build (stages to 6_final from signoff-3; ECO rounds eco-4 and eco-5); SIGNOFF PASS 29 pass; setup +15.7 SS; hold +9.7 FF +13.7 TT; port registers within 24.2 ps; clock slew 39.3 ps; clock 356.0 to 438.6 ps skew 82.5 ps at SS (clock-report fails at SS)
release-1.1,6_eco2.odb,signoff,15.7,0,9.7,0,0,42911,signoff run --release on 6_eco2 of the second closing build: SIGNOFF PASS 30 pass (record compared); tagged 1.1
eco-6,6_eco.odb,trial,24.9,0.0,,,,,trial of the first round's edits with whole-leaf delays held to the window on the closing build's 6_final; stopped before legalizing; 3 leaf delays instead of 4; round's own estimate
eco-7,6_eco2.odb,signoff,15.8,0,9.7,0,0,,first closing build's folder run again from its 6_final at 0bf65a4 with whole-leaf delays held to the window; 3 leaf delays and 282 cells in the first round (own estimate +24.9); extracted +13.2 SS -3.3 FF; second round 2 clock pins buffered and 206 hold buffers; SIGNOFF PASS 29 pass (figures not in runs/signoff.csv); clock 356.0 to 430.4 ps skew 74.4 ps at SS (clock-report fails on insertion)
cts-4,4_cts.odb,trial,-91.2,-10056.7,9.9,,,,tree-stage trials A to F on signoff-5's placement (M6-M7 for non-leaf clock nets; ICGx8DC gates; gate roots beside the spines; BUFx16f port roots); F: 323.8 to 367.8 ps skew 44.1 ps on global routes at 4_cts against 425.2 to 464.8 for the closing tree; repair timed clocks as M5; 5_grt failed with GRT-0116 on the incremental route after repair while a full route had no overflow; changes kept in runs/cts-4.patch and not in the flow
signoff-5,6_eco2.odb,signoff,15.8,0,9.7,0,,,make signoff SIGNOFF_ARGS=--record on a clean clone of 0bf65a4 in an empty folder; stages equal cts-3 and route-3 by their logs; ECO rounds 124 and 205 hold buffers (6_eco HPWL 541138.6 differs from eco-7); own checks all pass but clock-report at SS (356.0 to 430.4 ps skew 74.4); sign-off 24 checks passed and none failed with drc mutants and rtl still running at writing: no verdict
cts-5,5_grt.odb,5_grt,-56.1,-1675.1,7.3,0,,,trial F's tree in the flow at 88ef618 run by hand from signoff-5's 3_place; clock wires timed as M6 in repair; a full global route after each incremental end; 4_tree byte for byte cts-4's F; 4_repair -41.8 ps with 1528 hold buffers; 5_grt -65.9 then -37.9 then -56.1 ps with no overflow on three full routes; 323.8 to 367.7 ps at 4_cts on global routes; 5_route stopped by hand once the closing build of signoff-6 reached it with equal inputs
signoff-6,6_eco2.odb,signoff,8.9,0,4.6,0,0,15349.1,make signoff SIGNOFF_ARGS=--record on a clean clone of 88ef618 in an empty folder with the tree of cts-5; 6_final -25.3 ps before the ECO rounds and clock 282.0 to 327.9 ps skew 45.8 at SS; ECO rounds 125 and 157 hold buffers; SIGNOFF PASS 29 pass in 51 min on 15 cores; clock-report passes at SS (282.0 to 331.1 ps skew 49.1) TT and FF; 90019 cells
eco-8,6_eco.odb,6_eco,23.8,0,-6.8,,0,,first round at 35c1c5e twice side by side on signoff-6 6_final at 12 threads: equal DEFs at every checkpoint but flop moves 116/7 against signoff-6 114/9 (five runs: 114/9 116/7 116/7 117/6 114/9; handles sorted by address); report after the flop swaps -808.4 ps is a stale worst slack at integrator1_i[29]/SI (+289.7 ps); second repair changed the same 112 instances with and without it; hold at FF on u_input.in_q[11] +11.8 ps in the second round view and +4.6 ps routed (hold12096 shortened the driver net from 6.68 to 3.53 fF)
eco-9,6_eco3.odb,6_eco3,9.0,0,10.7,0,0,,three ECO rounds at c36246d by hand from signoff-6 6_final in two copies (different memory layouts): 6_eco and 6_eco2 DEF netlist and extractions equal by hash; third round run once (292 hold buffers to 12 ps); sign-off slack/electrical on 6_eco3 setup SS +9.0 hold FF +10.7 in both modes; 90311 cells; hold buffers 2389 (scan 1541 macro 32 functional 816)
signoff-7,6_eco3.odb,signoff,9.0,0,10.7,0,0,15378.9,make signoff SIGNOFF_ARGS=--record on a clean clone of 218efe4 in an empty folder on a new machine in 2 h 48 min; 6_final extraction equal to signoff-6 by hash and every ECO round file equal to eco-9 by hash; ECO rounds 125 157 and 292 hold buffers; hold buffers 2389 (scan 1541 macro 32 functional 816); SIGNOFF PASS 28 pass (lock not applicable: no shared lock beside the clone); setup SS +9.0 hold FF +10.7 both modes; 90311 cells; 72.07 mW; own checks all pass; release run on the same database in the record
overload-1,6_overload.odb,6_overload,9.0,0,11.2,0,0,15460.2,revision 1 ECO by hand on release 1.2 6_eco3 (signoff-7 build): 664 cells hooked up with 0 start cells moved; 80 flops on 23 ungated leaves; 98 same-clock chain links; route stage block-wide hold 9.88 ps under 10.68 so repair stage added 5 buffers; hold FF 11.2 block-wide and 16.7 on 334 new and changed endpoints; prach_overload SIGNOFF PASS 29 (frozen: 669 added 10 removed 0 moved 0 resized 1215 nets rerouted); own checks pass
signoff-8,6_overload.odb,signoff,9.0,0,11.4,0,0,15460.2,make signoff SIGNOFF_ARGS=--record on a clean clone of 75306e3 in an empty folder: released block rebuilt equal to signoff-7 by hash and SIGNOFF PASS 29 with the lock; ECO part stopped for the chain-order fix and make overload-all SIGNOFF_ARGS=--record after a fast-forward to e589340; ECO 669 added 10 removed 0 moved 0 resized 1213 nets rerouted; 97 same-clock links; 5 repair buffers; hold FF 11.4 block-wide and 17.0 on new and changed paths; prach_overload SIGNOFF PASS 29 and own checks pass; release run on the same database in the record
trial-1,6_eco2.odb,6_eco2,20.8,0,3.3,0,0,,first build with revision 1 in the RTL (6c3da47; before the four mends) in the working folder; 82410 synthesized cells; 4_repair -52.6 ps SS with 1559 hold buffers; 5_grt -46.8 ps with no overflow; 5_route 0 antenna violations; first ECO round +30.0 ps on its own estimate (107 flops delayed 15 taken off their leaf 93 to SLVT 261 cells); extracted after the round +20.8 ps SS hold FF +3.3 ps; stopped in the second round to free the machine
signoff-9a,4_repair.odb,4_repair,-161.2,-15802.4,9.9,,,,first make signoff of the mended RTL (d6a2146); rst_n to m_axis_tvalid through the new gate had 108 ps (input delay at the mean clock arrival 346.1 ps and the packer's 450 ps): -161.2 ps SS and -3.6 ps FF; m_axis_tready to the skid buffer -85.0 ps; stopped at 5_grt for the constraint fix (rst_n counts from the clock pin's edge: +184.9 ps on the same database)
signoff-9,6_eco2.odb,6_eco3,-8.0,-9.8,8.2,0,161,,make signoff SIGNOFF_ARGS=--record on a clean clone of 8612867 in an empty folder; 81690 synthesized cells; 5_grt -65.3 ps no overflow; 6_final -50.3 ps extracted; rounds 1 and 2 each stopped on DRT-1231 and routed every net again in the stopped session and left 1471 and 161 router violations that the round did not count (found in eco-10); 6_eco2 extracted -8.0 ps SS hold FF +8.2; third round stopped with GRT-0116 in its incremental global route; no views or sign-off
signoff-9-eco3,6_eco3.odb,6_eco3,-15.35,,6.2,0,0,,third round with the full global route after the incremental one (1a6835f) by hand on signoff-9's 6_eco2: no overflow and 0 router violations; extracted -15.35 ps SS and +6.2 ps hold FF against +1.1 and +12.0 in the round's view; the full route moves unedited wires
eco-10,6_eco3.odb,6_eco3,-18.65,,9.25,0,0,,ECO rounds by hand on signoff-9 6_final: retry after DRT-1231 in the stopped session left 1471 router violations; routing in a new session after destroying the 5 wires on the named cell routed clean; rounds of c20cc44 read -19.5 -13.9 and -18.7 ps SS on their extractions (long CIC nets of 76 um at the worst endpoints); long-net split of 167175c read -33.4 ps on 6_eco2 and was taken out; single-flop clock moves in rounds 2 and 3 kept (6025f4b)
signoff-10,6_eco4.odb,signoff,-1.73,,3.21,0,0,15595,make signoff SIGNOFF_ARGS=--record on a clean clone of c20cc44 in an empty folder; fast-forwarded to 6025f4b after 6_eco and to 1a307a9 and 5f833d2 after 6_eco3 with every finished stage kept by hash; stages to 6_final equal to signoff-9; rounds routed in sessions of their own (DRT-1231 in the first round routed clean in a second session); extracted -19.5 -0.2 and -5.0 ps SS after rounds 1 to 3; fourth round moved 3 launching flops: -1.73 ps SS and +3.21 ps hold FF on its own extraction (CIC integrator2_q[36] of antenna 4 from u_cic.read2_q[1]); latest clock pin 349.1 ps; SIGNOFF FAIL: 27 passed; electrical failed (16 to 22 pins over the 320 ps slew limit on net7098 of 69 loads); slack open (-1.73 ps at SS); every own check passed; not signed off
signoff-11,6_eco4.odb,signoff,15.17,,12.03,0,,15790,make signoff SIGNOFF_ARGS=--record on a clean clone of fcbe369 (capture rule of zeros and slew margins) in an empty folder; 82745 synth cells; SS setup -26.1 ps on 6_final then +5.3 +11.9 +11.7 ps before rounds 2 to 4 in their views; sign-off setup +15.2 ps and hold +12.0 ps; SIGNOFF FAIL: 23 passed; bench coverage mutants gatesim failed on capture_loss only because the clone held the testbench of before 7103d21; slack failed only on the stale prach:slack row; electrical open (71 pins over 320 ps); clock report FAIL at SS (359.7 ps against 350 after the rounds moves; 352.1 ps already on 6_final); TT FF clock reports and every other own check passed; not signed off
eco-11,6_eco3.odb,6_eco3,-15.1,,10.0,0,,,ECO rounds by hand on signoff-11 6_final at ec768b4 on 6 threads: round 1 split 4 slow nets with 7 buffers (net8588 435.8 ps) and gave HB2 antenna 6 odd gate a BUFx8 feed; no load over 320 ps and latest clock pin 349.0 ps on round 1 extraction; setup -10.8 ps SS on round 1 extraction and -15.1 ps on round 2 (CIC integrator3/4_i[36]); round 4 not run (stopped after the machine ran out of memory beside signoff-12)
signoff-12,6_eco4.odb,signoff,3.66,,9.73,0,0,15771,make signoff SIGNOFF_ARGS=--record on a clean clone of cf02936 in an empty folder fast-forwarded to c659651 before the stages that changed (restarted in the same folder after the first round router was killed out of memory; stages to 6_final kept by hash); 82745 synth cells; 6_final -26.1 ps SS; extractions -10.8 -15.1 -1.6 ps before rounds 2 to 4; slow-net split of net8588 and 3 more nets; HB2 antenna 6 odd gate own feed; 4 launching flops advanced in round 4; SIGNOFF PASS 29 passed; setup +3.7 ps SS hold +9.7 ps FF; latest clock pin 349.1 ps skew 75.8 ps SS; release 1.4
