run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
slice_skeleton_place,rsb_slice,244b974,place,0.209,0.0,,,,9911,skeleton RTL with the twelve macros; outline held by the macro row and the entry pair (37% utilization)
slice_place_01,rsb_slice,cc2f7e5,place,0.058,0.0,,,,11472,first full RTL: 15678 cells and 3889 flops; outline 134.46 x 85.32 um at 53.9%; scan stitched; early sign-off PARTIAL without failure
slice_place_02,rsb_slice,caf6b07,place,0.048,0.0,,,,11508,15845 cells and 3930 flops; outline 134.46 x 85.59 um at 53.9% (58.3% placed); slice-ci in 99 s
top_synth_01,acrux_rsb,e7a7703,synth,0.008,0.0,,,,3986,first full top RTL with the slices as black boxes: 27738 cells (8 of them slices) and 6055 flops; slack is synthesis's layout estimate; early sign-off on the netlist PARTIAL without failure in 89 s with synthesis
slice_route_01,rsb_slice,caf6b07,route,,,0.010,0,461,11508,first clock tree and route; register files hung on the tree through own buffers (729 hold buffers; 3933 and -11 ps setup when hung straight on leaves); M4 spacing at two pin edges
slice_route_05,rsb_slice,caf6b07,route,0.057,0.0,-0.020,0,0,11528,macro pin edges on M5 tracks: route closes clean; sign-off hold misses at scan_in[0] without a port buffer
slice_route_09,rsb_slice,caf6b07,route,0.064,0.0,0.010,0,0,11528,scan inputs buffered; flow pads input hold by 40 ps; slew repaired after global route; sign-off slack electrical and clocks pass at SS TT FF in func and shift
slice_place_03,rsb_slice,08ea4c6,place,0.051,0.0,,,,12516,QUEUES = 32: 21077 synthesized cells and 4622 flops; outline 135.54 x 92.34 um at 53.9% (58.4% placed); 22647 placed cells; slice-ci passes
slice_route_10,rsb_slice,08ea4c6,route,0.088,0.0,0.002,0,0,12516,QUEUES = 32 to GDS in 3 minutes: 24409 cells (taps and fill aside) and 12 register files at 59.9%; 1100 hold buffers at the tree; 186 mm of wire; flow's own figures at SS and FF
top_place_01,acrux_rsb,09edf5a,place,0.048,0.0,0.031,,,5609,first top placement on the slice's hand-off views: outline 602.64 x 229.5 um with a 40.5 um spine; 24409 cells and 7071 flops synthesized; 32448 placed (2.5% SLVT); 17 chains stitched; slack at SS with ideal clocks after the placement repair; early sign-off PARTIAL without failure; make top-early in 178 s
slice_signoff_01,rsb_slice,08ea4c6,signoff,0.097,0.0,0.011,0,0,12516,whole sign-off of slice_route_10 (8 min): FAIL; parasitics missing on 32 nets of the scan port buffers (bracketed names); bench mutants gatesim power ir fail on the bench's build; record had no row
slice_route_11,rsb_slice,08ea4c6,route,0.088,0.0,0.002,0,0,12516,scan port buffers and nets named without brackets; otherwise as slice_route_10
slice_signoff_02,rsb_slice,08ea4c6,signoff,0.097,0.0,0.011,0,0,12516,whole sign-off of slice_route_11 with --record: FAIL on bench mutants gatesim power ir only (the bench's build); parasitics pass; 22 checks pass
slice_signoff_03,rsb_slice,08ea4c6,signoff,0.097,0.0,0.011,0,0,12516,whole sign-off on the working tree: FAIL on coverage from an uncommitted edit of the bench's idle run; bench mutants gatesim power ir open
slice_signoff_04,rsb_slice,08ea4c6,signoff,0.097,0.0,0.011,0,0,12516,whole sign-off on an export of commit 0c87254: SIGNOFF OPEN with 23 passed; open bench mutants gatesim power ir (the bench's build); no power or IR figure
slice_power_01,rsb_slice,d7ae597,signoff,,,,,,12516,bench mutants gatesim power ir on slice_route_11 after the bench's power-up fork was removed: bench passes (15 items); mutants 19 of 30 (63%); gatesim fails on the bench judging fetch ports before reset; power 59.06 mW on the virus; IR drop 0.568% VDD and 0.582% VSS against 0.3
slice_signoff_06,rsb_slice,f359b6d,signoff,,,,,,12516,gatesim alone after the bench judges fetch ports only once reset has acted: 24 of 24 pass on the synthesized and final netlists from three random starts and all ones
top_route_01,acrux_rsb,80e03a6,cts,-0.138,-0.138,0.015,10738,,,first clock tree with the spine trunk and slice taps; slack is the flow's estimate after the tree; global route stopped with horizontal overflow at the inner edges of the ingress and fetch merge regions
top_route_02,acrux_rsb,2c28317,route,-1.967,-504.0,0.006,83,0,6105,ingress and fetch merge placed freely: routed with no router violation; sign-off without drc FAIL on region placement of hold buffers, bracketed scan buffer names (parasitics power ir), wake flop clock slew 89 ps, shift-mode bound at hresetn (-1.967 ns) and hresetn into its core synchronizer (-109 ps)
top_route_03,acrux_rsb,66abb1d,route,-0.086,-0.086,-0.005,17,0,6174,region removed before the tree; plain scan buffer names; wake flops beside their taps; shift bound from the hclk registers: clocks parasitics placement pass; hold miss of 4.8 ps at FF at scan_in[6]
top_route_04,acrux_rsb,9010eb1,route,-0.084,-0.084,0.009,23,0,6449,hold repaired to 25 ps (5821 hold buffers): only hresetn into its core synchronizer misses (-84.5 ps at SS); power 10.6 mW and IR 0.44% without the slices' own power; lvs wells open inside the slices
slice_ir_trial_01,rsb_slice,4c47a09,route,0.097,0.0,,,3,12516,grid trial on the working tree: four M5 strap pairs over each register file and M6 straps at 2.7 um (34 pin shapes a net); 3 router violations at the pin edge of u_bitmap.u_bank4; not signed off
slice_ir_trial_02,rsb_slice,33cb66a,route,0.051,0.0,,,28,12516,grid trial: as slice_ir_trial_01 with M6 straps 0.16 um wide; 28 router violations at macro pin edges; not signed off
slice_ir_01,rsb_slice,2921ad2,signoff,0.076,0.0,0.010,,0,12516,four M5 strap pairs over each register file with M6 kept at 5.4 um: IR drop 0.185% VDD and 0.184% VSS (1.29 mV) against 0.568% and 0.582% before; power 59.06 mW; slack routing grid power ir pass
top_gatesim_01,acrux_rsb,f359b6d,signoff,,,,,,6449,gatesim alone on top_route_04 after the bench judges fetch ports only once reset has acted: 24 of 24 pass on the synthesized and final netlists from three random starts and all ones
mutants_01,both,86a8e6f,signoff,,,,,,,mutants after sharper bench checks: slice 27 of 30 (90%) and 19 of 20 in control; top 26 of 30 (86.7%) and 14 of 20 (70%) on the bench of 3f3477b; survivors left are power-only enables and cases whose outcome the interface specification leaves free
slice_signoff_05,rsb_slice,4468ef9,signoff,0.076,0.0,0.010,,0,12516,whole sign-off PASS on the layout of slice_ir_01 with DRC and LVS on the new grid; figures recorded in c95e65a
top_signoff_00,acrux_rsb,c95e65a,signoff,0.079,0.0,0.010,,0,138310,first whole run with hresetn registered on hclk: setup met and DRC passes; electrical (45 SE pins at 334 ps) exceptions (3 without their own reason) ir (5.86% VDD 5.12% VSS) mutants (83.3%) and lvs wells fail
top_grid_01,acrux_rsb,c95e65a,signoff,,,,,,138310,grid trial on the working tree with M8 and M9 at 2.0 um and 1.0 um spacing: ir 3.78% VDD 3.96% VSS; power and ir only
top_grid_02,acrux_rsb,4407630,signoff,0.114,0.0,0.019,,0,138310,dense M7 over each slice beside its centre line: ir 1.44% VDD 1.75% VSS; electrical slack routing exceptions pass
top_signoff_01,acrux_rsb,2057dd9,signoff,0.114,0.0,0.019,,0,138310,whole run on the grid of top_grid_02: 27 checks pass; clocks fails on the wake flop of slice 2 at the end of chain 4 (port skew 219 ps); mutants and lvs wells open
top_signoff_02,acrux_rsb,00586e2,signoff,0.118,0.0,0.016,,0,138310,whole run: 28 checks pass with ir 1.44% VDD 1.75% VSS and 483.2 mW; lvs wells open as a fault of the command; mutants ran on a bench being sharpened
mutants_02,both,22e5a74,signoff,,,,,,,lock design bench coverage and mutants on the sharpened bench: top 28 of 30 (93.3%) and 17 of 20 (85%); slice 27 of 30 (90%) and 19 of 20 (95%); coverage top 99.3% lines 99.1% branches and slice 100%
top_signoff_03,acrux_rsb,1ed8b16,signoff,0.118,0.0,0.016,,0,138310,whole run on the final commit: SIGNOFF OPEN with 30 checks passed; only lvs wells open under its tool row; mutants 93.3% and 85%; record within 2%
top_lvs_retry,acrux_rsb,3f8745d,signoff,,,,,,,lvs alone again on sign-off 1.6d: the same 1920 wells inside the slices reported untapped; the tool row stays
top_hold_10,acrux_rsb,c03d4ff,route,0.078,0.0,-0.00025,,0,138306,trial top on the working tree with one tap master and the inputs' hold padded by 40 ps; global hold margin 10 ps: 3547 hold buffers; slack fails by 0.25 ps at FF on one register-to-register path; lvs 7 of 7 (wells pass)
top_hold_15,acrux_rsb,c03d4ff,route,0.060,0.0,0.009,,0,138306,as top_hold_10 with a global hold margin of 15 ps: 3710 hold buffers; slack and lvs pass
top_closure_01,acrux_rsb,4396b7f,route,0.060,0.0,0.009,,0,138306,the committed settings of top_hold_15 give the same layout: 43071 placed cells and 6262.2 um2; slack lvs placement grid routing clocks electrical parasitics pass; power and ir not run (the bench in the working tree did not build)
signoff_dry_01,both,6c9a083,signoff,0.099,0.0,0.012,,0,138306,both whole runs with --record from a clone on the new slice views: slice SIGNOFF PASS 28 checks; top FAIL on gatesim alone (a design assertion broken from a random start before the power-up reset had acted; the bench now holds assertions off until then); top 42832 placed cells
release_1_0,rsb_slice,0598e7c,signoff,0.076,0.0,0.010,,0,12516,make signoff from a clean clone: slice views 9 of 9 read back; slice whole run FAIL on record alone (virus power 57.15 mW against 59.06 recorded; the bench's review cases changed its activity); make stopped before the top
top_gatesim_02,acrux_rsb,0598e7c,signoff,,,,,,,gatesim alone on the layout of signoff_dry_01 with the current bench (assertions held off until the power-up reset has ended): 24 of 24 pass on the synthesized and final netlists from three random starts and all ones; power figures of both levels renewed with --only power --record (slice 57.15 mW; top 482.9 mW)
release_1_0_02,both,0295e7f,signoff,0.099,0.0,0.012,,0,138306,make signoff from a clean clone in 3886 s to the top's verdict: slice views 9 of 9 and SIGNOFF PASS (29 checks); top views 9 of 9 and 30 checks pass; top FAIL on record alone (virus power 467.64 against 482.90 mW recorded: the top's record had been renewed while each slice counted with its old 59.06 mW; with the slice's 57.15 mW the top is 8 x 1.91 = 15.3 mW lower); make stopped before the own checks; top power renewed with --only power --record on this layout (467.64 mW)
release_1_0_03,both,607da5b,signoff,0.099,0.0,0.012,,0,138306,release 1.0: make signoff from a clean clone in 6431 s; views 9 of 9 at both levels; SIGNOFF PASS rsb_slice (29 passed) and SIGNOFF PASS acrux_rsb (31 passed); every own check passes (scan 0 failing, reset 0 unknown, flat timing setup +73.1 hold +10.6 ps FF, SLVT 1.26%, idle 5.21%, IR at 1.25x 1.96%/2.33%); top virus power 467.6 mW; run record Release 1.0
ci_1_0,both,607da5b,ci,,,,,,,.ci/run from a clean clone with an empty HOME: 9 of 9 steps pass in 1014 s (model-rates, both levels' lock design bench coverage mutants, slice synth place equiv early floorplan check, top early)
final_720d886,both,720d886,signoff,0.099,0.0,0.012,,0,138306,release 1.0 rebuilt by make signoff on the build of release_1_0_03 (layouts reused by content): SIGNOFF PASS rsb_slice (29 passed) and acrux_rsb (31 passed); own checks pass with release_1_0_03's figures; make signoff ended at 5840 s
final_720d886_eco,acrux_rsb,720d886,signoff,0.087,0.0,0.012,,0,138306,release 1.1 ECO on release 1.0's routed top: 985 cells added, 1067 removed, 0 moved, 0 resized, 3254 nets rerouted; SIGNOFF PASS acrux_rsb_eco (31 passed; record written by this run); views 9 of 9; own checks pass (scan 0 failing, reset 0 unknown, flat setup +62.8 ps SS hold +10.6 ps FF, idle 5.22%, IR at 1.25x 1.96%/2.33%); run record Release 1.1
ci_1_1,both,9184556,ci,,,,,,,.ci/run from a clean clone with an empty HOME: 10 of 10 steps pass in 1000 s (model-rates, both levels' lock design bench coverage mutants, eco-bench 118 s, slice synth place equiv early floorplan check, top early)
final_2ffa83e,both,2ffa83e,signoff,0.099,0.0,0.012,,0,138306,release 1.0 rebuilt by make signoff on the build of release_1_0_03 (layouts reused by content): SIGNOFF PASS rsb_slice (29 passed) and acrux_rsb (31 passed); own checks pass with release_1_0_03's figures; make signoff ended at 6224 s beside the ECO
final_2ffa83e_eco,acrux_rsb,2ffa83e,signoff,0.087,0.0,0.012,,0,138306,release 1.1 ECO rebuilt from its patches with the directed saturate run in the bench: 985 cells added, 1067 removed, 0 moved, 0 resized, 3254 nets rerouted; SIGNOFF PASS acrux_rsb_eco (32 passed; record compared, 22 figures equal); saturate passes on the RTL and in 8 gate-level runs (93 to 101 s each); views 9 of 9; own checks pass (scan 0 failing, reset 0 unknown, flat setup +62.8 ps SS hold +10.6 ps FF, idle 5.22%, IR at 1.25x 1.96%/2.33%); run record Release 1.1
ci_1_1b,both,1cd35f8,ci,,,,,,,.ci/run from a clean clone with an empty HOME: 10 of 10 steps pass in 1095 s (model-rates, both levels' lock design bench coverage mutants, eco-bench 130 s with the saturate run, slice synth place equiv early floorplan check, top early)
top_r12_nocure,acrux_rsb,92c73d7,route,0.026,0.0,0.0129,,,,trial settings on this commit, on release 1.0's slice: the router's crosstalk cure off; top places 33694 cells (42832 before): 168 design-repair buffers against 9487 and 889 from placement against 3801; hold buffers 4160; sign-off slack and electrical pass but setup is +26.0 ps at SS on the NACK lanes' input paths; own power check 69.83 mW full load and 3.53 mW idle (71.7 and 3.74 before)
top_r12_hb,acrux_rsb,92c73d7,route,,,,,,,trial settings on this commit: crosstalk cure off and the kit's delay cells freed; 32052 top cells and 2521 hold buffers but the port buffers and some repair buffers became delay cells; rejected
top_r12_margin50,acrux_rsb,92c73d7,route,0.0807,0.0,0.0107,,,,trial settings on this commit: crosstalk cure off and setup repaired to 50 ps; 33918 top cells with 4387 hold buffers; sign-off slack and electrical pass; setup +80.7 ps SS and hold +10.7 ps FF; the router's power recovery at global route was taken back by the router (no area saved)
top_r12_gates,acrux_rsb,92c73d7,route,0.1118,0.0,0.0133,,,,trial settings on this commit: leaf clock gates of six registers or more one size up; tree buffers 1140 to 245 and 32301 top cells; slack electrical and clocks pass; own power check 69.73 mW full load but idle 3.72 mW (3.53 without); reverted
top_r12_holdcells,acrux_rsb,73c7306,route,,,,,,,trial settings on this commit: hold repaired with the kit's delay cells only (setup repair barred from them); 3558 hold cells against 3649; no gain; rejected
top_r12_hold10,acrux_rsb,4a30f3f,route,,,,,,,trial settings on this commit: top hold margin 10 ps instead of 15; 4541 hold buffers against 4387 (fewer at the tree and more at global route); rejected
top_r12_slew55,acrux_rsb,46e3b16,route,,,,,,,trial settings on this commit: top clock tree aimed at 55 ps; tree buffers 895 to 454 but hold buffers 4387 to 5783 and 35039 top cells; rejected
top_r12_untimed,acrux_rsb,46e3b16,route,0.1047,0.0,0.0130,,,,trial settings on this commit: crosstalk cure off, setup margin 50 ps and placement without timing drive; 31265 top cells with 2404 hold buffers and 157 placement buffers; sign-off slack and electrical pass; adopted
slice_r12_spend,rsb_slice,511bd38,route,,,,,,,trial settings on this commit: the router's slack-for-area setting with a 40 ps setup margin; hold buffers 1398 but detailed routing left 6 shorts and extraction stopped; rejected
slice_r12_gates,rsb_slice,511bd38,route,0.0794,0.0,0.0101,,,,trial settings on this commit: leaf clock gates of six registers or more one size up; 24402 cells (24474 before); clock power on the virus 1.668 mW against 1.632; reverted
slice_r12_hold5,rsb_slice,4a30f3f,route,0.0391,0.0,0.0079,,,,trial settings on this commit: slice hold margin 5 ps; 1423 hold buffers against 1565; virus power unchanged (57.155 mW); rejected
slice_r12_slew55,rsb_slice,4a30f3f,route,0.0790,0.0,0.0096,,,,trial settings on this commit: clock tree aimed at 55 ps; 107 tree buffers against 239; slack electrical clocks pass; virus power 57.068 mW (57.154 before) with clock slew 35.6 ps at TT
slice_r12_slew80,rsb_slice,46e3b16,route,0.1128,0.0,0.0101,,,,trial settings on this commit: clock tree aimed at 80 ps; 94 leaf buffers and 1450 hold buffers; slack electrical clocks pass; virus power 57.050 mW with clock 1.535 mW (1.632 before) and clock slew 49.4 ps at TT; adopted
slice_r12_untimed,rsb_slice,32c5b82,route,0.0592,0.0,0.0106,,,,trial settings on this commit: the 80 ps tree and placement without timing drive; 1400 hold buffers 521 design-repair buffers and 94 placement buffers; slack electrical clocks pass; virus power 57.002 mW with clock 1.504 mW and clock slew 52.6 ps at TT; adopted
ci_1_2,both,5248c3b,ci,,,,,,,.ci/run from a clean clone with an empty HOME: 10 of 10 steps pass in 1222 s at low priority beside run final_5248c3b (model-rates, both levels' lock design bench coverage mutants, eco-bench 135 s, slice synth place equiv early floorplan check, top early)
final_5248c3b,both,5248c3b,signoff,0.133,0.0,0.0126,,0,138306,release 1.2: clean make signoff from a fresh clone and an empty build: SIGNOFF PASS rsb_slice (29 passed; setup +59.2 ps SS; 23597 placed cells) and acrux_rsb (31 passed; setup +133.2 ps SS; hold +12.6 ps FF; 31238 placed cells; record 24 of 24); own checks pass (scan 0 of 8 and 0 of 17, reset 0 unknown, flat setup +50.5 ps SS and hold +10.7 ps FF, SLVT 0.86%, full load 67.44 mW and idle 3.59 mW within 68.1 and 3.74, IR at 1.25x 1.98%/2.35%); 5904 s with the ECO beside it
final_5248c3b_eco,acrux_rsb,5248c3b,signoff,0.133,0.0,0.0125,,0,138306,release 1.2 layout: the ECO of release 1.1's change on release 1.2's top: 948 cells added, 817 removed, 0 moved, 0 resized, 2887 nets rerouted; SIGNOFF PASS acrux_rsb_eco (32 passed; record 24 of 24; saturate passes as a phase of reset_both in 8 gate-level runs); views 9 of 9 without warnings; own checks pass (scan 0 of 17, reset 0, flat setup +50.5 ps SS, full load 67.45 mW, idle 3.59 mW, 5.32%, IR at 1.25x 1.98%/2.35%); 31369 placed cells
eco_r12_first,acrux_rsb,82a1fde,signoff,0.1264,0.0,0.0130,,,,first ECO of release 1.1's change on release 1.2's top (trial build): partial sign-off with --record failed power (the virus run at gate level read event counters at 11 where 0 was expected) and a later equiv run failed on all 17 scan outputs; causes: two reused release nets whose gates repair had remapped (fixed in eco/cones.py at bdb812a) and synthesis's constant scan-output drivers left by untimed placement (fixed in the top's scan stitching at 26018fb); run record Release 1.2
record_r12,both,aaa7c4c,signoff,0.1332,0.0,0.0126,,,,partial sign-off runs with --record (placement routing power slack constrained exceptions; size frozen rebuilt equiv for the ECO) on the layouts that the committed flow builds: slice setup +59.2 ps and 57.00 mW, top +133.2 ps, ECO +133.4 ps with equiv 6 of 6; the top's and the ECO's virus power recorded as own cells plus 8 x 57.00 mW (465.15 mW), since a partial top run has no whole slice run; committed at 5248c3b
ci_1_2b,both,fbd4ded,ci,,,,,,,.ci/run from a clean clone with an empty HOME: 10 of 10 steps pass in 1127 s (model-rates, both levels' lock design bench coverage mutants, eco-bench 136 s, slice synth place equiv early floorplan check, top early 98 s)
grade_900_diag,both,5248c3b,signoff,-0.0885,-84.828,0.0107,,,,900 MHz grade diagnosis: release 1.2's routed layouts of run final_5248c3b timed against the grade's constraints by scripts/grade_paths.tcl; setup at SS slice -88.5 ps (475 endpoints in six classes) and top -16.4 ps (19); flat -88.5 ps (3817); hold +10.7 ps FF; run record Release 1.3 diagnosis
top_g900_r12views,acrux_rsb,57126d6,route,0.0515,0.0,,,,,900 MHz top synthesized against 1.111 ns and laid out by the part's flow on release 1.2's slice views (trial clone): partial sign-off slack 35 of 36 with the top's setup +51.5 ps; the one miss is the 800 MHz slice view's own minimum period (-93.4 ps); SLVT 6.14%
slice_g900_01,rsb_slice,42d4595,signoff,0.0400,0.0,0.0100,,0,12479,first 900 MHz slice: synthesis against 1.111 ns and the part's flow; repair after the tree went from -340.6 to +21.6 ps with 2464 threshold swaps; whole sign-off 28 passed and failed only record (no rows yet); SLVT 2.26%; clock slew 52.5 ps TT; virus 62.30 mW; its outline 135.54 x 92.07 um was one row short of the part's
top_g900_01,acrux_rsb,42d4595,signoff,,,,,,138306,900 MHz top on slice_g900_01's views: whole sign-off failed rebuilt (the M9 straps and bumps 0.27 um off the committed bumps because of the slice's shorter outline) and was stopped before drc and mutants with every other check passed; own checks: flat setup +5.3 ps SS and hold +0.3 ps SS and +6.6 ps FF; SLVT 4.61%; scan 0 of 8 and 0 of 17; reset 0; fixed by holding the part's slice outline (80f2126)
record_900,both,80f2126,signoff,0.0357,0.0,0.0082,,0,138306,900 MHz grade with the part's slice outline in build/grade_900: whole runs with --record; SIGNOFF PASS rsb_slice_900 (28 passed; record not applicable) with setup +35.7 ps SS and hold +8.2 ps FF and clock slew 43.5 ps TT and virus 62.26 mW; acrux_rsb_900 29 passed and failed levels (its slice macro named no run of the slice's own) with setup +72.2 ps and hold +12.0 ps; own checks: flat setup +29.7 ps SS and hold +22.8 ps SS and +8.7 ps FF; SLVT 1.34% slice 6.98% top 2.19% all; scan 0 of 8 and 0 of 17; reset 0; idle 4.13 mW of 78.36 mW (5.28%); placed cells 23337 and 33044 (219740 in all)
record_900_power,acrux_rsb,d043856,signoff,,,,,,,900 MHz top with its slice macro naming the grade slice's run: partial run power ir levels with --record; levels passes; virus power 508.71 mW (own 10.63 mW and 8 x 62.26 mW); drop at 1x 1.83% on the worse rail
ci_1_3,both,70def60,ci,,,,,,,.ci/run from a clean clone with an empty HOME: 11 of 11 steps pass in 1091 s beside the 900 MHz grade's signing run (model-rates; both levels' lock design bench coverage mutants; the grade's lock design bench of both levels beside the top's mutants in 587 s; eco-bench 118 s; slice synth place equiv early floorplan check; top early 75 s)
final_800_4f60654,both,4f60654,signoff,0.0592,0.0,0.0106,,0,138306,the 800 MHz part again after the makefiles changed for the 900 MHz grade: make signoff then make eco-layout eco-views eco-signoff eco-checks from a fresh clone into an empty build (6511 s); SIGNOFF PASS rsb_slice (29) acrux_rsb (31; record 24 of 24) acrux_rsb_eco (32; record 24 of 24); every figure of the three reports equals run final_5248c3b's but the RTL simulation's time; own checks as release 1.2 (flat setup +50.5 ps; 67.45 mW; 5.32%; IR at 1.25x 1.98%/2.35%)
final_900_d043856,both,d043856,signoff,0.0357,0.0,0.0082,,0,138306,900 MHz grade: make signoff-900 from a fresh clone into an empty build; SIGNOFF PASS rsb_slice_900 (29; record 23 of 23) and acrux_rsb_900 (31; record 24 of 24; virus 508.71 mW); own checks pass (scan 0 of 8 and 0 of 17; reset 0; flat setup +29.7 ps SS and hold +8.7 ps FF; SLVT 2.19%; idle 5.28%; IR at 1.25x 2.14%/2.53%); then the make failed in the figures (exit 2 at 5274 s) whose scripts read the slice's views at the part's paths; fixed by the grade's figures-900 (881de8e)
final_900_881de8e,both,881de8e,signoff,0.0357,0.0,0.0082,,0,138306,release 1.3: make signoff-900 from a fresh clone into an empty build (exit 0 at 5259 s) then make ir-maps-900 and grade-paths-900; SIGNOFF PASS rsb_slice_900 (29; record 23 of 23; setup +35.7 ps SS; hold +8.2 ps FF; 62.26 mW) and acrux_rsb_900 (31; record 24 of 24; levels on the slice's run; setup +72.2 ps; hold +12.0 ps; 508.71 mW); every figure equals run final_900_d043856's but the RTL simulation's time; own checks: scan 0 of 8 and 0 of 17; reset 0; flat setup +29.7 ps SS and hold +22.8 ps SS and +8.7 ps FF; SLVT 1.34% slice 6.98% top 2.19% all; idle 4.13 of 78.36 mW (5.28%); IR at 1.25x 2.14%/2.53%; placed cells 23337 and 33044 (219740)
ci_1_3b,both,b56f049,ci,,,,,,,.ci/run from a clean clone with an empty HOME: 11 of 11 steps pass in 1028 s (the grade's lock design bench of both levels beside the top's bench coverage mutants)
spare_slice_place_01,rsb_slice,3bc7119+,place,-0.1346,,,,,,first spares in the slice at pitches 20 and 10 um: 31 modules and 465 cells, 2.07% of the placed cells; pitches then 24 and 10 um (22 modules, 330 cells); placement slack as release 1.2's (-133.8 ps before the tree)
spare_top_place_01,acrux_rsb,3bc7119+,place,0.0749,,,,,,first spares at the top at pitches 40 and 15 um: 22 modules and 330 cells, 1.06%; then 32 and 10 um (32 modules, 480 cells); the tie nets took their cells' names, which a netlist reader takes as declared twice (sign-off's power run on the slice stopped), renamed spare_N_low and spare_N_high
record_r14_top_01,acrux_rsb,8d08232+,record,-0.2599,,,,,,partial sign-off with --record on the first top with spares: slack failed, 283 core registers reached from hresetn through gates in which synthesis merged the held-off test-mode bypass of the crossing reset (-260 ps at SS); false path from hresetn into core_clk in functional mode (35a52ed); the run's record was not kept
metal_try_01,acrux_rsb_metal_eco,4a1c8b7+,signoff,,,,,,,partial sign-off of the first metal-only layout (three nets mended from random simulation, 28 spare gates): frozen 14 of 14 and equiv pass; electrical failed (slew 0.354 ns at a far spare fed by an INVxp33); rtl failed, 66 registers differ, since the flag's spare flop had no partner
metal_try_02,acrux_rsb_metal_eco,4a1c8b7+,signoff,-0.5293,,,,,,partial sign-off after the SAT proof and the named flop output: rtl 2 registers differ (the named net was the flop's inverted output); slew over at 57 pins and setup -529 ps through ten spare stages, the spares up to 60 um from the register block
metal_try_03,acrux_rsb_metal_eco,9cfe8d3,signoff,,,,,,,partial sign-off after the denser spares at the register block, the true-output name and nearest binding (five nets mended, 55 gates and one flop, 103 nets): frozen 14 of 14, equiv, rtl, electrical 13 of 13 and slack 36 of 36 pass; the first route had left three end-of-line spacings at two neighbouring spares' pins, mended by an edit without them
ci_1_4,both,9cfe8d3,ci,,,,,,,.ci/run from a clean clone with an empty HOME beside the first signing run: 13 of 13 steps pass in about 1100 s (the metal-only change's bench beside the functional ECO's, and the spare-fault step)
final_r14_9cfe8d3,rsb_slice,9cfe8d3,signoff,,,,,,,first signing run of release 1.4 from a fresh clone: the slice's whole sign-off failed on ir alone (VSS 0.303% at the scheduler against 0.3%); 27 checks passed; the make stopped there
slice_r14_straps6,rsb_slice,9cfe8d3+,signoff,0.0642,0.0,0.0110,,,,the slice with six M5 strap pairs to each pair of register-file columns: partial sign-off ir, slack and routing pass; drop 0.180% VDD and 0.178% VSS (56f25b5)
final_r14_56f25b5,both,56f25b5,signoff,0.1265,0.0,0.0127,,,,second signing run: SIGNOFF PASS rsb_slice (28; drop 0.180%/0.178%); stopped in the top's sign-off, whose exception check found the false path from hresetn matching no path in that top (its synthesis had not merged the bypass), and whose ECO patches (1079 cells; 63 spare gates, 112 nets) no longer matched the committed targets and lists from the layouts before the grid change
ci_1_4b,both,af351be,ci,,,,,,,.ci/run from a clean clone with an empty HOME beside the second signing run: 13 of 13 steps pass in about 1120 s
final_r14_4cd10c1,both,4cd10c1,signoff,0.0642,0.0,0.0110,,0,138306,release 1.4: make signoff's steps from a fresh clone into an empty build with --record at every sign-off and the flows and own checks beside the sign-offs (8554 s); SIGNOFF PASS rsb_slice (28; setup +64.2 ps; drop 0.180%/0.178%; 330 spares) acrux_rsb (30; setup +126.5 ps; hold +12.7 ps; 32058 placed cells with 555 spares; 465.46 mW) acrux_rsb_eco (31; frozen 0 changes; 1095 added 926 removed 3075 rerouted) acrux_rsb_metal_eco (31; frozen base layers and M6 to M9 0 changes; 0 cells added removed moved resized; 112 nets rerouted; 63 spare gates and one flop); own checks pass: scan 0 of 8 and 0 of 17; reset 0; flat setup +55.2 ps SS hold +10.3 ps FF; full load 67.91 mW idle 3.59 mW (5.28%); IR at 1.25x 1.96%/2.32%; spare flop hold +73.8 ps FF slew 20.0 ps TT; record renewed, not compared
ci_1_4c,both,a04c9ac,ci,,,,,,,.ci/run from a clean clone with an empty HOME: 13 of 13 steps pass in about 1040 s (the metal-only change's bench beside the functional ECO's, and the spare-fault step)
xtalk_trial_r12,acrux_rsb,5248c3b,trial,,,,,,,make crosstalk-trial's script on a scratch copy of release 1.2's routed top (run final_800_4f60654's build): the repair with the crosstalk cure adds 4094 buffers on 3732 released nets; taken back, the copy's cells and connections unchanged; no report-only mode exists in the router or the timer
xtalk_trial_r14,acrux_rsb,4cd10c1,trial,,,,,,,make crosstalk-trial on a scratch copy of release 1.4's routed top (run final_r14_4cd10c1's build): 4138 buffers on 3801 released nets, worst fetch2_data[29] with 31.5 of 38.7 fF coupled; taken back
eco_checks_r14_again,acrux_rsb_eco,4cd10c1,checks,,,,,,,make eco-check-layout again from run final_r14_4cd10c1's clone after the run, since its power run had met the ECO layout being rewritten: scan 0 of 17, reset 0, flat setup +55.2 ps SS and hold +10.3 ps FF, 67.91 mW, idle 3.59 mW (5.29%)
macro_power_r14,rsb_slice,de730f0,signoff,,,,,,,make slice-final then signoff run signoff/rsb_slice.toml --only power: slice layout as release 1.4's (57.051 mW on the virus against 57.0507 in final_r14_4cd10c1); macro_power_mw 52.271 for the twelve register files, each its view's 3.152 to 3.164 mW (mean 3.156) and the configuration's 1.2 mW, so 4.356 mW each and 418.2 mW for the 96 of the block
macro_power_900,rsb_slice_900,de730f0,signoff,,,,,,,make slice-final-900 then signoff run signoff/rsb_slice_900.toml --only power: the grade slice as the current flow builds it (with spares; 62.234 mW on the virus against release 1.3's 62.260); macro_power_mw 56.783, each register file its view's 3.527 to 3.541 mW (mean 3.532) and 1.2 mW, so 4.732 mW each and 454.3 mW for the 96 of the block
ci_docs_8933394,both,8933394,ci,,,,,,,.ci/run from a clean clone with an empty HOME on a new machine: 13 of 13 steps pass in about 1340 s (installs from empty caches)
ci_docs_75cda3b,both,75cda3b,ci,,,,,,,.ci/run from a clean clone with an empty HOME again, with nothing else running: 13 of 13 steps pass in 1307 s; ci-bench-slice 264 s and the top and grade benches 661 s, against 213 and 641 s in ci_docs_8933394, over the aim of 20 minutes on this machine
