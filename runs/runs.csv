run,stage,synth_cells,registers,placed_cells,utilization_pct,slvt_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,note
001,synthesis,44048,9853,,53.1,0,,,,,,first full synthesis: 6453.5 um2 of cells; outline 384.48 x 96.12 um derived from it
002,placement,44048,9853,46911,56,4.2,82.0,0,-12.8,,,ideal clocks at SS; floorplan check failed on channel blockages and FIFO edge
003,placement,44062,9853,,,,-482.4,-3475343.6,-22.8,,,scan_en given a clocked input delay of 0: its tree to every SE pin and clock gate misses
003,placement,43886,9853,,,,4.3,0,-3451.0,,,scan_en under a ten-cycle multicycle: cross-clock hold of -3451 ps to dec_clk flops
004,placement,43813,9853,47037,56,5.1,50.2,0,-12.8,,,scan_en bounded by ten core periods without hold; flow and floorplan checks pass
005,placement,43838,9852,47752,56,4.5,-15.7,-15.7,-12.8,,,RTL with the committed FIFO; placed netlist proved equal to the RTL
006,placement,43838,9852,,56,,-48.4,-48.4,-12.7,,,scan ports given 100 ps in func; early sign-off PARTIAL (lock placement exceptions constrained sdc pass)
007,placement,43838,9852,46766,55,1.2,57.2,0,-9.0,,,setup repair after detailed placement; equivalence flow and floorplan checks pass
008,cts,43838,9852,57479,,,38.0,0,15.0,,,hold margin 20 ps: 9999 hold buffers (the limit) on scan hops
008,cts,43838,9852,50469,56,1.2,38.0,0,5.4,,,hold margin 5 ps: 2989 hold buffers; core_clk skew 17.3 ps
008,route,43838,9852,51946,,2.3,33.9,0,6.0,0,0,flow estimate after routing; GDS merged
008,signoff,43838,9852,51946,,2.3,54.6,0,3.4,,,signoff slack electrical crossings pass on the routed DEF (extracted)
009,signoff,43838,9852,,,,50.9,0,3.9,,,grid with M5 over macros and wider M8 M9: drop VDD 3.19% VSS under 3% (was 7.37% and 4.93%)
010,placement,44033,9852,47090,55,0.3,56.7,0,-10.5,,,make ci on the current RTL in 5.4 min: sources bench flow checks equivalence early all pass
011,route,44033,9852,51399,56,1.1,60.5,0,6.2,0,0,frozen RTL from synthesis to GDS in 3.3 min on the run 009 grid; flow drop VDD 3.00%
012,route,44033,9852,51077,56,0.8,55.1,0,5.7,0,0,M8 straps every 6 um; 2 um straps 0.5 um apart first gave 35 M8 spacing markers; flow drop VDD 2.42%
012,signoff,44033,9852,51077,,,,,,,,grid power ir pass on the routed DEF: drop VDD 2.23% VSS 1.08% (was 3.19% and 1.27%) at 115.8 mW
013,signoff,44013,9852,51077,,0.8,58.7,0,6.2,,0,whole sign-off on run 012: SIGNOFF PASS 28 checks; drop VDD 2.23%; own checks 5 of 5 pass
014,ci,44033,9852,,,,,,,,,make ci on the frozen RTL: 5 passed 0 failed in 7.0 min with placement reused; coverage and mutants 3.2 min of it
015,signoff,44013,9852,51077,,0.8,58.7,0,6.2,,0,make signoff from an empty build folder in 35.0 min: same figures as 013; SIGNOFF PASS 29 with the record check; own checks 5 of 5
016,synthesis,41715,9388,,,,,,,,,carrier count: 15 carriers (19 macros); about 44600 placed at the measured 7% growth
016,synthesis,45856,10380,,,,,,,,,carrier count: 17 carriers (21 macros); about 49000 placed; 16 carriers (47090 placed) stay nearest 48000
eco-001,route,44013,9852,51994,57,0.77,41.5,0,9.9,0,0,kit update ECO on run 013: 8788 banned cells swapped; 937 hold buffers; router timing under the scaled RC
eco-001,signoff,44013,9852,51994,,0.77,48.2,0,9.8,,0,logic timing layout under the scaled RC: 20 pass; frozen block under the scaled RC +53.6/+6.2
017,cts,44013,9852,51077,,,,,,,,clock tree check on run 015's routed block (stock tree): core_clk 293 to 319 ps at SS; SRAM lead 6 to 42 ps at SS and 1 to 24 at FF; 112 delay cells before SRAM inputs
018,cts,44013,9852,,,,,,,,,designed tree trial on run 015's placement with the tree built from the trunk's end net only: gated nets left without trees; clock slew 230 ps at a register
018,route,44013,9852,,,,85.4,0,7.0,0,0,designed tree trial with the kept trunk: SRAM lead 88 to 100 ps at SS; hold repair after the tree inserted 2872 buffers
019,signoff,44013,9852,,,,96.9,0,-26.4,,,sign-off timing on the trial: 19 tree nets named like their buffers unannotated; scan_en hold in shift mode missed at SE pins
019,signoff,44013,9852,,,,,,-92.3,,,second trial with scan_en referred to both clocks: from dec_clk it reached core flops 92 ps before their hold
020,route,43836,9802,52043,56.3,0.62,44.5,0,6.4,0,0,RTL f03d608 with the designed tree from an empty build folder in 3.1 min; flow estimate after routing
020,signoff,43836,9802,52043,56.3,0.62,75.2,0,5.1,,3,whole sign-off: 26 passed; failed crossings (reset ports in shift mode) routing (3 EOL keep-out markers on M2) record
021,signoff,43836,9802,52043,56.3,0.62,75.2,0,5.1,,0,route finish step and shift-mode reset crossings: SIGNOFF PASS 29 checks with --record; faults 4 of 4; own checks 6 of 6
eco-003,route,43836,9802,52993,56.9,,51.4,0,8.5,0,0,kit update ECO on run 021: 9031 banned cells swapped and 950 hold buffers; router timing under the scaled RC; route finish step
eco-003,signoff,43836,9802,52993,56.9,,62.9,0,8.6,,0,whole sign-off of the ECO configuration: SIGNOFF PASS 30 checks with --record; frozen table 6 of 6; faults 4 of 4
022,signoff,43836,9802,52043,56.3,0.62,75.2,0,5.1,0,0,make signoff at commit 1e10058 from an empty build folder in 70.7 min: SIGNOFF PASS for str_bank (30) and str_bank_eco (31) under --release; record 17 of 17 each; own checks pass for both
023,signoff,43836,9802,52043,56.3,0.62,75.2,0,5.1,0,0,make signoff at commit e56ce86 from an empty build folder in 66.3 min: SIGNOFF PASS for str_bank (30) and str_bank_eco (31) under --release; same figures as 022; the release run
024,route,43836,9802,51750,56.6,0.92,84.8,0,7.0,0,0,trial build with 48 spare groups (864 cells) placed end to end along both bands; flow timing after routing; spares apart from the placed count
024,signoff,43836,9802,51750,56.6,0.92,98.6,0,6.4,0,0,whole sign-off of the frozen configuration without --release: 29 passed; record failed on setup slack +98.6 against the recorded +75.2; own checks 8 of 8
eco-024,signoff,43836,9802,52388,57.1,,58.4,0,9.8,,0,kit update ECO on run 024: 8892 banned cells swapped; SIGNOFF PASS 31 checks without --release; record 17 of 17; spares unchanged by the ECO
025,signoff,43836,9802,51750,56.6,0.92,98.6,0,6.4,0,0,make signoff with --release --record at commit e1206be: flow and own checks of both configurations passed in 18 min; sign-off refused to record in a release run; whole runs with --record on the same build: SIGNOFF PASS (29 checks)
eco-025,signoff,43836,9802,52388,57.1,0.91,58.4,0,9.8,,0,kit update ECO on run 025: whole run with --record: SIGNOFF PASS (30 checks); spares as frozen; outline pins and macros as release 1.0
026,signoff,43836,9802,51750,56.6,0.92,98.6,0,6.4,0,0,make signoff at commit 5229dd1 from an empty build folder in 75 min: SIGNOFF PASS for str_bank (30) and str_bank_eco (31) under --release; record 17 of 17 each against run 025; own checks pass for both; release 1.1
027,bench,,,,,,,,,,,directed run uw_threshold: 872 hits at threshold 0 fail on the release 1.1 RTL and ECO'd netlist; the release 1.2 copy passes lock design bench coverage mutants and 5 of 5 faults; the fixed netlist passes 13 of 13 runs
028,eco,43745,9802,53252,57.1,0.91,58.4,0,9.8,,0,threshold fix on release 1.1's ECO'd block: spare group spare_n14 rewired in 24 s; 12 nets rerouted; whole sign-off of str_bank_fix1 passed 30 checks and failed only record (no row yet); 11 of 11 own checks pass
029,signoff,43745,9802,53252,57.1,0.91,58.4,0,9.8,,0,threshold fix at commit 8f09e1e from an empty build folder: whole run of str_bank_fix1 with --record: SIGNOFF PASS (30 checks); 15 figures written to runs/signoff.csv; goals cells 0 and nets_rerouted 12 of 12; frozen 0 changes
030,signoff,43745,9802,53252,57.1,0.91,58.4,0,9.8,,0,make signoff at commit 2c45af8 from an empty build folder in 79 min: SIGNOFF PASS for str_bank (30) and str_bank_eco (31) and str_bank_fix1 (31) under --release; record 17 of 17 each against runs 025 and 029; own checks pass for all three; masks M2 M3 M4 V1 V2 V3; release 1.2
031,signoff,43745,9802,53252,57.1,0.91,-55.6,-2537.0,9.8,,,release 1.2's fixed block timed with the 1.2 GHz grade's constraints and the kit update's extraction: 161 endpoints miss; CORDIC scheduler and Farrow by logic depth; no macro or port path within 20 ps
032,placement,43414,9802,,,,,,,,,1.2 GHz grade first try: spare script found no room at the south band's west end with the reach of 833 ps; spares laid by the 1.056 GHz grade's reach
032,placement,43414,9802,,,,43.1,0,-17.2,,,second try: floorplan and detailed placement repairs put 13637 xp cells and 1572 INVx1 into the block; cell bar set in both steps
032,route,43414,9802,52820,,1.02,14.8,0,6.5,,0,third try: no banned or xp cell at any stage; flow estimate after routing; synthesis 57 s placement 45 s tree to GDS 87 s
032,signoff,43414,9802,52820,,1.02,34.0,0,6.2,,,sign-off slack clocks electrical pass on the grade's routed DEF; 51 spare groups; second group at most 37.8 um
033,placement,43394,9802,,53.4,,37.4,0,-17.2,,,frame check failed on run 032 with 142 pins moved; pins placed from release 1.0's frame before the floorplan repair; 48 spare groups
033,signoff,43394,9802,49764,57.2,0.58,30.8,0,7.2,,0,whole sign-off of str_bank_1200 with --record: SIGNOFF PASS 29 checks; drop 2.46% VDD at 132.4 mW; own checks pass; frame 0 changes
034,signoff,43394,9802,49764,57.2,0.58,30.8,0,7.2,0,0,make signoff at commit 2b2ffc0 from an empty build folder in 115 min: SIGNOFF PASS for str_bank (30) str_bank_eco (31) str_bank_fix1 (31) and str_bank_1200 (30) under --release; record 17 of 17 each; own checks pass for all four; release 2.0
035,synthesis,50496,11722,,52.2,,,,,,,20-carrier derivative first synthesis at 947 ps with the kit update's bar: 7803 um2 of cells; the macro row sets the core at 424.44 um in a 426.60 x 106.65 um die
035,placement,50496,11722,53771,52.2,,66.6,0,-17.0,,,derivative placed with release 1.0's pin order; no end columns; a spare group in the FIFO gap; 55 groups with the second at most 38.93 um
035,route,50496,11722,,,,57.4,0,8.1,0,0,derivative flow estimate after routing; tree to GDS in 86 s on 8 threads
036,synthesis,43856,9802,,,,,,,,,one SDC per mode: frozen RTL with new func.sdc and grade at CORE_PERIOD=833 give byte-identical netlists (grade 43394 cells as run 034); write_sdc and worst slacks identical on both routed DEFs; variable unset fails (947 ps)
037,placement,43394,9802,,,,,,,,,grade spares at own reach 35 um laid for 34 um: first try without margin 58 groups second group 34.51 um fails 1 um margin; FIFO-gap pass FLW-0063
037,signoff,43394,9802,49704,,0.77,28.3,0,6.8,3,0,slack electrical pass; 60 spare groups second group 33.80 um (1.20 left); 212 control endpoints under 83.3 ps; M6 VDD straps of run 038 in the same layout
038,signoff,43394,9802,49704,,0.77,28.3,0,6.8,3,0,grid ir pass: VDD drop 2.46% to 1.75% (12.2 mV at sram_clk_dec_buffer) with 12 VDD M6 straps over the south band; VSS 1.19%; goal now 2.0%
039,synthesis,43414,9802,,,,,,,,,synthesis bar separated: release 1.2 RTL on the scaled kit; 947 ps 43890 cells +10 ps estimate without the bar and 42895 +22 with it; 833 ps 44471 +10 without and 43414 +9 with (the grade)
035,route,50472,11722,,,,52.2,0,10.1,1,0,derivative second build with the grade's M6 VDD straps and a 10 ps hold margin: flow estimate after routing
035,signoff,50472,11722,57953,52.2,0.58,57.2,0,9.2,,0,derivative whole sign-off with --record: SIGNOFF PASS 29 checks; drop 1.69% VDD at 139.1 mW; first build had +0.9 ps hold and 2.34% drop; own checks pass
040,signoff,50472,11722,57953,52.2,0.58,57.2,0,9.2,,0,make signoff at commit f62b51f from an empty build folder in 117 min: SIGNOFF PASS for str_bank (30) str_bank_eco (31) str_bank_fix1 (31) str_bank_1200 (30) and str_bank_n20 (30) under --release; record 17 of 17 each; own checks pass but the grade's context check (scan_in 5.81 ps against 5); acceptance passes; release 3.0
041,placement,43394,9802,,53.4,,,,,,,grade stitched after the placement with pins: chain ends within 61 um of their pins (were up to 387.5 um); first build without scan port buffers missed the context check on out_valid by 218 ps
041,signoff,43394,9802,52152,53.4,2.73,48.4,0,5.7,,0,grade third build (port buffers and bands turned at the macro row) whole sign-off with --record: SIGNOFF PASS 29 checks; drop 1.74% at 132.8 mW; own checks pass with context within 1.3 ps; scan wire 18079 um (was 49399)
041,signoff,50472,11722,62056,52.2,0.70,51.3,0,7.3,,0,derivative third build whole sign-off with --record: SIGNOFF PASS 29 checks; drop 1.72% at 139.0 mW; mutants 27 of 30 and 18 of 20 with the new cases; own checks pass with context within 3.0 ps; chain ends within 119 um
042,signoff,50472,11722,62056,52.2,0.70,51.3,0,7.3,,0,make signoff at commit adaf2f3 from an empty build folder in 94 min: SIGNOFF PASS for str_bank (30) str_bank_eco (31) str_bank_fix1 (31) str_bank_1200 (30) and str_bank_n20 (30) under --release; record 17 of 17 each; every own check passes (context within 3.0 ps everywhere); acceptance passes; signoff/pending empty; release 3.1
043,route,43394,9802,48340,53.4,,23.4,0,8.1,,,grade trial 2: chains by whole leaves with the next leaf by tree distance; hops up to 153 um; repair after the tree started at -252 ps; 801 hold buffers; partial sign-off (slack placement power) 132.06 mW
043,route,43394,9802,48467,53.4,0.73,31.2,0,9.1,,,grade trial 3: leaves in a serpentine; 950 hold buffers; setup 17.2 ps under release 3.1 (more than 2% of the period); partial sign-off 132.13 mW
043,route,43394,9802,48503,53.4,,71.7,0,8.5,,,grade trial 4: 40 ps setup margin at global route (4412 cells sized together); 954 hold buffers; partial sign-off 132.31 mW
043,route,50472,11722,57019,52.2,,42.6,0,8.9,,,derivative trial 3: leaves in a serpentine and the 5 ps hold margin; 1520 hold buffers; partial sign-off 138.62 mW
043,route,50472,11722,56986,52.2,,76.9,0,8.6,,,derivative trial 4: 40 ps setup margin at global route; 1525 hold buffers; partial sign-off 138.70 mW
043,signoff,43394,9802,48405,53.4,1.56,66.7,0,8.1,,0,grade trial 6 (chain ends by last flop within 150 um) whole sign-off with --record: SIGNOFF PASS 29 checks; 909 hold buffers (0.093 a scan flop); 132.35 mW; drop 1.78%; own checks pass with context within 1.42 ps
043,signoff,50472,11722,56792,52.2,1.27,98.3,0,6.5,,0,derivative trial 6 whole sign-off with --record: SIGNOFF PASS 29 checks; 1442 hold buffers (0.123 a scan flop); 138.70 mW; drop 1.89%; own checks pass with context within 2.97 ps; placed chain 13 ends 97.9 um from its pin (was 190.7 in the first official build)
044,signoff,50472,11722,56792,52.2,1.27,98.3,0,6.5,,0,make signoff at commit c8d10b7 from an empty build folder in 90 min: SIGNOFF PASS for str_bank (30) str_bank_eco (31) str_bank_fix1 (31) str_bank_1200 (30) and str_bank_n20 (30) under --release; record 17 of 17 each; every own check passes (context within 3.0 ps everywhere); acceptance passes; signoff/pending empty; release 3.2
046,signoff,45637,10330,50751,54.3,1.43,60.5,0,8.0,,0,grade of release 3.3 first build (fix2 RTL; clock nets routed globally from M6; trunk and SRAM clock group at four spacings) whole sign-off with --record: SIGNOFF PASS 29 checks; 132.99 mW; own floorplan check failed: utilization 54.3% and a register's second spare group at 34.40 um
046,signoff,53547,12382,56832,53.1,0.78,76.9,0,8.3,,0,derivative of release 3.3 (same flow changes) whole sign-off with --record: SIGNOFF FAIL on mutants only (25 of 30 caught against 26); 1404 hold buffers (0.113 a scan flop); 138.70 mW; own checks pass
046,signoff,43930,10330,48531,53.9,2.57,54.7,0,8.1,,0,grade rebuilt with synthesis for area and a second west end-column spare group: SIGNOFF PASS 29 checks with --record; 978 hold buffers (0.095 a scan flop); 132.15 mW; drop 1.88%; own checks pass (62 spare groups; second group within 33.26 um); bench coverage and mutants recorded again with --only after missing_beat_ring and missing_beat_start (28 of 30 and 19 of 20 caught)
046,signoff,53547,12382,56832,53.1,0.78,76.9,0,8.3,,0,derivative with missing_beat_ring and missing_beat_start: SIGNOFF PASS 29 checks with --record (27 of 30 and 18 of 20 mutants caught); drop 1.73%; own checks pass
047,signoff,53547,12382,56832,53.1,0.78,76.9,0,8.3,,0,make signoff at commit 3acfc89 from an empty build folder in 216 min: SIGNOFF PASS for str_bank (30) str_bank_eco (31) str_bank_fix1 (31) str_bank_1200 (30) and str_bank_n20 (30) under --release; record 17 of 17 each; every own check passes (context within 2.52 ps); acceptance passes; signoff/pending empty; release 3.3 (the derivative views built by a second make beside the run)
048,signoff,43534,10330,,,1.46,72.4,0,7.5,,0,str_bank_fix2 first build (copy with eco/fix2.patch incl. the rule for entries without estimate 0; 947 ps; grade flow in the frozen slot) whole sign-off with --record: SIGNOFF PASS 29 checks; 117.5 mW; own spare check failed (52 groups; a register's second group at 40.28 um beyond 39.0 um)
048,signoff,43534,10330,49427,53.8,1.09,73.5,0,6.6,,0,str_bank_fix2 with the grade's spare layout (63 groups for 35 um): SIGNOFF PASS 29 checks with --record; 117.18 mW; drop 1.53%; 1056 hold buffers; mutants 28 of 30 and 20 of 20; every own check passes (context within 3.4 ps)
048,signoff,44075,10330,50382,54.0,2.96,58.1,0,8.0,,0,grade rebuilt from the same copy: SIGNOFF PASS 29 checks with --record; 132.64 mW; drop 1.98% (goal 2.0%); 1320 hold buffers; mutants 28 of 30 and 20 of 20; every own check passes (context within 2.5 ps)
048,signoff,53807,12382,60938,53.1,0.69,94.9,0,7.2,,0,derivative rebuilt from the same copy: SIGNOFF PASS 29 checks with --record; 138.89 mW; drop 1.63%; 1451 hold buffers; mutants 27 of 30 and 18 of 20; own checks pass but the spare count (58 groups against 57 held, then set to 58)
049,signoff,43534,10330,49427,53.8,1.09,73.5,0,6.6,,0,figures of str_bank_fix2; make signoff at commit 29a4dbf from an empty build folder in 85 min (builds two at a time): SIGNOFF PASS for str_bank (30) str_bank_fix2 (30) str_bank_1200 (30) and str_bank_n20 (30) under --release; record 17 of 17 each; every own check passes (context within 3.4 ps); acceptance passes; signoff/pending empty; release 4.0
051,synthesis,44317,10330,,54.0,,,,,,,grade's synthesis for area at 833 ps with the rule for entries with B = 0: 19339.2 um2 by the floorplan check's count; starting utilization 54.04% past the check's 53% +/- 1 (release 4.0's RTL: 44095 cells; 53.97%)
051,synthesis,43766,10330,,53.9,,,,,,,grade synthesized at 870 ps (900 ps: 43722 cells 53.90%; 947 ps: 43342 cells 53.84%): 19294.1 um2; starting utilization 53.91%; laid out and signed off at 833 ps
051,signoff,43746,10330,49604,53.9,2.43,54.6,0,7.6,,0,grade with the rule for entries with B = 0 (synthesis at 870 ps): SIGNOFF PASS 29 checks with --record; 132.64 mW; drop 1.74%; 909 hold buffers; 65 spare groups; mutants 28 of 30 and 20 of 20; own checks pass (context within 1.9 ps)
051,signoff,43646,10330,49597,53.9,1.30,70.7,0,7.8,,0,str_bank_fix2 with the rule for entries with B = 0: SIGNOFF PASS 29 checks with --record; 117.24 mW; drop 1.70%; 1123 hold buffers; 62 spare groups; mutants 28 of 30 and 20 of 20; own checks pass (context within 2.0 ps); worst slew 312.4 ps of 320
051,signoff,53583,12382,,53.1,,109.4,0,8.2,,0,derivative with the rule for entries with B = 0: SIGNOFF FAIL in electrical only (slew 323.9 and 323.8 ps against 320 ps on two window write-data nets); rebuilt with SLEW_MARGIN = 10
051,signoff,53583,12382,59877,53.1,1.10,101.7,0,8.2,,0,derivative rebuilt with SLEW_MARGIN = 10: SIGNOFF PASS 29 checks with --record; 138.87 mW; drop 1.70%; worst slew 249.9 ps; 1257 hold buffers; 56 spare groups; mutants 27 of 30 and 18 of 20; own checks pass (context within 3.0 ps)
052,signoff,43646,10330,49597,53.9,1.30,70.7,0,7.8,,0,figures of str_bank_fix2; make signoff at commit 3e96f44 from an empty build folder in 92 min (builds two at a time): SIGNOFF PASS for str_bank (30) str_bank_fix2 (30) str_bank_1200 (30) and str_bank_n20 (30) under --release; record 17 of 17 each; every own check passes; acceptance passes; signoff/pending empty; release 4.1
