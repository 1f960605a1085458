run,commit,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,grt_overflow,drc_violations,cell_area_um2,die_area_um2,utilization_pct,record
pnr_placement,a8e697d,flow final report,0.71,0.00,,0,0,606483,1872809,60.1,runs/pnr_placement.rst
cts_first,8b16d5b,flow final report,1.29,0.00,,0,0,,1814741,,runs/full_signoff.rst
layout_checks,8b16d5b,sign-off timing and layout checks,1.257,0.00,0.062,0,,,1814741,,runs/full_signoff.rst
whole_signoff,a89fd36,whole sign-off,1.230,0.00,0.066,0,0,567829,1814741,59.8,runs/full_signoff.rst
whole_signoff_clean,e4f9ed6,whole sign-off (open: mutants and rtl),1.230,0.00,0.066,0,0,567829,1814741,59.8,runs/full_signoff.rst
whole_signoff_frozen,f82a7d6,whole sign-off (open: mutants),1.230,0.00,0.066,0,0,567829,1814741,59.8,runs/full_signoff.rst
bench_zero_start,5b165e4,testbench (8 of 16 items),,,,,,,,,runs/function_bench.rst
mutants_odd_thresholds,438f1dc,mutants (24 of 30),,,,,,,,,runs/function_bench.rst
release_1_0,e33b247,whole sign-off and release (PASS),1.230,0.00,0.066,0,0,567829,1814741,59.8,runs/release_1_0.rst
mutant_survivor_tests,750971a,mutants (26 of 30),,,,,,,,,runs/function_bench.rst
scan_shift_simulator,3b8342e,scan shift of the e9191f1 routed netlist in the team's simulator (PASS),,,,,,,,,runs/scan_checks.rst
view_checks_e9191f1,96689e0,hand-off view checks on the e9191f1 layout (PASS),,,,,,,,,runs/views.rst
trial_signoff,7fe887b,whole sign-off from an empty build (open: mutants),1.230,0.00,0.066,0,0,567829,1814741,59.8,runs/release_1_0.rst
eco_trial_signoff,cec7837,whole sign-off of the ECO layout (fail: electrical fanout on 6 pins),1.227,0.00,0.066,,0,568816,1814741,59.9,runs/release_1_1.rst
eco_fanout_check,9e12998,sign-off groups frozen electrical slack routing antenna placement drc on the ECO layout (PASS),1.230,0.00,0.066,,0,568871,1814741,59.9,runs/release_1_1.rst
release_1_1,bbb6c47,ECO from an empty build; whole sign-off of both releases and release run (PASS),1.230,0.00,0.066,,0,568871,1814741,59.9,runs/release_1_1.rst
extra_rules_1_1,222c73b,drc with the kit's extra rules on the release 1.1 stream (862 rules; 0 markers; 5138 s),,,,,0,,1814741,,runs/release_1_2.rst
tapeout_fill_trial,f399374,fill stage on the release 1.1 database; drc lvs routing pass; density open only on TM2.c,,,,,0,,1814741,,runs/tapeout_fill.rst
tapeout_trial,ea09754,whole sign-off of release 1.2 with the extra rules (fail: frozen clock_tree on 185 spare flip-flops; goal nets_rerouted 722 over 600),1.230,0.00,0.066,,0,593205,1814741,61.3,runs/release_1_2.rst
release_1_2,9058b85,releases 1.0 to 1.2 from an empty build; whole sign-off of each with the extra rules on 1.2 and release run of 1.2 (PASS); density open only on TM2.c,1.230,0.00,0.066,,0,593205,1814741,61.3,runs/release_1_2.rst
release_1_3,ccb570a,releases 1.0 to 1.3 from an empty build; 1.0 1.1 1.2 PASS; 1.3 whole run with extra rules and release run FAIL only on rtl; 1.3 density open only on TM2.c,1.229,0.00,0.066,,0,593205,1814741,61.3,runs/release_1_3.rst
rtl_alone_1_3,fe5ad92,rtl check of releases 1.2 and 1.3 alone on the machine (both pass their items; 1.3 fails only on its stale pending row),,,,,,,,,runs/release_1_3_signoff.rst
release_1_3_first_clone,ef02ec5,make metal-eco from an empty build: 1.3 whole sign-off and release run PASS; stopped at the 1.2 sign-off whose frozen check had no start file,1.229,0.00,0.066,,0,593205,1814741,61.3,runs/release_1_3_signoff.rst
release_1_3_signoff,c79edb7,releases 1.0 to 1.3 from an empty build by make metal-eco; whole sign-off of 1.2 and 1.3 with the extra rules and release run of 1.3 (PASS); 1.0 and 1.1 PASS on the same build; density open only on TM2.c,1.229,0.00,0.066,,0,593205,1814741,61.3,runs/release_1_3_signoff.rst
grade165_placement,511379d,165 MHz grade: synthesis at 6.061 ns and first placement on the base floorplan (slow; SRAM read negative before the tree's clock lead),-0.05,-1.71,,,,,,59,runs/release_2_0.rst
grade165_routed,511379d,165 MHz grade: clock tree and routing (own timing with extracted parasitics); hold ECO stage found nothing,0.566,0.00,0.091,0,0,,1814741,,runs/release_2_0.rst
grade165_signoff,b5ef6f8,165 MHz grade: spares and fill and whole sign-off with the extra rules in the work folder (SIGNOFF PASS 29); density open only on TM2.c,0.529,0.00,0.085,0,0,602263,1814741,61.8,runs/release_2_0.rst
grade165_release,84170dd,165 MHz grade: make grade-165 from an empty build in a clean clone (SIGNOFF PASS 30 with the extra rules; density open only on TM2.c; no negative slack with fill) and --release run PASS,0.529,0.00,0.085,0,0,602263,1814741,61.8,runs/release_2_0.rst
base_signoff_after_165,ec280a6,releases 1.0 to 1.3 sign-off again after the split of the sign-off settings (four parts of make signoff on the existing build; all PASS),1.229,0.00,0.066,,0,593205,1814741,61.3,runs/release_2_0.rst
lowpower_placement,8643b7b,release 1.4: synthesis of the patched RTL and first placement on the base floorplan (ideal clocks; worst class the band path),0.825,0.00,,,,,1814741,,runs/release_1_4.rst
lowpower_routed,8643b7b,release 1.4: clock tree and routing (own timing with extracted parasitics); hold ECO stage found nothing,1.245,0.00,0.081,0,0,,1814741,,runs/release_1_4.rst
lowpower_signoff_first,8643b7b,release 1.4: spares and release 1.2 fill and whole sign-off (all checks pass but record; 14.61 mW; own density margin fails on Metal2 at 35.31%),1.108,0.00,0.076,0,0,596223,1814741,61.4,runs/release_1_4.rst
lowpower_tree_buffers,e0b300e,release 1.4 experiment: tree built without sg13g2_buf_16 on the same placement (power run only: clock 4.337 against 4.411 mW; latency +0.7 ns; 86 hold buffers against 70; not taken),,,,0,,,1814741,,runs/release_1_4.rst
lowpower_signoff,e0b300e,release 1.4: Metal2 fill widened and whole sign-off with --record (SIGNOFF PASS 29 with the extra rules); density open only on TM2.c with every margin over a point; Liberty view check fails on APB address hold arcs,1.108,0.00,0.076,0,0,596223,1814741,61.4,runs/release_1_4.rst
lowpower_release_first,9b5c9ca,release 1.4: first make low-power from an empty build in a clean clone (sign-off PASS 30) stopped by us: the inner make wrote release 1.2 fill rules when the layout was reached through the views (Metal2 fill 39631 shapes against 26442); fixed in 066c228,1.108,0.00,0.076,0,0,,1814741,,runs/release_1_4.rst
lowpower_release,066c228,release 1.4: make low-power from an empty build in a clean clone (SIGNOFF PASS 30 with the extra rules; density open only on TM2.c with margins; no negative slack with fill; exit 2 on the listed Liberty view miss) and --release run PASS,1.108,0.00,0.076,0,0,596223,1814741,61.4,runs/release_1_4.rst
make_signoff_all,066c228,make signoff from an empty build in a clean clone (releases 1.0 1.1 1.2 1.3 2.0 and 1.4 each SIGNOFF PASS; density open only on TM2.c; exit 2 on the listed Liberty view miss of 1.4) in 10498 s,1.108,0.00,0.076,0,0,596223,1814741,61.4,runs/release_1_4.rst
lowpower165_placement,b78c8a3,release 2.1: synthesis of the release 1.4 sources at 6.061 ns and first placement (path classes: SRAM read -0.022 ns before the tree's clock lead; apb_rst_n into the APB gate enable in shift +4.386 ns),-0.022,,,,,,1814741,,runs/release_2_1.rst
lowpower165_routed,b78c8a3,release 2.1: clock tree and routing (own timing with extracted parasitics); hold ECO stage found nothing,0.490,0.00,0.081,0,0,,1814741,,runs/release_2_1.rst
lowpower165_signoff_first,b78c8a3,release 2.1: whole sign-off with the extra rules in the work folder failed only on record (no rows before --record); 17.59 mW in sign-off and 20.99 mW by access; Liberty view check failed (18 faults) before the view script's fix,0.479,0.00,0.083,0,0,603544,1814741,61.8,runs/release_2_1.rst
lowpower165_record,53adfaa,release 2.1: whole sign-off with --record in the work folder (SIGNOFF PASS 29); the tools.mk change rebuilt releases 1.0 and 2.1 from synthesis with byte-equal DEF; views of every release written again and their checks pass,0.479,0.00,0.083,0,0,603544,1814741,61.8,runs/release_2_1.rst
lowpower165_release,cfe8702,release 2.1: make low-power-165 from an empty build in a clean clone in 2529 s and --release run PASS 30 (SIGNOFF PASS 30 with the extra rules and record 22/22; density open only on TM2.c with margins >= 3.20 points; no negative slack with fill; 20.99 mW by access; all view checks pass); DEF and netlist byte-equal to the work folder,0.479,0.00,0.083,0,0,603544,1814741,61.8,runs/release_2_1.rst
make_signoff_lanes,0ab2304,make signoff from an empty build in a clean clone with four lanes side by side (chain 1.0-1.3 at 6 threads; 2.0 1.4 2.1 at 3 each): all seven releases SIGNOFF PASS; density open only on TM2.c; view checks of 2.0 1.4 2.1 pass; exit 0 in 6533 s,0.479,0.00,0.083,0,0,603544,1814741,61.8,runs/release_2_1.rst
lowpower165_density_first,53adfaa,release 2.1: first density run failed on TM2.c alone because it started before the pending row for its configuration was committed; run again OPEN on TM2.c only with margins >= 3.20 points,,,,,,,1814741,,runs/release_2_1.rst
compact_trial_a,0e3d809,release 3.0 first floorplan (gap 25 um; block on the east core edge; band buffer halo 20 um): routed in the work folder; GRT 374 tracks on 129 edges (Metal2 at the upper gap and the east core margin); placed SRAM read +0.587 at the window buffer; flow's own setup,0.878,,0.091,374,0,,1443640,,runs/release_3_0.rst
compact_trial_d,0e3d809,release 3.0 band buffer halo 10; gap 40; block 20 um off the east edge: GRT 12 tracks; flow's own setup,1.093,,0.091,12,0,,1443640,,runs/release_3_0.rst
compact_trial_k,0e3d809,release 3.0 gap 48; block 30 um off the east edge; gap rows removed; south pins on the south-west quarter: GRT 2 tracks; spare check failed (59 channel cells over 100 um: the macro step's soft blockages cover the channel),0.679,,0.092,2,0,,1443640,,runs/release_3_0.rst
compact_trial_s,0e3d809,release 3.0 chosen: channel soft blockages removed; history cells padded; band buffer from the detector columns; Metal2 reserve 60%: GRT 0; spare check passes; flow's own setup,0.935,,0.090,0,0,,1443640,,runs/release_3_0.rst
compact_signoff_first,0e3d809,release 3.0: whole sign-off with the extra rules in the work folder (trial K layout) failed only on record (no rows yet),0.617,,0.089,2,0,585560,1443640,,runs/release_3_0.rst
compact_record,0e3d809,release 3.0: whole sign-off with --record on the chosen layout in the work folder (SIGNOFF PASS 29),0.911,0.00,0.089,0,0,588521,1443640,77.2,runs/release_3_0.rst
compact_make,0e3d809,release 3.0: make compact in the work folder: SIGNOFF PASS 30 with the record; density FAIL on M2.j (32.88%) beside TM2.c; own checks pass but the density margin (Metal2 -2.12; Metal3 +0.17 points); 17.64 mW by access; no negative slack with fill; view checks pass after the LEF check took the release's flow configuration,0.911,0.00,0.089,0,0,588521,1443640,77.2,runs/release_3_0.rst
compact_density_rules,0e3d809,release 3.0 density attempt: every rectangle on every metal: Metal2 32.87%; Metal3 34.65% (worse),,,,,,,1443640,,runs/release_3_0.rst
compact_density_straps,0e3d809,release 3.0 density attempt: Metal2 straps under the TopMetal1 straps with placement strips: detailed placement failed (210 fixed slice registers in the strips),,,,,,,1443640,,runs/release_3_0.rst
make_signoff_five_lanes,f4611ed,make signoff from an empty build in a clean clone with five lanes (chain at 6 threads; 2.0 1.4 2.1 at 2; 3.0 at 3): all eight SIGNOFF PASS; density open only on TM2.c but release 3.0 (M2.j and TM2.c); exit 2 on release 3.0's listed density margin alone; 5537 s,0.911,0.00,0.089,0,0,588521,1443640,77.2,runs/release_3_0.rst
compact_release,f4611ed,release 3.0: make compact as a lane of make signoff from an empty build in a clean clone (SIGNOFF PASS 30 with record 22/22; own checks pass but the density margin; DEF and netlist byte-equal to the work folder) and --release PASS 30 in 1442 s,0.911,0.00,0.089,0,0,588521,1443640,77.2,runs/release_3_0.rst
compact_trial_m,0e3d809,release 3.0 failed trial: channel 68 um: GRT 19 tracks; spare check still failed (79 to 82 channel cells over 100 um) -> channel back to 60 um,1.103,,0.092,19,0,,1443640,,runs/release_3_0.rst
compact_trial_n,0e3d809,release 3.0 failed trial: 80% partial placement blockage over the channel: the legalizer pushed the channel's cells out; GRT 4949 tracks; hold ECO stopped on a setup miss -> reverted,-0.033,,0.085,4949,,,1443640,,runs/release_3_0.rst
compact_fill_metal5,c9a0796,release 3.0 fill trial on the routed database with a draft of the new fill rules run outside make: layout rules' filler shapes (5 x 5 to 1 x 1 um; 0.42 um apart) on Metal1 to Metal5; fill areas: Metal2 38.83%; Metal5 62.55% over its 60% maximum -> Metal5 keeps release 1.4's strips,,,,,,,1443640,,runs/release_3_0.rst
compact_fill_closure,9879796,release 3.0: layout rules' filler shapes on Metal1 to Metal4 in the work folder: density run Metal2 38.83%; Metal3 40.82%; open on TM2.c alone; density margin PASS (closest Activ 2.66); SIGNOFF PASS 30 with the extra rules (0 markers); with fill +0.665 ns at corner RC (was +0.706),0.911,0.00,0.089,0,0,588521,1443640,77.2,runs/release_3_0.rst
compact_release_fill,9879796,release 3.0: make compact from an empty build in a clean clone at 8 threads (1665 s; SIGNOFF PASS 30 with record 22/22; density open on TM2.c alone; density margin; tile map; own checks; fill timing +0.665 ns at corner RC; view checks pass; DEF and netlist byte-equal to the work folder) and --release PASS 30 in 765 s,0.911,0.00,0.089,0,0,588521,1443640,77.2,runs/release_3_0.rst
make_signoff_after_fill,f6e6fa0,make signoff from an empty build in a clean clone with five lanes (chain 5260 s at 6 threads; 2.0 4267 s; 1.4 4557 s; 2.1 4433 s at 2; 3.0 3143 s at 3): all eight SIGNOFF PASS; every density run open only on TM2.c; exit 0; 5383 s,0.911,0.00,0.089,0,0,588521,1443640,77.2,runs/release_3_0.rst
compact_density_stopped,9879796,release 3.0 density run stopped: started beside the tile map at NUM_CORES=4; the changed thread count redid the ECO and tape-out stages in both makes side by side -> stopped; fill and final redone alone at 8 threads (DEF equal to the first); density run repeated,,,,,,,1443640,,runs/release_3_0.rst
rounding_first_lanes,fb4a9aa,releases 1.4 2.1 and 3.0 laid out again with the rounding and status patch at 3 threads while low_power.mk itself carried the patch: every sign-off check passed but lock (low_power.mk changed) and record (new figures); the chain's wdf_eco run failed lock for the same reason and stopped,1.137,0.00,0.077,0,0,598783,1814741,61.6,runs/rounding_status.rst
rounding_1_4_record,fb4a9aa,release 1.4: make low-power --record at 3 threads (side-by-side 60 runs; late-edge 6 seeds and self-test; SIGNOFF PASS 29; density open on TM2.c alone; fill timing 0 negative; views pass); exit 0,1.137,0.00,0.077,0,0,598783,1814741,61.6,runs/rounding_status.rst
rounding_2_1_record,fb4a9aa,release 2.1: make low-power-165 --record at 3 threads (SIGNOFF PASS 29; density open on TM2.c alone; fill timing 0 negative; power by access 21.07 mW; views pass); exit 0,0.617,0.00,0.091,0,0,601604,1814741,61.7,runs/rounding_status.rst
rounding_3_0_record,fb4a9aa,release 3.0: make compact --record at 3 threads (SIGNOFF PASS 29; density open on TM2.c alone; density margin and tile map; fill timing 0 negative; views pass); exit 0,1.120,0.00,0.083,0,0,590264,1443640,77.4,runs/rounding_status.rst
ci_rounding,08f31f6,CI in a clean clone with an empty HOME: 18 stages passed in 859 s beside make signoff,,,,,,,,,runs/rounding_status.rst
make_signoff_rounding,08f31f6,make signoff from an empty build in a clean clone with five lanes (chain 5677 s at 6 threads; 2.0 4503 s; 1.4 4928 s; 2.1 4737 s at 2; 3.0 3614 s at 3): all eight SIGNOFF PASS with the record; every density run open only on TM2.c; final DEFs of 1.4 2.1 and 3.0 byte-equal to the work folder's; exit 0; 5854 s,1.137,0.00,0.077,0,0,598783,1814741,61.6,runs/rounding_status.rst
ci_rounding_final,16da8ca,CI in a clean clone with an empty HOME: 18 stages passed in 783 s beside the end of make signoff,,,,,,,,,runs/rounding_status.rst
