run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
r01_baseline_12,2026-12-22,placement,-0.029,-0.029,-0.529,26018,,803195,committed flow at 12 beams; channels 3530/4364/4425/3812; register names only in the fences
r02_module_names,2026-12-22,placement,-1.391,-186.915,-0.624,19004,,,module paths across borders; bank logic in channels; ingress and egress bands; arbiter moved to the top level; area not kept
r03_kept_borders,2026-12-22,placement,-1.280,-18.238,-0.586,13468,,,synthesis keeps module borders; crossing counter fails; area not kept
r04_read_registers,2026-12-22,placement,-1.045,-14.261,-0.475,2898,,,read-data registers fixed at their A_DOUT pins; ties join their channel; area not kept
r05_mouth_cones,2026-12-22,placement,-0.593,-8.829,-0.435,22,,,mouth registers with the cells that feed them alone at the mouths; only buffers join by loads; area not kept
r06_west_mouth_box,2026-12-22,placement,-0.850,-10.828,-0.535,28,,,write-data registers and multiplexers in a box at the west mouth; area not kept
r07_crossing_box,2026-12-22,placement,-0.336,-0.336,-0.567,27,,,configuration crossing in a box by the north-east corner; area not kept
r08_spread_after_repair,2026-12-22,placement,-2.653,-107.287,-0.544,111,,,failed: placement spread again after the last repair tore buffer trees apart; taken back
r09_join_in_place,2026-12-22,placement,0.433,0,-0.589,80,,,buffers join a region only where they stand; fence over the side halos; area not kept
r10_final_overflow,2026-12-22,placement,0.340,0,-0.588,40,,806664,final spreading to 3% overflow
r11_clock_tree,2026-12-22,repair,0.020,0,0.101,,,,tree without regions (1372 buffers; 1.48 to 1.58 ns); macro branch 0.96 to 1.21 ns early; repair in 4 scenes after the shift fix
r12_shift_scan_enable,2026-12-22,route,,,,120,0,840661,routed clean; scan_en false paths; sign-off: parasitics of the macro branch; port buffers; crossings without bound
r13_stage_checks,2026-12-22,checks,,,,,,,macro; supply; constraint and endpoint checks each seen to fail on a spoiled input
r14_first_signoff,2026-12-22,signoff timing,0.578,0,0.016,44,0,,one shift clock; apb tree delayed to the core mean; outputs buffered; sign-off fails only 8 scan-input buffers
r15_routed,2026-12-22,signoff timing,0.852,0,0.103,6,0,841551,scan inputs buffered; Metal3 30% and Metal5 and TopMetal1 0% held back; sign-off timing and electrical pass (func slow setup +1.745)
r16_signoff,2026-12-22,signoff,0.852,0,0.103,6,2,841551,whole sign-off run s2 of the r15 layout rebuilt at commit 5be9602: crossings (three memory-test inputs in the shift entry); DRC NW.b1 twice at the flipped first rows of channels 0 and 2; no record yet
r17_pin_halo,2026-12-22,signoff,0.998,0,0.070,5,0,843625,pin-edge halo 3.0 um for NW.b1; column 1 um down; outline frozen; whole sign-off run s3 fails only the missing record
r18_signoff,2026-12-22,signoff,0.998,0,0.070,5,0,843625,clean checkout of a7bc0a6 rebuilt to GDS in 2 minutes; whole sign-off run s4 with --record: SIGNOFF PASS
r18_make_signoff,2026-12-22,signoff,0.998,0,0.070,5,0,843625,make signoff from a clean checkout of 8e96bd9 (run s5): SIGNOFF PASS with the record check
r19_mouth_overflow,2026-12-22,route,1.308,0,0.068,3,0,829920,repair ties moved to their loads in the channel; one cut a layer in the stripe-to-rail stacks; overflow 5 to 3 (global-route slack of the clock-gated netlist)
r20_clock_gating,2026-12-22,placement,,,,,,,eight more clock gates (5124 of 7933 flops gated); testbench at 12 and 16 beams; mutants 100%; placed netlist equivalent
r21_view_readback,2026-12-22,handoff,,,,,,,hand-off views of the s5 layout read back at a top: every port group positive at slow and fast; differences to sign-off explained
r22_signoff_s6,2026-12-22,signoff,1.531,0,0.072,3,0,829920,whole sign-off run s6 of commit e044a36: sdc fails on the memory-test request inputs in shift
r22_signoff_s7,2026-12-22,signoff,1.531,0,0.072,3,0,829920,whole sign-off run s7 of commit 324dcfb with --record: SIGNOFF PASS; power 52.36 mW
r23_handoff,2026-12-22,signoff,1.531,0,0.072,3,0,829920,"make signoff from a clean checkout of baf72d4 (run s8): own checks, hand-off views read back, SIGNOFF PASS with the record check"
r24_release,2026-12-22,signoff,1.531,0,0.072,3,0,829920,signoff run --release on the s8 layout (run s9): SIGNOFF PASS with nothing open
r24_release_s10,2026-12-22,signoff,1.531,0,0.072,3,0,829920,"make signoff from a clean checkout of the release commit 3e56232 (tag v1.0, run s10): SIGNOFF PASS with the record check"
r25_global_route_s11,2026-12-22,signoff,1.766,0,0.075,0,0,831325,whole sign-off run s11 of commit 933a447 with --record: SIGNOFF PASS; global route without overflow; power 52.26 mW
r26_release_s12,2026-12-22,signoff,1.766,0,0.075,0,0,831325,"make signoff from a clean checkout of 5908ed0 (run s12): own checks, hand-off views read back, SIGNOFF PASS with the record check"
r26_release_s13,2026-12-22,signoff,1.766,0,0.075,0,0,831325,signoff run --release on the s12 layout (run s13): SIGNOFF PASS with nothing open
r26_release_s14,2026-12-22,signoff,1.766,0,0.075,0,0,831325,"make signoff from a clean checkout of the release commit c57f74a (tag v1.1, run s14): SIGNOFF PASS with the record check"
r27_bta16_layout,2026-12-22,global_route,1.646,0,0.083,0,,,bta16 first layout (flow of d843986) on 8 threads: both global routes without overflow; seeds 2/3/4 on 4 threads also 0/0/0; detailed routing 0 violations
r28_bta16_signoff_s15,2026-12-22,signoff,1.886,0,0.087,0,0,947291,whole sign-off of bta16 on the first layout in the working tree (run s15): SIGNOFF FAIL on mutants (bench reset check) and electrical (fanout 10 in shift) and record
r28_bta16_signoff_s16,2026-12-22,signoff,1.858,0,0.083,0,0,947295,whole sign-off run s16 of bta16 on a clean checkout of d843986 with --record: SIGNOFF PASS; power 66.19 mW
r28_bta16_signoff_s17,2026-12-22,signoff,1.858,0,0.083,0,0,947295,signoff run --release of bta16 on the s16 layout (run s17): SIGNOFF PASS with nothing open
r29_release_s18,2026-12-23,signoff,1.858,0,0.083,0,0,947295,make signoff from a clean checkout of 872e6b1 (run s18): both builds rebuilt (same DEFs as s11 and s16); own checks and views read back; SIGNOFF PASS for bta (setup 1.766; hold 0.075) and bta16 with the record check
r29_release_s19,2026-12-23,signoff,1.858,0,0.083,0,0,947295,make signoff from a clean checkout of the release commit 88a40dc (tag v1.2; run s19): same DEFs; SIGNOFF PASS for bta and bta16 with the record check; CI 8 min 2 s on the tag
r30_eco1_s20,2026-12-23,signoff,1.765,0,0.075,0,0,832862,signoff run --record of bta_eco1 on a clean checkout of a38df51 (run s20): SIGNOFF OPEN with 30 checks passing and equiv open (DROPPED bits undecided against the patched netlist); 91 cells added; 0 moved or removed; 202 nets rerouted
r30_eco1_s21,2026-12-23,signoff,1.495,0,0.083,0,0,948897,signoff run --record of bta16_eco1 on a clean checkout of a38df51 (run s21): SIGNOFF OPEN with 30 checks passing and equiv open; 91 cells added; 0 moved or removed; 203 nets rerouted
r30_eco1_s23,2026-12-23,signoff,1.765,0,0.075,0,0,832862,signoff run --release of bta_eco1 on the s20 layout (run s23): SIGNOFF FAIL on equiv alone with 31 checks passing
r30_eco1_s22,2026-12-23,signoff,1.495,0,0.083,0,0,948897,make -j2 signoff from a clean checkout of 8367d06 (run s22) in 58 min: bta and bta16 SIGNOFF PASS with the DEFs of release 1.2; bta_eco1 and bta16_eco1 SIGNOFF OPEN (equiv) with the DEFs of s20 and s21; own equivalence EQUIVALENT on both ECO levels
r30_eco1_s24,2026-12-23,signoff,1.495,0,0.083,0,0,948897,make -j2 signoff from a clean checkout of 67860c6 (run s24) in 60 min: same four DEFs and verdicts as s22 (bta and bta16 SIGNOFF PASS; ECO levels SIGNOFF OPEN on equiv); CI 845 s beside it
r31_revb_rb0_bta16,2026-12-23,final,1.745,0,0.099,0,0,,gated RTL of dd21c31 on the released flow (4 threads); power check 33.18 mW; slack check setup/hold shown
r31_revb_rb0_bta,2026-12-23,final,1.175,0,0.112,0,0,,gated RTL of dd21c31 on the released flow (4 threads); power check 24.91 mW
r31_revb_rb2_bta16,2026-12-23,global_route,1.217,0,0.066,0,0,,spare clusters and decap (76fc56a); own checks and spoiled inputs pass; 111565 decap cells
r31_revb_rb2_bta,2026-12-23,global_route,1.666,0,0.046,0,0,,spare clusters and decap (76fc56a); own checks and spoiled inputs pass; 106895 decap cells
r31_revb_seeds_bta,2026-12-23,global_route,1.084,0,0.083,1,,,placement seeds 2/3/4 of 76fc56a: overflow 1 (Metal1)/0/0; setup 1.084/1.629/1.383; hold 0.083/0.065/0.070
r31_revb_seeds_bta16,2026-12-23,global_route,1.202,0,0.071,0,,,placement seeds 2/3/4 of 76fc56a: overflow 0/0/0; setup 1.462/1.618/1.202; hold 0.079/0.082/0.071
r31_revb_s25_bta16,2026-12-23,signoff,1.619,0,0.102,0,0,862023,make -j2 signoff SIGNOFF_FLAGS=--record on a clean checkout of 43c772a (run s25): SIGNOFF FAIL on crossings (clear handshake unlisted); 29 checks pass; power 33.75 mW
r31_revb_s25_bta,2026-12-23,signoff,1.741,0,0.095,0,0,750356,run s25: SIGNOFF FAIL on crossings and electrical (fanout 10 on two scan-enable nets in shift); 28 checks pass; power 25.76 mW
r31_revb_s26r_bta16,2026-12-23,signoff,1.619,0,0.102,0,0,862023,signoff run --record on the layout of run s26 (make -j2 signoff on a clean checkout of f2a550c): SIGNOFF PASS with 30 checks; 33.75 mW (clock 7.40); IR 0.225%
r31_revb_s26r_bta,2026-12-23,signoff,1.705,0,0.093,0,0,750374,signoff run --record on the layout of run s26: SIGNOFF PASS with 30 checks; 25.79 mW (clock 6.09); IR 0.233%
r31_revb_s27,2026-12-23,signoff,1.619,0,0.093,0,0,,make -j2 signoff SIGNOFF_FLAGS=--release in the s26 clone at 91c5290 (28 min): SIGNOFF PASS bta and bta16 under the release bars with 31 checks each (record 20 of 20); CI 696 s on f2a550c
r32_eco2_s28_bta_eco2,2026-12-24,eco,1.705,0,0.093,0,0,750374,ECO 2 on the final layout of bta (run s28 at 2371160): spare_25 flop and mux wired in; 5 nets rerouted on Metal1-Metal4; held check PASS; frozen 11/11; strobe input setup 3.087 -> 2.730 ns
r32_eco2_s28_bta16_eco2,2026-12-24,eco,1.619,0,0.102,0,0,862023,ECO 2 on the final layout of bta16 (run s28): spare_25 flop and mux; 5 nets rerouted; held check PASS; frozen 11/11; strobe input setup 2.976 -> 2.606 ns
r32_eco2_s29,2026-12-24,signoff,,,,,,,make -j4 signoff SIGNOFF_FLAGS=--record on a clean checkout of 6caea4a: all four levels to GDS; own checks; views; ECO bench; base DEFs equal release 2.0; own equivalence EQUIVALENT on both ECO levels; sign-off step killed for memory (four at once)
r32_eco2_s29r_bta_eco2,2026-12-24,signoff,1.705,0,0.093,0,0,750374,signoff run --record on the layout of s29: SIGNOFF PASS with 31 checks; 25.79 mW; IR 0.233%; cells added/removed/moved/resized 0; nets rerouted 5
r32_eco2_s29r_bta16_eco2,2026-12-24,signoff,1.619,0,0.102,0,0,862023,signoff run --record on the layout of s29: SIGNOFF PASS with 31 checks; 33.75 mW; IR 0.225%; cells added/removed/moved/resized 0; nets rerouted 5
r32_eco2_s30,2026-12-24,signoff,1.619,0,0.093,0,0,,signoff run --release on the ECO layouts of s29 at f85852b: SIGNOFF PASS bta_eco2 and bta16_eco2 under the release bars with 32 checks each (record 20 of 20)
r32_eco2_s31_bta,2026-12-24,signoff,1.705,0,0.093,0,0,750374,make -j2 signoff SIGNOFF_FLAGS=--release on a clean checkout of 28e1f6a: SIGNOFF PASS with 31 checks (release bars); final DEF equal to release 2.0
r32_eco2_s31_bta16,2026-12-24,signoff,1.619,0,0.102,0,0,862023,same run: SIGNOFF PASS with 31 checks (release bars); final DEF equal to release 2.0; 33.75 mW
r32_eco2_s31_bta_eco2,2026-12-24,signoff,1.705,0,0.093,0,0,750374,same run: SIGNOFF PASS with 32 checks (release bars; record 20 of 20); final DEF equal to s28; own equivalence EQUIVALENT; cells added/removed/moved/resized 0; nets rerouted 5
r32_eco2_s31_bta16_eco2,2026-12-24,signoff,1.619,0,0.102,0,0,862023,same run: SIGNOFF PASS with 32 checks (release bars; record 20 of 20); final DEF equal to s28; own equivalence EQUIVALENT; 33.75 mW; IR 0.225%
r33_revc_t0_bta16_8333,2026-12-24,placement,-0.294,,,,,,release 2.1 bta16 placed database timed by path class at 8.333 ns with ideal clocks; other class 27 failing
r33_revc_t0_bta16_625,2026-12-24,placement,-2.377,,,,,,same database with the constraints at 6.25 ns; plan -1.48 (339) arbitration -1.665 (390) fan-out -0.275 loss sum -0.403
r33_revc_t1_bta16_160,2026-12-24,placement,-0.942,-3.254,,0,,,RTL of 578f03b synthesized and placed for 6.25 ns; plan lookup the one failing class (13); 27742 cells; 51.6% utilization
r33_revc_t2_bta16_160,2026-12-24,routed,0.259,0,0.081,0,,,t1 routed with the fanout-split fix; signoff slack 39/39 and electrical 19/19
r33_revc_s33_bta16_160,2026-12-24,routed,0.589,0,0.079,0,,,fixed RTL from a clean checkout of a91fc7b; own checks pass; clocks check 13/13; views read back pass; 29538 cells; 52.2% utilization; overflow 0 also at seeds 2 3 4
r33_revc_c33,2026-12-24,ci,,,,,,,CI on a91fc7b passed in 904 s beside run s33
r34_reset_s34,2026-12-25,signoff,,,,,,,make -j3 signoff --record of a6c03cc (core side mended); three sign-offs at once filled 47 GB and were stopped during DRC
r34_reset_s35_bta,2026-12-25,signoff,1.628,0,0.086,0,0,762961,make -j2 signoff --record of 6ac40f7; SIGNOFF PASS 30 checks; 26.78 mW; IR 0.200%
r34_reset_s35_bta16,2026-12-25,signoff,2.125,0,0.083,0,0,878438,same run; SIGNOFF PASS 30 checks; 34.62 mW (goal 46); IR 0.252%
r34_reset_s35_bta16_160,2026-12-25,signoff,0.729,0,0.073,1,0,897794,same run at 6.25 ns; SIGNOFF OPEN 26 passed (locked clear run); 46.36 mW; IR 0.428%; overflow 1 track Metal2
r34_reset_g35_bta16_160,2026-12-25,global_route,,,,0/1/8,,,final global route at placement seeds 2 3 4 on 6ac40f7
r34_reset_c35,2026-12-25,ci,,,,,,,CI on e9109eb passed in 669 s beside run s35
r34_reset_s35r,2026-12-25,signoff,,,,,,,signoff run --release of bta and bta16 on the layouts of s35 with its record committed; SIGNOFF PASS 31 checks each
r34_reset_d52_bta16_160,2026-12-25,global_route,0.662,,0.067,0/0/0/0,,,placement density 0.52 for bta16_160 alone; final global route at the flow's seed and seeds 2 3 4
r34_reset_s36_bta16_160,2026-12-25,signoff,0.768,0,0.093,0,0,885846,make signoff-bta16_160 --record of d20f2c1; SIGNOFF OPEN 26 passed (locked clear run); 45.82 mW; IR 0.272%; footprint PASS
r34_reset_c36,2026-12-25,ci,,,,,,,CI on 491e906 (bta16_160 at density 0.52) passed in 575 s beside three sequential proofs
r34_reset_p2,2026-12-25,equivalence,,,,,,,sequential proofs of 33705ae 4d34b7d 9bc71b8 against 578f03b at bta16 with 3600 s budgets: all INCONCLUSIVE (exit 2)
