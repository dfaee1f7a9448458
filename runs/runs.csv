run,date,commit,stage reached,core WNS ps,core TNS ps,worst hold ps,overflow,DRC count,cell area um2,notes
place_depth32,2026-12-20,6ab4e2c,detailed placement,49.3,0,,190,,3842.0,first placement of the full RTL at tracker depth 32; 20593 placed cells; trial global route 190 tracks of overflow under the bank band
sizing_trials,2026-12-20,6ab4e2c,synthesis,,,,,,,tracker depth 16 24 32 40 give 15231 16330 17558 18941 cells; depth 40 chosen; see sizing.rst
cts_taps_after_tree,2026-12-20,4efd794,clock tree,29.1,0,1.7,,,4367.5,trial flow/cts.tcl; SRAM clock buffers tapped from the built tree; SRAM arrivals 267 to 357 ps; see cts_sram_clocks.rst
cts_buffers_before_tree,2026-12-20,4efd794,clock tree,99.2,0,5.1,,,4323.6,trial flow/cts.tcl; one buffer per SRAM before the tree; SRAM arrivals 321 to 347 ps; see cts_sram_clocks.rst
grt_as_placed,2026-12-20,4efd794,global route,,,,316,,,trial; 25% reserve on M2 to M7; overflow at the mouth of the bank 2 and 3 channel; see grt_bank_band.rst
grt_strip_density,2026-12-20,4efd794,global route,152.9,0,6.1,9,,,trial; strip under the banks at 40% and target density 0.5; M2 0.2 M3 0.15 above 0.1; see grt_bank_band.rst
route_1,2026-12-20,e01c207,GDS,117.3,0,5.9,0,0,4529.0,working-tree netlist of 17376 cells; sign-off slack electrical clocks passed; DRC count is the detailed router's; see route_1.rst
signoff_1,2026-12-20,7ddb2e6,sign-off,107.1,0,2.5,0,1965,4582.1,clean checkout; SIGNOFF FAIL; drc fails on M7.W.2 at the grid's via stacks; see signoff_1.rst
pdn_split_cuts,2026-12-20,04893cc,detailed route,,,,0,179175,,trial flow/pdn.tcl with -split_cuts {M7 0.114}; router check found end-of-line faults on the grid's M6 pieces; see pdn_via_stacks.rst
pdn_columns_5,2026-12-20,04893cc,sign-off layout checks,,,,0,3709,,trial flow/pdn.tcl with -max_columns 5; M7.W.2 gone; M5.W.3 markers; see pdn_via_stacks.rst
pdn_columns_6,2026-12-20,04893cc,sign-off layout checks,106.4,0,3.3,0,0,5063.0,trial flow/pdn.tcl with -max_columns 6; drc lvs grid routing passed; timing is the flow's own; IR not run; see pdn_via_stacks.rst
signoff_2,2026-12-20,dd1dfec,sign-off,120.6,0,5.4,0,2031,4988.5,clean checkout with the bench; SIGNOFF FAIL on drc (grid via stacks) ir (VSS 3.19%) and a stale pending row; see signoff_2.rst
ci_c51227c,2026-12-20,c51227c,detailed placement,9.0,0,,,,3887.3,CI from a clean clone at depth 40; 22412 placed cells; equivalence pass; early sign-off PARTIAL with sdc constrained exceptions placement passing; see eq_depth40.rst
pdn_ir_fifo_a650db9,2026-12-20,5a18580,sign-off layout and timing checks,82.0,0,4.2,0,0,5067.5,grid change of 5a18580 in a clone of a650db9; VDD 2.26% VSS 2.05%; drc lvs grid ir power routing placement macros slack clocks electrical passed but for two stale pending rows; see pdn_ir_fifo.rst
pdn_ir_fifo,2026-12-20,5a18580,sign-off layout and timing checks,109.8,0,4.9,0,0,5010.8,grid change of 5a18580 on 194a4d0; VDD 2.26% VSS 2.05%; drc lvs grid ir power routing placement macros slack clocks electrical passed; see pdn_ir_fifo.rst
scan_gate_order,2026-12-20,6520458,sign-off layout and timing checks,81.1,0,6.1,0,0,4722.0,flow/scan_stitch.tcl orders each chain by clock gate on 194a4d0 with the grid of 5a18580; hold buffers 8377 to 4855; 28286 placed cells; twelve sign-off checks and the project's scan floorplan and final checks passed; see scan_gate_order.rst
signoff_3,2026-12-20,5a18580,sign-off,109.8,0,4.9,0,0,5010.8,clean checkout; SIGNOFF PASS; IR 2.26%; project checks all pass; see signoff_3.rst
signoff_4,2026-12-20,2b2976d,sign-off,81.1,0,6.1,0,0,4722.0,clean checkout; SIGNOFF PASS with 27 checks passed; scan order of scan_gate_order on the design of signoff_3; VDD 2.25% VSS 2.05%; project checks passed; see signoff_4.rst
hold_misses_only,2026-12-20,424a708,GDS,66.4,0,0.6,0,0,,trial flow/cts.tcl and flow/global_route.tcl; hold repair mends only the ends that miss on both stages; 3003 and 99 hold buffers; flow's own timing; see hold_classes.rst
ready_gate_path,2026-12-20,424a708,sign-off timing checks,141.3,0,5.0,0,0,4704.6,trial flow/cts.tcl and flow/global_route.tcl; input buffers fixed through the clock-tree placement and hold repair with a setup margin; slack electrical passed; hold 4.995 ps under the 5 ps kept; see ready_gate_path.rst
hold_trim,2026-12-20,424a708,GDS,106.7,0,0.5,0,0,4579.8,trial flow/global_route.tcl on the change of hold_classes; hold buffers beyond need given back down to 12 ps; 1210 removed; flow's own timing; see hold_classes.rst
sram_level_up,2026-12-20,424a708,GDS,117.8,0,5.2,0,0,4718.5,trial flow/cts.tcl on the change of hold_classes; 15 SRAM clock buffers one level up the tree; 4595 hold buffers; flow's own timing; see hold_classes.rst
hold_classes,2026-12-20,9ee0346,sign-off,111.8,0,5.8,0,0,4678.1,make signoff of the change on 424a708 in a clone; SIGNOFF PASS with 27 checks passed; project checks passed; hold buffers 4855 to 4192; 27663 placed cells; see hold_classes.rst and ready_gate_path.rst
eco_a,2026-12-20,975a170,ECO global route,-84.3,,6.1,,,,ECO on the database of signoff_4; index check held in the east channel; every load of the doorbell flop on the gated doorbell; 218 cells; GR estimate; see eco_layout.rst
eco_b,2026-12-20,975a170,ECO final,-13.3,,2.4,0,0,,check placed by its pins; slot count keeps the ungated doorbell with two gates cloned; flow's extraction; see eco_layout.rst
eco_c,2026-12-20,975a170,ECO final,36.5,0,0.8,0,0,,gated doorbell synthesised for 40 fF at 680 ps; flow's extraction; see eco_layout.rst
eco_e,2026-12-20,68ad737,ECO final,36.5,0,6.5,0,0,,repair stage with hold margin 4 ps (95 hold buffers and 32 resized; margin 6 ps took 242 and 65 in eco_d); partial sign-off failed equivalence on the slot count; see eco_layout.rst
eco_f,2026-12-20,348ae8d,ECO sign-off,30.2,0,4.0,0,0,4758.5,row bits 48 to 50 tapped; make eco-eq EQUIVALENT; sign-off FAIL on parasitics power ir (unescaped register names) and record; 26 checks passed; 0.11% of frozen cells resized; see eco_layout.rst
scan_shift_simulator,2026-12-20,81a7f38,project scan check,,,,,,,scan shift of the 16 chains of signoff_4's netlist in the team's simulator; SCAN PASS in 547 cycles; failing case fails on chain 9; 3.0 s against 17.5 s; see scan_shift_simulator.rst
handoff_views,2026-12-20,bf24d90,views,80.2,0,6.0,,,,hand-off constraints written from the final session and read back with the netlist at both corners; abstract models and pin order read back; views-case fails as it must; see handoff_views.rst
fabric_reset_case,2026-12-20,7c3d36b,bench,,,,,,,one-change faults of the fabric-reset rule not visible at 1.176 ns; sharper sweep; two faults fail at 6.0 ns; real RTL passes all runs in both simulators; see fabric_reset_case.rst
signoff_5,2026-12-20,197f179,sign-off of vfe and vfe_eco,111.8,0,5.8,0,0,4678.1,clean checkout; SIGNOFF PASS vfe (28 checks) and vfe_eco (28 checks; setup +30.6 ps; 241 cells added; 8 resized; 0 moved); project checks passed on both; see signoff_5.rst
signoff_6,2026-12-20,56d3749,sign-off of vfe and vfe_eco,111.8,0,5.8,0,0,4678.1,clean checkout beside the lock; SIGNOFF PASS vfe (29 checks) and vfe_eco (30 checks; setup +55.9 ps; hold +4.8 ps; 15 of 27663 frozen cells moved or resized); project checks and eco macro check passed on both; release 1.0; see signoff_6.rst
release_1,2026-12-20,56d3749,release sign-off of vfe and vfe_eco,111.8,0,5.8,0,0,4678.1,signoff run --release on the builds of signoff_6; SIGNOFF PASS vfe (30 checks) and vfe_eco (31 checks); record check within 2%; make eco-eq EQUIVALENT; see release_1.rst
eco_g,2026-12-21,a6d8470,ECO final,42.2,0,5.4,0,0,,new flops on the nearest leaf within 8 ps of their partners' clock at SS and FF; slot count +42.9 and write data +42.2 in the flow's reading; see eco_respin.rst
eco_h,2026-12-21,e56655e,ECO sign-off slack and clocks,73.7,0,5.8,0,0,,index check on its own copy of the row; correction through fewer gates; synthesis at the frozen layout's arrivals; weighted placement; write data +173.8 and slot count +64.8 in the flow; clock skew 33.0 ps; see eco_respin.rst
eco_i,2026-12-21,48ba4af,ECO sign-off slack and clocks,113.2,0,5.8,0,0,,fan-in of the flops that inserted cells drive repaired to 105 ps with other cells held; 24 resized and 9 buffers added; clock skew 33.0 ps; make eco-eq EQUIVALENT; see eco_respin.rst
eco_j,2026-12-21,e56655e,ECO final,45.2,0,5.4,0,0,,trial on e56655e, dropped: slot count bits 0 and 1 taken ahead of the reset term; flow's timing; see eco_respin.rst
eco_k,2026-12-21,48ba4af,ECO final,94.8,0,5.4,0,0,,trial on 48ba4af, dropped: one index check for each row source chosen at the end; 694 cells from synthesis; write data +98.7; make eco-eq INCONCLUSIVE (exit 2); see eco_respin.rst
eco_bench_checks,2026-12-21,f88437d,bench,,,,,,,ECO bench steps firmware_race and dropped_timing; wrong expectation and two RTL faults each fail; partial sign-off of vfe_eco 5 of 5 passed with mutants 30 of 30 and 20 of 20; see eco_bench_checks.rst
signoff_7,2026-12-21,4b07488,sign-off of vfe and vfe_eco,111.8,0,5.8,0,0,4678.1,clean checkout beside the lock in 41 min on 8 threads; SIGNOFF PASS vfe (29 checks) and vfe_eco (30 checks; setup +113.2 ps; hold +5.8 ps; clock skew 33.0 ps; 26 of 27663 frozen cells moved or resized); frozen DEF netlist and SPEF byte-identical to signoff_6; project checks and eco macro check passed on both; release 1.1; see signoff_7.rst
release_1_1,2026-12-21,4b07488,release sign-off of vfe and vfe_eco,111.8,0,5.8,0,0,4678.1,signoff run --release on the builds of signoff_7; SIGNOFF PASS vfe (30 checks) and vfe_eco (31 checks); record check within 2%; make eco-eq EQUIVALENT; see release_1_1.rst
eco_l,2026-12-21,3d5e2b7,ECO repair setup passes,91.3,0,,,,,trial on 3d5e2b7 in a scratch folder: the repair stage's two setup passes on a copy of the ECO's routed database of release 1.1 on 8 threads; as written remap7716 went from XOR2x2 to XOR2x1 in the second pass; with buffering also barred it kept x2 and 8 cells were upsized with no buffer added; slot count +91.3 ps against 105.2 in eco_i; see eco_respin.rst
metal_a,2026-12-21,3d5e2b7,metal revision final,97.1,0,5.4,0,0,4733.4,first metal-only layout (scripts not committed in this form): the ECO's gated doorbell ANDed at its driver by a spare 67.6 um away; write data +97.1 ps in the flow against +173.7 in the ECO; 521 ps of slew on the register's 190 um wire to the doorbell cluster; 9 spares; 28 nets touched; see metal_revision.rst
metal_b,2026-12-21,a291bb5,sign-off of vfe_metal,112.9,0,5.8,0,0,4733.4,the write data's critical AND2 gated at its other input and the long wire buffered; 11 spares (7 CSR and 4 doorbell) with 27 and 34 left; 0 cells added removed moved or resized; 33 nets routed again; flow +105.2 ps setup +5.4 ps hold; full sign-off passed all checks but the record (no --record); clock skew 32.9 ps; make metal-eq INCONCLUSIVE under the spare's name and EQUIVALENT with the register's name (174a45f); see metal_revision.rst
metal_bench_checks,2026-12-21,5eee90b,bench,,,,,,,metal bench steps disable_reset disable_traffic disable_timing disable_lagging_consumer disable_resets; twelve runs pass in both simulators; faults metal_early and metal_late each fail disable_timing; partial sign-off of vfe_metal 5 of 5 passed with mutants 30 of 30 and 20 of 20 and coverage 709 of 713 lines and 318 of 322 branches; see metal_revision.rst
signoff_8,2026-12-21,2d40c83,sign-off of vfe vfe_eco and vfe_metal,111.8,0,5.8,0,0,4678.1,clean checkout beside the lock in 74 min on 8 threads; SIGNOFF PASS vfe (29 checks) vfe_eco (30) and vfe_metal (30; setup +112.9 ps; hold +5.8 ps; clock skew 32.9 ps; 0 cells changed; 33 nets routed again; frozen check keeps clock tree and base layers); frozen and ECO DEF netlist and SPEF byte-identical to signoff_7 and metal to metal_b; project checks passed on all three; make eco-eq and make metal-eq EQUIVALENT; release 1.2; see signoff_8.rst
release_1_2,2026-12-21,2d40c83,release sign-off of vfe vfe_eco and vfe_metal,111.8,0,5.8,0,0,4678.1,signoff run --release on the builds of signoff_8; SIGNOFF PASS vfe (30 checks) vfe_eco (31) and vfe_metal (31); record check within 2%; make eco-eq and make metal-eq EQUIVALENT in signoff_8; see release_1_2.rst
speed_released_1ghz,2026-12-21,9c4490c,timing of the released final and placed databases at 1.000 ns,-69.2,-683.2,,,,,the metal revision's final database of signoff_8 timed at SS with its SPEF under the 1 GHz grade's constraints: 36 failing endpoints (mbox_out_ready 11 to -69.2 ps; mbox_in_valid 6 to -53.1; index check into the queue write data 17 to -16.5; a clock-gate enable -12.2; a tracker adder -4.4); shift none; the frozen placed database 577 failing to -222.7 ps (bank write data); see speed_released_1ghz.rst
speed_a,2026-12-21,90ba69c,GDS with partial sign-off,35.1,0,-4.9,0,,,the metal revision's RTL through the unchanged flow under the grade's constraints (constraints and sources later committed in 58960b4 and a033488); placement -117.4 ps with 68 failing (bank read mux gate placed 220 um west: placement not timing-driven); flow final +35.0/-3.2 ps; sign-off timing and frozen: setup +35.1 ps and hold -4.9 ps at two FIFO read enables; see speed_layout.rst
speed_b,2026-12-21,57d7e95,GDS,30.9,0,6.1,0,0,,the grade's database: placement by timing (speed/flow_settings.tcl); placement -49.5 ps (21); flow final +30.9/+6.1 ps; 28051 placed cells; rebuilt byte-identical at e55b408 after a comment change in the constraints; views committed in e55b408; project checks passed (SCAN PASS 549 cycles; floorplan 52.04%; SLVT 4.8%); make speed-eq EQUIVALENT; see speed_layout.rst
speed_bench,2026-12-21,90ba69c,bench coverage mutants and models,,,,,,,the grade's bench at 1.000 ns (sources later committed unchanged in a033488 to ed3fa19): twelve runs pass in both simulators; latencies 5 and 5; rates 100% and 50%; partial sign-off 5 of 5 with mutants 29 of 30 (bank 6 address bit 7 stuck at 1 not reached at this period) and 20 of 20; coverage 99.4% and 98.8%; six models pass and 38 variants fail; see speed_bench.rst
speed_b_signoff,2026-12-21,8a4e5f8,sign-off of vfe_1ghz,21.7,0,5.7,0,0,4728.3,SIGNOFF PASS vfe_1ghz with 30 checks passed on speed_b with --record; setup +21.7 ps (mbox_out_ready to the outbound skid gate's enable); hold +5.7 ps; clock skew 20.1 ps; port skew 8.4 ps; power 121.6 mW; IR 2.65% VDD 2.41% VSS; frozen ports pins pin order outline 0 changes; see speed_layout.rst
released_rebuild,2026-12-21,ed3fa19,GDS of vfe vfe_eco and vfe_metal,,,,,,,clean clone of ed3fa19 built to make metal-final on 6 threads after the per-design settings entered the shared flow scripts: final DEF netlist and SPEF of all three byte-identical to those of signoff_8
ci_510a660,2026-12-21,510a660,CI,,,,,,,.ci/run with an empty HOME on 4 threads in a clean clone: make ci passed in 13 min 37 s beside other runs; the grade's sign-off partial (lock N/A outside the checkout beside the lock; design bench coverage mutants passed; mutant 9 survives as in speed_bench); the grade's floorplan check and its failing case passed
signoff_9,2026-12-21,e49016d,sign-off of vfe vfe_eco vfe_metal and vfe_1ghz,111.8,0,5.8,0,0,4678.1,clean checkout beside the lock in 107 min on 8 threads; SIGNOFF PASS vfe (29 checks) vfe_eco (30) vfe_metal (30) and vfe_1ghz (30; setup +21.7 ps at 1.000 ns; hold +5.7 ps; skew 20.1 ps; power 121.6 mW; IR 2.65% and 2.41%); released three byte-identical to signoff_8 and vfe_1ghz to speed_b; project checks passed on all four; make eco-eq metal-eq and speed-eq EQUIVALENT; release 1.3; see signoff_9.rst
release_1_3,2026-12-21,e49016d,release sign-off of vfe vfe_eco vfe_metal and vfe_1ghz,111.8,0,5.8,0,0,4678.1,signoff run --release on the builds of signoff_9; SIGNOFF PASS vfe (30 checks) vfe_eco (31) vfe_metal (31) and vfe_1ghz (31); record check within 2%; see release_1_3.rst
ci_1c5b551,2026-12-21,1c5b551,CI,,,,,,,.ci/run with an empty HOME on 4 threads in a clean clone after the release: make ci passed (exit 0) in 12 min 39 s; the grade's floorplan check printed its stated 52.04% and its failing case failed at 53.3%
speed_mutant,2026-12-21,9b6c5f5,bench coverage mutants,,,,,,,the grade's own bench patch speed/bench.patch adds shadow_row_address_bits to ahb_tables (functions one row address bit apart in each bank address bit with different words read back over AHB and by the host); twelve runs pass in both simulators with the same figures; partial sign-off 5 of 5 with mutants 30 of 30 (mutant 9 caught by ahb_tables) and 20 of 20; coverage 99.4% and 98.8%; bank 6 bit 7 and bank 2 bit 3 forced in scratch copies fail ahb_tables; see speed_mutant.rst
compact_a,2026-12-21,92abc8f,final and partial sign-off,25.7,0,-8.2,0,0,,compact outline's first layout (uncommitted first files): 471 rows at 64.9%; 7 um channels and 2 um joints; strip cap 45% at 0.60; global route setup +2.2 ps and hold -9.1 ps on 33 endpoints with the port band at 61.7%; sign-off stopped after slack: hold -8.2 ps on 8 outbound FIFO write-data endpoints behind FIFO clock buffers in the band's halo; see compact_layout.rst
compact_b,2026-12-21,9b6c5f5,detailed route,-64.8,-64.8,1.7,0,,,compact outline: strip cap 75% at a spread target of 0.55 and FIFO clock buffers at their south ends; figures at global route: hold met but the tracker's reply gate enable missed setup by 64.8 ps behind the inbound head gate's late clock; see compact_layout.rst
compact_c,2026-12-21,9b6c5f5,GDS,97.8,0,4.0,0,0,4765.7,compact outline: strip cap 75% at 0.60; global route +69.3 ps and +2.6 ps with no overflow; flow's final reading +97.8 ps and +4.0 ps; 0 detailed-route violations; 28852 placed cells; 4661 hold buffers; settings committed in 07bf4cd and the database rebuilt byte-identical from c3b53ac; see compact_layout.rst
compact_c_signoff,2026-12-21,9b6c5f5,sign-off,98.1,0,5.8,0,0,4765.7,signoff run of compact_c on 8 threads with the settings later committed in 07bf4cd: 30 checks passed and record failed (no row yet); setup +98.1 ps (mbox_out_ready); hold +5.8 ps at FF; skew 36.4 ps; power 103.7 mW; IR 1.84% and 1.66% at the inbound FIFOs; die 33452 um2; make compact-checks passed (with the chain check's clock-inverter fix of b49b873) and make compact-eq passed on the rebuild from c3b53ac; see compact_layout.rst
ci_d93bf6d,2026-12-21,d93bf6d,CI,,,,,,,.ci/run with an empty HOME on 4 threads in a clean clone beside the release build on 8 threads: make ci passed (exit 0) in 19 min 16 s; the compact outline's floorplan check at 64.91% and its failing case at 63% and the pin check with its swapped-pins case passed; the grade's floorplan case and every earlier case passed
signoff_10,2026-12-21,d93bf6d,sign-off of vfe vfe_eco vfe_metal vfe_1ghz and vfe_compact,98.1,0,5.8,0,0,4765.7,clean checkout beside the lock in 205 min on 8 threads (release runs beside its last two hours); SIGNOFF PASS vfe (29 checks) vfe_eco (30) vfe_metal (30) vfe_1ghz (30) and vfe_compact (30; setup +98.1 ps; hold +5.8 ps; skew 36.4 ps; power 103.7 mW; IR 1.84% and 1.66%; die 33452 um2); the four released designs byte-identical to release 1.3 and vfe_compact's final DEF equal to compact_c's; project checks passed on all five; make eco-eq metal-eq speed-eq and compact-eq EQUIVALENT; release 1.4; see signoff_10.rst
release13_rebuild,2026-12-21,e49016d,GDS of vfe vfe_eco vfe_metal and vfe_1ghz,,,,,,,clean clone of release 1.3's commit e49016d built with make metal-final speed-final on 8 threads (at low priority beside signoff_10): final DEF netlist and SPEF of all four byte-identical to those of signoff_10
release_1_4,2026-12-21,d93bf6d,release sign-off of vfe vfe_eco vfe_metal vfe_1ghz and vfe_compact,98.1,0,5.8,0,0,4765.7,signoff run --release on the builds of signoff_10; SIGNOFF PASS vfe (30 checks) vfe_eco (31) vfe_metal (31) vfe_1ghz (31) and vfe_compact (31); record check within 2%; see release_1_4.rst
lp_cts_regression,2026-12-21,11c188f,GDS of vfe vfe_eco vfe_metal vfe_1ghz and vfe_compact,,,,,,,make final speed-final compact-final eco-final metal-final on 8 threads with the clock-tree stage's macro_clock_gates and then the detailed-placement stage's place_repair_again added (both off for these designs): the changed stages ran again and all fifteen final DEF netlist and SPEF files came out byte-identical to release 1.4's; see lp_layout.rst
lp_a,2026-12-21,98487c1,GDS,72.7,0,6.0,0,0,4705.5,low-power revision's first layout with its files uncommitted (committed unchanged in 310dc33 and 3b6e466): placed -337.5 ps (4 endpoints) after legalisation moved two bank-address repair cells 90 um; global route +63.8 ps and +7.3 ps with no overflow and the macro gates' clock-gating setup at +145.8 ps; routed only after the plan landed in 5b49f70; 27488 cells; 4172 hold buffers; sign-off stopped after LVS; see lp_layout.rst
lp_b,2026-12-21,5b49f70,GDS,105.9,0,5.4,0,0,4694.4,lp_a with a second repair after legalisation (place_repair_again; committed unchanged in 11c188f): placed +117.8 ps; global route +89.5 ps and +6.9 ps with no overflow; clock-gating setup +163.2 ps at global route and +216.4 ps final; 27345 cells; 3801 hold buffers (metal revision 4192); 0 detailed-route violations; the revision's database; see lp_layout.rst
lp_b_signoff,2026-12-21,5b49f70,sign-off,110.4,0,5.1,0,0,4694.4,signoff run of lp_b on 8 threads: 29 checks passed and rebuilt (views committed in d14315c during the run) and record (no row yet) failed; power 54.7 mW against 80.0 (metal revision 103.6); setup +110.4 ps (mbox_out_ready); hold +5.1 ps at FF; skew 30.9 ps; clock slew 27.1 ps at TT; IR 0.85% and 0.65%; frozen 0 changes; mutants 30 of 30 and 19 of 20 with u_mailbox.in_read_clock_enable stuck at 1 set aside; make lp-checks and make lp-eq passed; see lp_layout.rst
lp_proof,2026-12-21,ffcecc7,enable proof,,,,,,,make lp-proof: 38 of 38 enable assertions (22 select within enable in the gated wrappers and 16 no enable without an access or on an empty FIFO) proven by k-induction in 8 s; make lp-proof-cases: the five fault patches and the enable held high fail on the intended assertion and a missing file and a time-out fail the target; make lp-fault-cases (run at 5a1667e): the five fault patches fail the bench on hazards registers ahb_tables backpressure and forwarding
macro_slew,2026-12-21,2f1162d,clock slew of the macro pins,,,,,,,lp/macro_slew.tcl at TT alone with each final SPEF on the builds of signoff_10 and lp_b: worst macro clock pin vfe 75.7 ps (6 pins over 60) vfe_eco 75.7 (6) vfe_metal 75.7 (6) vfe_1ghz 76.1 (4) vfe_compact 91.6 (8) vfe_lp 74.5 (5); all over 60 are bank pins at the closed north end of their 86 um channel; the sign-off's clocks check times the 7380 register clock pins (27.1 ps for vfe_lp) and passed; a triple-width rule on the net that reaches the pin (tried as lp_c) left bank 2 at 73.5 ps since the router tapers that run to the default width; see lp_layout.rst
lp_c,2026-12-21,17a0103,GDS,110.3,0,5.9,0,0,,lp_b from the tree on with the triple-width rule also on the net that reaches each macro clock pin (an uncommitted clock-tree setting): global route +94.9 ps and +6.9 ps with no overflow; 0 detailed-route violations; bank 2's clock pin still 73.5 ps at TT since the router laid the channel's M7 run at the default width; setting dropped and lp_b kept; see lp_layout.rst
ci_307bdb5,2026-12-21,307bdb5,CI,,,,,,,.ci/run with an empty HOME on 4 threads in a clean clone of release 1.5's commit beside the release build on 8 threads: make ci passed (exit 0) in 20 min 23 s; the four bench sign-offs two at a time; the enable proof 38 of 38 with its eight failing cases (five fault patches the enable held high a missing file and a time-out); the revision's flow to detailed placement with its floorplan check at 52.04%; every earlier case passed
signoff_11,2026-12-21,307bdb5,sign-off of vfe vfe_eco vfe_metal vfe_1ghz vfe_compact and vfe_lp,110.4,0,5.1,0,0,4694.4,clean checkout beside the lock in 250 min on 8 threads with the six sign-off runs two at a time (release runs and CI beside it); SIGNOFF PASS vfe (29 checks) vfe_eco (30) vfe_metal (30) vfe_1ghz (30) vfe_compact (30) and vfe_lp (30; power 54.7 mW against 80.0; setup +110.4 ps; hold +5.1 ps; IR 0.85% and 0.65%); the five released designs byte-identical to release 1.4 and vfe_lp's final DEF netlist and SPEF equal to lp_b's; project checks passed on all six; make eco-eq metal-eq speed-eq compact-eq and lp-eq EQUIVALENT; release 1.5; see signoff_11.rst
release_1_5,2026-12-21,307bdb5,release sign-off of vfe vfe_eco vfe_metal vfe_1ghz vfe_compact and vfe_lp,110.4,0,5.1,0,0,4694.4,signoff run --release on the builds of signoff_11; SIGNOFF PASS vfe (30 checks) vfe_eco (31) vfe_metal (31) vfe_1ghz (31) vfe_compact (31) and vfe_lp (31); record check within 2%; see release_1_5.rst
cts_regroup,2026-12-22,0919984,GDS of all six designs,,,,,,,after release 1.5 the clock-tree stage groups gated macro pins by gate as a list; make final speed-final compact-final lp-final eco-final metal-final on 8 threads reran the clock-tree stage of the four flow-built designs with identical databases; all eighteen final DEF netlist and SPEF files byte-identical to signoff_11's
respin_a,2026-12-22,0e28f9d,GDS of vfe vfe_eco vfe_compact and vfe_lp,93.1,0,6.4,0,0,,"first layouts of the clock respin with a closed-end driver for the 12 SRAM clock pins at the closed end of a band channel; flow timer final setup and hold vfe +93.1/+6.4 vfe_eco +51.9/+6.4 vfe_compact +74.8/+2.2 vfe_lp +83.6/+1.8; vfe every macro clock pin 32.7 ps or less at TT (banks 18.7 to 19.5) and vfe_compact 45.4 ps or less; the ECO lost 53 ps to three hold buffers that the frozen design's setup repair put on mbox_out_ready's stem before the SRAM hold exception was set; see clock_respin.rst; its commit is of an earlier checkout that did not land (the release notes, section Release 1.6)"
respin_b,2026-12-22,6725eac,GDS of all six designs,143.8,0,6.4,0,0,4665.8,"hold exception on the SRAM inputs before the clock-tree stage's setup repair; flow timer final setup and hold vfe +143.8/+6.4 vfe_eco +112.9/+6.4 vfe_metal +46.6/+6.4 vfe_1ghz +12.6/+5.9 vfe_compact +140.3/+1.9 vfe_lp +134.0/+7.1; no overflow and no routing violation; make check-macro-clock PASS on all six (worst 32.6 vfe 33.5 vfe_1ghz 47.7 vfe_compact 34.0 vfe_lp ps at TT); hold buffers vfe 4055 vfe_1ghz 3853 vfe_compact 4135 vfe_lp 3788; read-back of the hand-off constraints without a negative slack; see clock_respin.rst; its commit is of an earlier checkout that did not land (the release notes, section Release 1.6)"
macro_clock_1_5,2026-12-22,6725eac,macro clock-pin check of release 1.5,,,,,,,"make check-macro-clock on the final databases of signoff_11's build: FAIL on all six as expected; worst at TT vfe vfe_eco vfe_metal 75.7 vfe_1ghz 76.1 vfe_compact 91.6 vfe_lp 74.5 ps; macro arrival less the registers' mean at SS -48.4 to -1.4 ps in vfe and -53.8 to +4.5 in vfe_compact; see clock_respin.rst; its commit is of an earlier checkout that did not land (the release notes, section Release 1.6)"
grade_timing_try,2026-12-22,6725eac,sign-off timing group of vfe_1ghz,17.8,0,6.4,,,,"signoff run signoff/vfe_1ghz.toml --only timing on respin_b's database (not recorded): SIGNOFF PARTIAL with every timing check passing; setup +17.8 ps mbox_out_ready to the outbound FIFO's read enable (+21.7 in release 1.5); see clock_respin.rst; its commit is of an earlier checkout that did not land (the release notes, section Release 1.6)"
ci_a502d9e,2026-12-22,a502d9e,CI,,,,,,,".ci/run with an empty HOME in a clean clone on 4 threads beside the release build: passed in 16 min 37 s; floorplan check with 6 clock windows and 12 drivers in the frozen design the grade the compact outline and the low-power revision; window case and views comparison cases found; its commit is of an earlier checkout that did not land (the release notes, section Release 1.6)"
signoff_12,2026-12-22,a502d9e,sign-off of vfe vfe_eco vfe_metal vfe_1ghz and vfe_compact; stopped,151.2,0,6.6,0,0,4665.8,"clean checkout beside the lock on 8 threads from 01:45; all six layouts and views built; SIGNOFF PASS vfe (setup +151.2 hold +6.6) vfe_eco (+122.5/+6.6; eco_changed_pct 0.058) vfe_metal (+49.7/+6.6) and vfe_1ghz (+17.8/+5.5); SIGNOFF FAIL vfe_compact on hold -0.7 ps at FF (outbound FIFO wdata_in[40]); project checks of vfe_eco and vfe_metal FAILED (window drivers left placed by the ECO stages); other checks and the five equivalence proofs passed; make target stopped at 03:05; fixes f60756d and 97e72f9; see signoff_12.rst; its commit is of an earlier checkout that did not land (the release notes, section Release 1.6)"
respin_c,2026-12-22,97e72f9,GDS of vfe_compact,137.1,0,7.7,0,0,4784.4,"compact outline rebuilt from the global-route stage with grt_hold_margin 10 (6 before); flow timer final setup +137.1 hold +7.7; 28533 cells; macro clock pins 46.8 ps or less at TT; signoff run --only timing (not recorded) setup +142.6 hold +6.6; the same on vfe_lp +145.0/+6.5; see clock_respin.rst and signoff_12.rst; its commit is of an earlier checkout that did not land (the release notes, section Release 1.6)"
ci_97e72f9,2026-12-22,97e72f9,CI,,,,,,,".ci/run with an empty HOME in a clean clone on 4 threads beside the release build of signoff_13: passed in 16 min 60 s; its commit is of an earlier checkout that did not land (the release notes, section Release 1.6)"
signoff_13,2026-12-22,97e72f9,sign-off of all six designs,145.0,0,5.5,0,0,4676.8,"clean checkout beside the lock on 8 threads from 03:43 in 132 min (layouts then views three at a time then checks and equivalence beside the sign-off runs); SIGNOFF PASS vfe (29 checks; +151.2/+6.6) vfe_eco (30; +122.5/+6.6) vfe_metal (30; +49.7/+6.6) vfe_1ghz (30; +17.8/+5.5) vfe_compact (30; +142.6/+6.6); vfe_lp killed by the out-of-memory killer beside five other runs and started again alone with make signoff-run-vfe_lp on the same build: SIGNOFF PASS (30; +145.0/+6.5; 54.7 mW); every project check of all six passed incl. check-macro-clock (worst 32.6 to 46.8 ps at TT) and its case and check-views-release and its case; five equivalence proofs PASS; release 1.6; see signoff_13.rst; its commit is of an earlier checkout that did not land (the release notes, section Release 1.6)"
release_1_6,2026-12-22,97e72f9,release sign-off of vfe vfe_eco vfe_metal vfe_1ghz vfe_compact and vfe_lp,145.0,0,5.5,0,0,4676.8,"signoff run --release on the builds of signoff_13 (at most three at a time; no more than four sign-off processes from 05:56): SIGNOFF PASS vfe (30 checks) vfe_eco (31) vfe_metal (31) vfe_1ghz (31) vfe_compact (31) and vfe_lp (31) in 67 73 67 59 51 and 59 min; record check within 2%; see release_1_6.rst; its commit is of an earlier checkout that did not land (the release notes, section Release 1.6)"
ci_0147bfa,2026-12-22,0147bfa,CI,,,,,,,.ci/run with an empty HOME in a clean clone on 4 threads beside the six layouts of signoff_14: passed in 23 min 12 s (over the 20-minute aim); floorplan check's window case and views comparison case found
signoff_14,2026-12-22,0147bfa,sign-off of all six designs,145.0,0,5.5,0,0,4676.8,clean checkout beside the lock on 8 threads from 14:09 in 148 min (layouts then views three at a time then checks and equivalence beside the sign-off runs); SIGNOFF PASS vfe (29 checks; +151.2/+6.6) vfe_eco (30; +122.5/+6.6) vfe_metal (30; +49.7/+6.6) vfe_1ghz (30; +17.8/+5.5) vfe_compact (30; +142.6/+6.6) vfe_lp (30; +145.0/+6.5; 54.7 mW); --record left runs/signoff.csv unchanged (figures equal to signoff_13's); fresh views equal the committed ones; frozen final DEF netlist and SPEF digests equal signoff_13's; every project check passed incl. check-macro-clock (worst 32.6 to 46.8 ps at TT) and its case; five equivalence proofs PASS; release 1.6; see signoff_14.rst
ci_0147bfa_b,2026-12-22,0147bfa,CI,,,,,,,.ci/run with an empty HOME in a clean clone on 4 threads again beside the last release run only: passed in 20 min 18 s (just over the 20-minute aim)
release_1_6b,2026-12-22,0147bfa,release sign-off of vfe vfe_eco vfe_metal vfe_1ghz vfe_compact and vfe_lp,145.0,0,5.5,0,0,4676.8,signoff run --release on the builds of signoff_14 (no more than four sign-off processes at once): SIGNOFF PASS vfe (30 checks) vfe_eco (31) vfe_metal (31) vfe_1ghz (31) vfe_compact (31) and vfe_lp (31) in 59 62 63 62 53 and 58 min; record check passed (19 or 20 items each); release 1.6 is 0147bfa; see release_1_6b.rst
ci_0147bfa_c,2026-12-22,0147bfa,CI,,,,,,,.ci/run with an empty HOME in a clean clone on 4 threads with nothing else running: passed in 16 min 57 s (within the 20-minute aim)
bench_before_mend,2026-12-23,f46d9d4,bench,,,,,,,"release 1.6's RTL with the locked bench of f3707aa, make bench eco-bench metal-bench speed-bench and bench-four-state: registers and fabric_reset FAIL in all four benches in both simulators, doorbell_check FAIL in the three later benches, every other run passed; see fault_mend.rst"
bench_after_mend,2026-12-23,6f61ba4,bench,,,,,,,"mended RTL, the same four benches in both simulators: 96 of 96 runs pass; latency 5 cycles, access 100%, same-macro write rate 50%; see fault_mend.rst"
trial_d4c6660,2026-12-23,d4c6660,sign-off of vfe (trial),,,,,,,"make signoff in a clean clone: metal taps stopped (no true address decode net), mended in 8793fa4; signoff run on vfe: 27 passed, slack failed on setup/shift/SS -102.5 ps from scan_en (135 of 23978 endpoints; grade -703.8 ps in the views' read-back), rebuilt and record failed as expected; crossings constrained exceptions sdc mutants coverage passed; timed endpoints 24437 shift and 17022 func all timed, case 11349 untimed; see fault_mend.rst"
se_a,2026-12-23,86b6102,final (vfe_1ghz),,,,,,,"scan enable tree as before with BUFx4, held against the resizer: grade's farthest SE pin 574.4 ps at SS (+164.2 against 0.8 ns) with 363 ps of slew there (kit limit 320); see fault_mend.rst"
se_b,2026-12-23,86b6102,final (vfe and vfe_1ghz),,,,,,,"trunks and leaves BUFx12f held, port net left to the resizer: grade 990.9 ps (-244.6), frozen 1040.7 ps (-116.0); see fault_mend.rst"
se_c,2026-12-23,86b6102,final (vfe and vfe_1ghz),,,,,,,"root BUFx16f with trunks and leaves BUFx12f all held (as in 9426465): frozen 512.5 ps (+413.2), grade 597.5 ps (+115.8); grade hold -3.1 ps after routing at ren_in from mbox_out_ready; see fault_mend.rst"
grade_d,2026-12-23,86b6102,final (vfe_1ghz),,,3.6,,,,"se_c with hold buffers leaving 15 ps of setup on global routes: flow hold +3.9 ps there and +3.6 ps after routing; see fault_mend.rst"
grade_e,2026-12-23,86b6102,final (vfe_1ghz),9.7,0,6.8,,,,"grade_d with 10 ps of hold in hand on global routes (as in 5d4e0b8): flow +5.7 and +3.3 ps; signoff --only slack passed 36 of 36: setup +9.7 ps (mbox_out_ready into the outbound count's clock gate) and hold +6.8 ps; see fault_mend.rst"
trial_5d4e0b8,2026-12-23,5d4e0b8,final and views of all six,,,,,,,"make signoff-layouts in the trial folder: views committed in c79156d; scan_en slack at SS +413.2 +413.1 +413.0 +112.2 +301.5 +102.5 ps; check-endpoints-designs PASS on all six (24437 to 24535 shift endpoints all timed); see fault_mend.rst"
ci_38ef6a6,2026-12-23,38ef6a6,CI,,,,,,,".ci/run with an empty HOME in a clean clone on 4 threads beside the layouts of build_c79156d: passed in 9 min 42 s; its design files are those of c79156d"
build_c79156d,2026-12-23,c79156d,sign-off of vfe and vfe_eco (stopped),,,,,,,"make signoff in a clean clone from 05:59: every project check, the endpoint check and the five equivalence proofs passed; the sign-off of vfe and vfe_eco failed electrical (seven scan enable trunk inputs at up to 448 ps of slew, limit 320, the root having moved to the west pin); stopped at 06:40 and mended in f556961; see signoff_15.rst"
ci_e70f84e,2026-12-23,e70f84e,CI,,,,,,,".ci/run with an empty HOME in a clean clone on 4 threads beside the six layouts of signoff_15: passed in 9 min 33 s (within the 20-minute aim)"
signoff_15,2026-12-23,e70f84e,sign-off of all six designs,14.1,0,5.1,0,0,4697.9,"clean checkout beside the lock on 8 threads from 07:09 in 74 min (layouts then views three at a time then checks endpoints and equivalence beside the sign-off runs); SIGNOFF PASS vfe (29 checks; +128.6/+6.5) vfe_eco (30; +115.4/+6.5) vfe_metal (30; +70.1/+6.5) vfe_1ghz (30; +14.1/+5.6) vfe_compact (30; +92.4/+5.1) vfe_lp (30; +106.0/+7.7); shift setup +338.4 to +554.1 ps with every register timed; mutants 29 of 30 in vfe_eco vfe_metal vfe_compact vfe_lp (mutant 9 survives); every project check passed incl. check-endpoints-designs and its case; five equivalence proofs PASS; final DEFs byte-identical to trial_f556961; release 1.7; see signoff_15.rst"
se_d_e,2026-12-23,f556961,final (vfe and vfe_1ghz),,,,,,,"scan enable tree re-centred on its loads in the clock-tree stage (se_d: grade -28.7 ps through the port's own repeaters) and those repeaters folded into the leaves (se_e): no slew or capacitance violation; scan_en +552.1 ps (vfe) and +340.1 ps (grade) at SS; see fault_mend.rst"
trial_f556961,2026-12-23,f556961,final and views of all six,14.1,0,5.1,,,,"make signoff-layouts in the trial folder (views committed in e70f84e); signoff --only slack,electrical passed on vfe vfe_metal vfe_1ghz vfe_compact vfe_lp (setup +128.6 +70.1 +14.1 +92.4 +106.0, hold +6.5 +6.5 +5.6 +5.1 +7.7 ps); hold buffers 4454 4454 4454 4139 4314 4494; lp macro gate setup +200.2 ps; final DEFs repeated by signoff_15; see fault_mend.rst"
ci_e70f84e_b,2026-12-23,e70f84e,CI,,,,,,,".ci/run with an empty HOME in a clean clone on 4 threads on the machine that replaced signoff_15's, beside the layouts of signoff_16: passed in 15 min 48 s (within the 20-minute aim)"
signoff_16,2026-12-23,e70f84e,sign-off of all six designs,14.1,0,5.1,0,0,4697.9,"clean checkout of the release 1.7 commit again on the replaced machine (signoff_15's build folder was lost with its machine), 8 threads, 08:55 to 11:29 (154 min, beside CI and release runs); SIGNOFF PASS on all six with every project check, the endpoint check and five equivalence proofs; runs/signoff.csv written equal to signoff_15's line for line; frozen DEF netlist and SPEF byte-identical to signoff_15's; see signoff_16.rst"
release_1_7,2026-12-23,e70f84e,release runs of all six designs,14.1,0,5.1,0,0,4697.9,"signoff run --release -j 3 on the builds of signoff_16 from 10:11 to 12:44: SIGNOFF PASS vfe (30 checks) vfe_eco vfe_metal vfe_1ghz vfe_compact vfe_lp (31 each) in 60 55 54 53 46 51 min; record check passed on 19 or 20 items; an earlier set on signoff_15's builds passed four designs before its machine was shut down and is not counted; see release_1_7.rst"
