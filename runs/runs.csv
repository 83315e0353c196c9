run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
placement_first (x-ordered chains),placement,78.9,0.0,-11.2,0.099,not run,19677
placement_first (serpentine chains),placement,133.1,0.0,-11.7,0.099,not run,19302
placement_second (kit-cell clock mux),placement,98.8,0.0,-11.5,not run,not run,18925
clock_tree_first (placement_second database routed),detailed route,56.3,0.0,5.2,0,25,19358
placement_third (four-record packers),placement,61.1,0.0,-12.0,not run,not run,19325
clock_tree_first (clock tree),clock tree,52.4,0.0,5.1,not run,not run,19636
clock_tree_first (routed),detailed route,48.3,0.0,5.5,0,25,19760
first_signoff (52% core; placement),placement,140.1,0.0,not run,not run,not run,19310
first_signoff (60 ps clock slew; routed),detailed route,43.5,0.0,-1.3,0,0,not recorded
first_signoff (45 ps clock slew; routed),detailed route,89.3,0.0,-5.3,0,0,19797
first_signoff (ECO),eco,89.3,0.0,5.2,0,0,19797
first_signoff (sign-off timing of the ECO layout),sign-off,100.6,0.0,4.3,0,0,19797
"second_signoff (chains on the tree, root drivers; routed)",detailed route,111.3,0.0,-10.3,0,0,19574
second_signoff (ECO),eco,111.3,0.0,5.1,0,0,19579
second_signoff (sign-off timing of the ECO layout),sign-off,131.9,0.0,4.0,0,0,19579
release_1_0 (release sign-off; same layout as second_signoff),sign-off,131.9,0.0,4.0,0,0,19579
spares_first (spares fixed before global placement; clock slew 89.9 ps),eco,21.5,0.0,5.3,0,0,not kept
record_1_1 (sign-off with --record of the release 1.1 layout; SIGNOFF PASS),sign-off,98.5,0.0,4.8,0,0,19709
release_1_1 (release sign-off of 3fc37ad; same layout as record_1_1),sign-off,98.5,0.0,4.8,0,0,19709
eco_frozen_first (release 1.2 ECO; frozen table listed the rewired layers M1-M4 and V1-V3; 7 layer items failed),eco,not judged,not judged,not judged,0,0,19709
record_1_2 (sign-off with --record of the release 1.2 ECO layout; SIGNOFF PASS; nets_rerouted 14),sign-off,98.5,0.0,4.8,0,0,19709
release_1_2 (release sign-off of 4e04d16: release 1.1 and the ECO; both SIGNOFF PASS; nets_rerouted 14),sign-off,98.5,0.0,4.8,0,0,19709
grade_first (1 GHz; fixed die; pins from the pin placer; routed),eco,-4.1,not recorded,5.0,0,0,not recorded
grade_first (sign-off slack and frozen checks; frozen failed on pins),sign-off,29.2,0.0,4.4,0,not run,not recorded
grade_bus (bus stages held to the corridor's ends; pins from the pin placer),global route,-60.1,not recorded,-9.2,0,not run,not recorded
grade_second (pins from release 1.2's table and bus regions; routed),eco,5.2,0.0,5.1,0,0,not recorded
grade_second (sign-off slack and frozen checks; clock slew 47.8 ps by the own report),sign-off,40.4,0.0,4.7,0,not run,not recorded
grade_third (clock gates raised; own clock report passed; superseded by the RTL fix),eco,8.7,0.0,5.1,0,0,not recorded
grade_fourth (reset fix in the RTL; a return-stack clock pin at 46.1 ps),eco,8.4,0.0,5.0,0,0,not recorded
grade_fifth (SRAM feeds raised; 45.9 ps),eco,11.2,0.0,5.1,0,0,not recorded
grade_sixth (feed repeater; a slot-gate buffer at 45.3 ps),eco,6.6,0.0,5.2,0,0,not recorded
grade_seventh (clock drivers over 37 ps raised; stopped at global route),global route,-89.6,not recorded,-1.0,0,not run,not recorded
grade_eighth (setup repaired on the global routes; the release layout),eco,20.3,0.0,4.9,0,0,19826
record_2_0 (sign-off with --record of the grade's layout; SIGNOFF PASS),sign-off,29.6,0.0,4.6,0,0,19826
"release_2_0 (release sign-off of b930716, the 1 GHz grade; SIGNOFF PASS; same layout as record_2_0)",sign-off,29.6,0.0,4.6,0,0,19826
lp_first (release 2.1: macro gates one level up from the feed taps; clock slew 55.5 ps),eco,9.2,0.0,5.1,0,0,not recorded
lp_gr_twins (clock drivers raised and twinned on the global routes; root broken),eco,4.8,0.0,5.1,0,0,not recorded
lp_eco_raise (ECO raises clock buffers over 42 ps; slew 51.2 ps),eco,1.7,0.0,4.0,0,0,not recorded
lp_eco_twin_half (ECO twins halfway to the far loads; slew 52.0 ps; sign-off slack and electrical passed; 64.29 mW),eco,1.1,0.0,1.5,0,0,not recorded
lp_cts_twins (twins for long gated trunks at the tree stage; slew 100.7 ps),eco,0.6,0.0,5.3,0,0,not recorded
lp_wide (long gated trunks on the 0.16 um rule; slew 104.6 ps),eco,-2.8,0.0,5.2,0,0,not recorded
lp_two_eco (two ECO stages with twins halfway; slew 60.1 ps),eco,0.5,0.0,5.0,0,0,not recorded
lp_distance_45 (tree wires kept to 45 um; slew 44.5 ps; insertion 351.6 ps),eco,17.6,0.0,5.1,0,0,not recorded
lp_distance_35 (tree wires kept to 35 um; insertion 379.6 ps),eco,19.3,0.0,5.1,0,0,not recorded
lp_distance_50 (tree wires kept to 50 um; slew 51.6 ps),eco,17.7,0.0,5.1,0,0,not recorded
lp_distance_60 (tree wires kept to 60 um; slew 65.2 ps),eco,7.3,0.0,5.1,0,0,not recorded
lp_distance_45_no_x4 (45 um without BUFx4; slew 57.6 ps),eco,4.9,0.0,5.0,0,0,not recorded
lp_distance_40_no_x4 (40 um without BUFx4; insertion 371.5 ps),eco,11.7,0.0,4.9,0,0,not recorded
lp_twin_beside (twins beside their drivers in three ECO stages; slew 44.1 ps; the release layout),eco,0.3,0.0,5.0,0,0,19904
record_2_1 (sign-off with --record of release 2.1's layout; SIGNOFF PASS),sign-off,25.2,0.0,4.1,0,0,19904
"release_2_1 (release sign-off of 3272d84, release 2.1; SIGNOFF PASS; same layout as record_2_1)",sign-off,25.2,0.0,4.1,0,0,19904
placement_40core (release 3.0 floorplan: core 186.03 x 204.66 um at 52.0%; fifth return stacks east of the corridor),placement,47.6,0.0,1.9,0.0995,not run,21544
40core_first (first routed layout; lane 0's second return-stack pin the latest clk_core sink at 290.9 ps func and 322.6 ps capture),eco,8.6,0.0,5.2,0,0,21922
40core_gate_x5 (ICGx5 on the repeated feed's macro gate; the pin still latest at 292.2 ps),eco,21.7,0.0,5.1,0,0,21916
40core_gate_up (the repeated feed's gate one level up the tree; latest sinks registers; capture insertion 319.0 ps; the release layout),eco,10.8,0.0,5.0,0,0,21925
record_3_0 (sign-off with --record of release 3.0's layout; SIGNOFF PASS),sign-off,39.6,0.0,3.0,0,0,21925
"release_3_0 (release sign-off of a60e9fb, release 3.0; SIGNOFF PASS; compare-views fails one arc; same layout as record_3_0)",sign-off,39.6,0.0,3.0,0,0,21925
40core_port_strip (bus stage regions 4 um short of the corridor's ends; compare-views passes with the bus at 0.55 of its bound; 177 input buffers pushed out of the strip by the tree's legalization; cap_in first cells 11.1 um from their pins on average),eco,11.4,0.0,5.0,0,0,not kept
40core_port_held (bus port cells held after placement: cap_in first cells within 2.5 um; compare-views passes at 0.45; clock-path slew 49.9 ps on return entry 5's gate net after the last ECO stage moved a buffer),eco,8.7,0.0,5.2,0,0,22054
40core_gate_raise (the gate above a moved buffer raised a size per 10 um: that net 35.3 ps; return entry 0's far leaves 47.7 ps after a twin beside the driver),eco,8.7,0.0,5.2,0,0,not kept
40core_far_twin (far loads under a register gate get a twin halfway to them; no clock pin over 43 ps at the last ECO stage; the release layout a563ab9b),eco,7.5,0.0,5.2,0,0,22053
record_3_0b (sign-off with --record of release 3.0's layout a563ab9b with the bus port cells beside their pins; SIGNOFF PASS 29),sign-off,20.8,0.0,3.3,0,0,22053
"release_3_0b (release sign-off of 478d7ba fast-forwarded to 49fbb59, release 3.0; SIGNOFF PASS 30; every own check passed; same layout as record_3_0b)",sign-off,20.8,0.0,3.3,0,0,22053
"2_2_first (release 2.2's first RTL, window count and read-wins bank conflicts; own clock report first at 58.3 ps on return entry 5's far leaf until release 3.0's far-load rule served release 2.2 too; quick sign-off setup +33.6 ps)",eco,33.6,0.0,4.3,175,0,not kept
3_1_first (release 3.1's first RTL; quick sign-off setup +26.4 ps),eco,26.4,0.0,4.0,30,0,not kept
"2_2_pressure (writes into the buffer only under queue pressure, read beside the last return push; the first ECO stage stopped on raising a held macro gate; dense_pause dropped 31 words at 1.25 ns with 200-cycle pauses)",route,not run,not run,not run,not kept,not run,not kept
"2_2_banked (writes beside every read, read beside the last return push found from the queue's next count; quick sign-off setup +13.7 ps on a packer slot gate raised to ICGx8DC; 52.6% at the floorplan)",eco,13.7,0.0,4.4,not kept,0,not kept
release_2_2 (release sign-off of c6fe3cb on the 2_2_banked RTL; stopped: check-final failed at 52.6% starting utilization in the fixed outline),own checks,not run,not run,not run,not kept,0,not kept
"3_1_far_gate (the last push found from the count, no restart flags; two output-buffer macro gates 64 and 72 um from their feeds left a feed input at 52.2 ps)",eco,not kept,not kept,not kept,not kept,0,not kept
release_2_2b (release sign-off of 3a4615b with --release and --record; every own check passed; the sign-off refused the two options together and ran nothing; layout b51ca0ae),own checks,not run,not run,not run,not kept,0,not kept
record_2_2 (sign-off with --record of release 2.2's layout b51ca0ae on a clean checkout of 25c7c36; SIGNOFF PASS 29; survivor 102 found),sign-off,37.2,0.0,4.0,0,0,19866
"record_3_1 (sign-off with --record of release 3.1's layout 3686b340 on a clean checkout of 189c85e, after every own check passed on 25c7c36 with the same layout; SIGNOFF PASS 29)",sign-off,20.8,0.0,4.3,0,0,21912
"release_2_2c (release sign-off of 5d6d51f with --release, release 2.2; SIGNOFF PASS 30; every own check passed; make exit 0 in 55 min; same layout as record_2_2; returns seed 21 catches the update_step mutant)",sign-off,37.2,0.0,4.0,0,0,19866
eco_held_count (count per pop with the select from the pop mark; three spare cells on release 2.2's layout; setup through the new select -6.2 ps by the flow's timer; not kept),eco,-6.2,not kept,5.0,0,0,not kept
eco_rv_2_3 (select return_valid; window_open's four readers moved to !return_valid on release 2.2's layout; 2 nets routed again; layout 423e478b),eco,29.3,0.0,5.0,0,0,not kept
eco_rv_3_2 (the same on release 3.1's layout; 2 nets routed again; layout 02727283),eco,8.7,0.0,5.4,0,0,not kept
"trial_2_3 (sign-off of layout 423e478b with a fresh synthesis of the patched RTL as the netlist; SIGNOFF PASS 30; 46,684 synthesized cells; update_step survivor)",sign-off,37.2,0.0,4.0,0,0,19866
trial_3_2 (sign-off of layout 02727283 with a fresh synthesis of the patched RTL as the netlist; SIGNOFF PASS 30; packer slot survivor),sign-off,20.8,0.0,4.3,0,0,21912
"release_2_3 (release sign-off of db76f38 with --release, release 2.3; SIGNOFF PASS 30; every own check passed; make exit 0 in 96 min beside other runs; layout 423e478b)",sign-off,37.2,0.0,4.0,0,0,19866
"release_3_2 (release sign-off of 01f1889 with --release, release 3.2; SIGNOFF PASS 30; every own check passed; make exit 0 in 88 min beside release 2.3's run; layout 02727283; packer slot survivor)",sign-off,20.8,0.0,4.3,0,0,21912
"release_3_2b (release sign-off of c6597ef with --release, release 3.2, derivative-slot-proof among the own checks; SIGNOFF PASS 30; every own check passed (30); make exit 0 in 99 min beside a CI dry run; layout 02727283; packer slot survivor proved equal by the own check)",sign-off,20.8,0.0,4.3,0,0,21912
"record_3_2 (sign-off with --record of release 3.2's layout 02727283 on run release_3_2b's checkout brought to 8024bc5, after that run's own checks on the same layout; SIGNOFF PASS 29; record rows of nisqually_ptd_40core now release 3.2's)",sign-off,20.8,0.0,4.3,0,0,21912
"record_2_3 (sign-off with --record of release 2.3's layout 423e478b on a clean checkout of 8024bc5, whose make built release 2.2's layout b51ca0ae and the ECO again; run release_2_3 ran the own checks on the same layout; SIGNOFF PASS 29; record rows of nisqually_ptd_1ghz_lp now release 2.3's)",sign-off,37.2,0.0,4.0,0,0,19866
