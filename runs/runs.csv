run,date,commit,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,design area um2,note
synth-01,2026-12-22,7b42935,synthesis,-166,-100489,,,,,"WINDOW_DEPTH 32; 102174 cells; estimate by fan-out wires before repair; synthesis area not comparable, design area not recorded"
place-01,2026-12-22,96235b1,detailed placement,-108.2,-1947.1,-6.4,,,,WINDOW_DEPTH 32; ideal clocks; every failing path from the pending record read data; design area not recorded
place-02,2026-12-22,4e6ffe4,detailed placement,60.3,0.0,-6.4,,,18176,WINDOW_DEPTH 24; ideal clocks; record registered before phase A
cts-01,2026-12-22,4e6ffe4,clock tree,65.4,0.0,10.0,,,18555,WINDOW_DEPTH 24; placement estimates; macros clocked four ways; every macro a tree level early kept (3212 hold buffers against 3979 with the default)
route-01,2026-12-22,4e6ffe4,GDS,63.1,0.0,9.2,0,0,18743,first routed run; extracted; sign-off electrical fails port_buffers on 49 ports; slack placement routing lvs drc pass
route-02,2026-12-22,4e6ffe4,GDS,64.9,0.0,9.7,0,0,18738,buffer_ports after global placement; every macro clocked early; sign-off slack electrical clocks placement routing pass (setup +79.0 hold +9.0 port skew 15.2)
route-03,2026-12-22,4e6ffe4,GDS,67.1,0.0,8.8,0,0,18711,flow as kept; sign-off placement electrical slack routing clocks grid macros drc lvs pass (setup +82.2 hold +8.8 port skew 15.2); power and ir not run
route-04,2026-12-23,c6a16d6,GDS and whole sign-off,58.9,0.0,8.3,0,0,18653,frozen RTL; sign-off 23 passed; gatesim power ir fail on a simulator oscillation; structure crossings fixed after; sign-off setup +71.8 hold +8.2
eco-trial-01,2026-12-22,4e6ffe4,ECO trial,66.9,0.0,9.3,0,0,,late kit on the route-01 database; 17 cells changed (0.02%); sign-off placement frozen slack routing lvs drc pass; design area not recorded
route-05,2026-12-23,c6a16d6,GDS and sign-off subset,68.8,0.0,9.5,0,0,18701,macro M5 straps at 1.08 um; gatesim and power pass (54.0 mW); IR 2.11% VDD 2.30% VSS at the report queue macro
eco-01,2026-12-23,c6a16d6,ECO and late sign-off subset,55.9,0.0,9.7,0,0,,16 hold buffers (0.02%); 0 banned; sign-off placement frozen equiv electrical slack routing lvs drc pass; design area not recorded
synth-02,2026-12-23,47f8fbb,synthesis,-330,-721721,,,,,installed kit as it ships; 88363 cells; 10019 banned cells of the update; estimate by fan-out wires before repair; synthesis area not comparable
route-06,2026-12-23,787625a,GDS and whole sign-off,76.2,0.0,9.1,4,0,18591,"installed kit as it ships; grid M7 5.4 um M8 M9 10.8 um; 18854 banned cells; sign-off 27 passed, ir and record failed only on stale pending rows; setup +88.4 hold +8.9; IR 1.04% 0.98%"
signoff-01,2026-12-23,a872ab4,whole sign-off from a clean checkout,76.2,0.0,9.1,4,0,18591,"make signoff-base on a clean clone; layout repeats route-06 exactly; SIGNOFF PASS llme_slice-base, 27 passed; lock N/A (clone outside the project folder); setup +88.4 hold +8.9; IR 1.04%"
eco-02,2026-12-23,f502cec,ECO and late sign-off subset,46.3,0.0,3.5,3,0,18708,"late kit on the signoff-01 database; 18854 banned replaced (18721 swapped, 133 rebuilt from 482 gates); 209 other cells changed (0.25%); sign-off timing and logic pass, setup +61.3 hold +3.2"
release-1.0-first,2026-12-23,348e3a9,whole sign-off of the base from a clean checkout,76.2,0.0,9.1,4,0,18591,"make signoff; SIGNOFF FAIL llme_slice-base on mutants only (25 of 30): the proof that sets mutant 3 aside ran past its time-out; fixed by patience 6; late not reached"
release-1.0,2026-12-23,00c1d5e,both kits from a clean checkout,76.2,0.0,9.1,4,0,18591,"make signoff; SIGNOFF PASS llme_slice-base (setup +88.4 hold +8.9) and llme_slice-late (setup +61.3 hold +3.2; ours +46.3 +3.5; design area 18708); IR 1.04% both; 0 banned; 0.25% other cells changed; hand-off views of both kits"
eco1-01,2026-12-23,e30b7bb,functional ECO and eco1 sign-off subset,46.3,0.0,3.5,0,0,18710,"release 1.1 price guard on the late database; 20 gates added, 72 nets routed again, no repair; 0.019% against late, 0.269% against base, 0 banned; equiv with patched RTL passes; 19 sign-off checks pass (bench not run), setup +61.3 hold +3.2"
eco1-func-01,2026-12-23,006cc0a,function checks of the patched copy,,,,,,,"bench 15 of 15 pass with price_guard; coverage 99.75/99.61%; mutants 25 of 30 (bar 26) and 15 of 20: proof setting aside mutant 3 stopped at its 20 s CPU limit in three runs, at patience 6 and 12; listed as a tool: row"
release-1.1,2026-12-23,58f6f57,base and eco1 from a clean checkout,46.3,0.0,3.5,0,0,18710,"make signoff: SIGNOFF PASS llme_slice-base (figures equal release-1.0); late rebuilt bit for bit, own checks pass, its whole sign-off stopped by hand; eco1 steps by hand: SIGNOFF OPEN llme_slice-eco1, 28 passed, open mutants all 25 of 30 (tool: row); setup +61.3 hold +3.2; IR 1.04%; 54.3 mW; hand-off views of eco1"
mutants-wheel-01,2026-12-23,70a229c,mutant diagnosis,,,,,,,"signoff 1.6d --only mutants: base 25 of 30 (bar 26) and 15 of 20, eco1 the same; proof setting mutant 3 aside needs 80 s CPU against a fixed 34 s; mutants 3, 18 and 92 give port traces identical to the RTL in every bench run (make mutant-trace); 18 from a zero start fails run timer at cycle 1273"
release-1.2,2026-12-24,70a229c,base late and eco1 from a clean checkout,46.3,0.0,3.5,0,0,18710,"make signoff under signoff 1.6d: SIGNOFF OPEN llme_slice-base, 27 passed, open mutants all 25 of 30 (tool: row), every figure equal to release-1.0; late rebuilt with the same figures, own checks pass, whole sign-off stopped at its start; eco1 steps by hand: SIGNOFF OPEN llme_slice-eco1, 28 passed, same open item; mutant traces pass on both RTL copies; hand-off views of all three pass"
power-01,2026-12-24,70a229c,power breakdown of the release 1.2 base database,,,,,,18710,"no new run: release-1.2 sign-off power table joined with the routed netlist; 53.77 mW = clock 4.49 + flops 11.35 + logic 3.60 + macros 34.32 (14.00 fixed, 20.32 Liberty, 19.35 of it clock-pin energy on every edge whatever the access rate); 9210 clk flops ungated at 0.95 uW plus 0.385 uW of tree each, 6799 gated at 0.30 uW; gating about 5300 flops saves 5.3 to 6.3 mW, 5.8 mW in the middle, against 5.47 mW needed for 48.3 mW"
synth-03,2026-12-24,b6df53f,synthesis and floorplan of the gated RTL,-297,,,,,,"82739 cells (release 1.2 88363), 16078 registers, 352 clock gates, 74.8% of clk flops gated; estimate before repair; floorplan rule 546 rows of 4095 sites at 52.06%, die 225.45 x 151.74 um (34210 um2); south macro row ends 57 um short of the east edge"
gating-01,2026-12-24,b6df53f,equivalence of the gated RTL with release 1.2's,,,,,,,"bench 11 of 11 and coverage 99.75%/99.60% on the gated RTL; port traces against c50d2cf identical in every cycle of all 11 runs from all-ones and all-zeros starts, per unit and together; equivalence tool: not equivalent on the 7 macro clock pins with 8612 registers unpaired, inconclusive with the SRAM gates in the reference, stopped after 25 min with the reset named"
route-07,2026-12-24,d6b841b,routed gated base on the new outline,75.9,0.0,6.0,2,0,18578,"ours: placed +59.6 ps with ideal clocks, routed SS +75.9/+12.6 ps, FF +187.2/+6.0 ps; macro clock gates sized ICGx5; deadline gate enables +161.3 ps at SS routed; --only power: 35.78 mW (release 1.2 53.77), flop gates about 4.9 mW and SRAM gates 12.9 mW of the saving"
release-1.3,2026-12-24,ad0346e,base and late from a clean checkout,94.2,0.0,6.7,2,0,18578,"make signoff: SIGNOFF OPEN llme_slice-base 27 passed and llme_slice-late 28 passed, open only mutants all 25 of 30 (tool: row); power 35.78 mW base and 36.42 mW late (goals 48.3 and 48.8, release 1.2 53.77 and 54.28); late setup +81.3 hold +2.7 ps; ECO 0.909% changed, 0 banned; own checks and hand-off views pass; first attempt on 6385146 stopped at the crossing check (rst_n consensus term, now listed)"
reset-01,2026-12-24,19cbf52,simulation of the locked bench from all-ones and all-zeros starts,,,,,,,"reset_traffic from all ones failed u_report.buffer_bound at 1.668 ns, 44 ns before rst_n first falls: the check was live before any reset on start values (buffered_count 3 of 2); guarded to the first edge in reset; 22 of 22 runs pass from both starts; make report-bound-test fires once on a real overflow, four broken copies fail"
synth-04,2026-12-24,9ab7e55,synthesis,-333,-518364,,,,,"reset bypass from six kit cells: 85345 cells, area 15792 and a 178 ps estimated miss at the default effort (the clock relaxed, FLOW-042) against release 1.3's 82739; at effort high 83093 cells, area 15689, 85 ps estimated miss"
crossing-01,2026-12-24,f8c0ab6,sign-off crossing check on the routed base,,,,,,,"7 of 7 items pass with every entry naming its endpoints; release 1.3 passed 10 items with 3942 crossings taken on reasons alone (other/rst_n 3876 and 3, other/presetn 63); the first try failed on the port_ready entry, which matched nothing once the bypass was fixed"
spares-01,2026-12-24,f8c0ab6,routed base and late ECO with spares,58.7,0.0,8.8,15,0,,"ours: 59 clusters (29 grid, 6 channel, 20 density, 4 fill), 1357 cells, 118 flops (4 pclk); worst distances 21.61 and 33.35 um (limits 25 and 40); placed +45.9 ps; 105449 cells and 13271 um2 routed, 104092 and 13100 without spares (release 1.3 103567 and 12995); late ECO 464 of 82284 changed, 0 of 1357 spares; design area not recorded"
route-08,2026-12-24,d5b88f6,routed base with port nets kept,61.7,0.0,8.3,10,0,18876,"ours: sign-off electrical on spares-01 failed port_buffers on fill_ready (repair remapped its input buffer away); port nets dont_touch after buffer_ports; placed +59.4 ps; 106903 cells and 13293 um2, 105546 and 13122 without spares"
release-1.4,2026-12-24,518a433,base and late from a clean checkout,78.0,0.0,8.3,10,0,,"make signoff: SIGNOFF PASS llme_slice-base 28 passed and llme_slice-late 29 passed; late setup +47.5 hold +4.6 ps; power 36.25 and 36.98 mW (goals 48.3 and 48.8); 59 spare clusters, 1357 cells, worst distances 21.6 and 33.6 um, 0 spares changed by the ECO (0.397% changed); crossings 7 of 7 with named endpoints; mutants 26 of 30 and 15 of 20; cells and area without spares over release 1.3 (105546 and 13122 um2 base), target missed; first attempt on d5b88f6 stopped at the grid check (supply nets dont_touch)"
layout-growth-01,2026-12-24,461a6cc,stage databases of release 1.3 (ad0346e) and 1.4 (518a433),,,,,,,"ours: SLVT added at placement in both (22.7% and 24.1%); release 1.4 keeps it because the setup repair after the clock tree found no endpoint under its 30 ps margin (1.3 resized 33293 cells there, 11816 SLVT to LVT); +1979 cells and +126.9 um2 without spares, +619 cells and +125.7 um2 of it from global placement's buffering; no flow change"
digest-01,2026-12-24,73a4eaa,late layout rebuilt from an empty build (461a6cc),,,,,,,"ours: base and late DEFs identical to release-1.4 (MD5 43fc27ad and daedf75b); digest of 567516 instances and 125172 upper-mask wiring statements matches; four changed copies fail it; a changed committed digest stops make before the fix"
eco2-01,2026-12-24,1508c1d,metal-only fix on the rebuilt late layout,19.5,0.0,5.1,,0,,"ours: 2 spares (AO22 cluster 08 quote, OR2 cluster 00 taker), 9 nets changed as listed, layers M1-M5 V1-V4 only, 0 router violations; new paths +80.7 and +101.6 ps at SS; 0 cells added, removed, resized or moved; 334 of 83700 changed against base (0.399%); equivalence with the patched RTL; all own checks pass"
release-1.5,2026-12-25,19d9078,base late and eco2 from a clean checkout,47.5,0.0,4.6,,0,,"make signoff (5 h 28 min): SIGNOFF PASS llme_slice-base 28 passed, llme_slice-late 29 passed, llme_slice-eco2 29 passed; base and late DEFs identical to release-1.4 (43fc27ad, daedf75b) and the late digest matches; eco2 DEF 77e66b70 as eco2-01: 0 cells added removed resized moved, 9 nets rerouted as listed, M6-M9 V5-V8 0 changes; eco2 setup +47.5 hold +4.6 ps, 36.98 mW (goal 48.8), IR 0.73%; mutants 26 of 30 and 15 of 20; 14 of 14 guard faults caught; reach after fix 26.6 and 36.3 um (reported); all own checks pass"
faults-01,2026-12-25,4605f39,bench runs on the RTL before and after the mend,,,,,,,"ours: llme_faults_tb id_hang, id_hang_timeout, reset_tags and insert_rate fail on release 1.5's RTL (no fill in 3000 cycles after the reject; TIMEOUT_COUNT 0 with 12 records past their bound; tag (0, 1) reissued after rst_n and F1's accept committed order 0xB4; 406.5 events per 1,000) and pass after; resume_wait and resume_timeout added for the waiting orders and mutant 22; scratch bursts 68-70%, 86-88%, 100% at TICK_SHIFT 4, 5, 8"
route-09,2026-12-25,636a1df,base detailed route of the mended RTL,38.7,0.0,6.7,,0,,"flow reports; first route left 2 M2 end-of-line keep-out violations (OAI31 A1 pin against a window flop); routing the nets again left 2; the repair moved remap44866 one row with a site of padding and routed 5 nets again: 0 violations"
eco-03,2026-12-25,7f32df6,late ECO with the base flow's hold margin,20.2,0.0,5.6,,0,,"sign-off slack check alone: with margin 0 setup +23.2 hold +0.5 ps (taker_data port registers) and 431 cells changed (0.516%); with 10 ps 3143 changed (3.761%, limit 8%), 0 banned left, 0 spares changed; the rerun gave the same DEF"
release-1.6,2026-12-25,efc3959,base and late from the working checkout,20.2,0.0,5.6,,0,,"SIGNOFF PASS llme_slice-base 28 passed (setup +56.3 hold +8.1 ps, 36.19 mW) and llme_slice-late 29 passed (setup +20.2 hold +5.6 ps, 36.87 mW); the three faults mended and the guard in the RTL; late ECO 3.761% changed, 0 banned, 0 spares changed; mutants 26 of 30 and 16 of 20; 107146 and 110508 placed cells; spares 1334 in 58 clusters, worst distances 22.8/33.9 (base) and 24.4/33.9 um (late); all own checks and hand-off views pass; no clean-clone run"
faults-02,2026-12-26,c10e195,bench runs on the RTL before and after the mend,,,,,,,"ours: llme_faults_tb resume_end (spacings 1 to 24 edges in both slot phases, 48 runs, order X on the freed context) fails 8 runs with 32 errors on release 1.6's RTL (24b6558: three fills for order W after its ORDER_END at spacings 5 to 9) and passes on 5ec89d2, in both simulators; the other six runs pass"
eco-04,2026-12-26,e170aa5,late ECO with setup kept in hand,31.7,0.0,12.0,,0,,"sign-off slack check alone: with margin 0 three rounds and setup -0.4 ps in the flow's view (sweep_remaining), sign-off +24.9 / +11.7 ps, 4783 changed (5.709%); with 5 ps two rounds, flow +10.4 / +12.3 ps, sign-off +31.7 / +12.0 ps, 3313 changed (3.955%), 0 banned left, 0 spares changed"
release-1.7,2026-12-26,e170aa5,base and late from a clean clone,31.7,0.0,12.0,,0,,"make signoff on a clean clone (8786 s): SIGNOFF PASS llme_slice-base 28 passed (setup +57.8 hold +7.2 ps, 36.35 mW) and llme_slice-late 29 passed (setup +31.7 hold +12.0 ps, 37.10 mW); resume after an order's end mended; synthesis 84809 cells; 110273 and 113859 placed cells; spares 1357 in 59 clusters, worst distances 22.2/32.9 um on both; late ECO two rounds, 3.955% changed, 0 banned, 0 spares changed; mutants 26 of 30 and 15 of 20; base and late DEFs identical to the working checkout's (8f765c38, df9d5b96); all own checks and hand-off views pass"
faults-03,2026-12-26,6d7b208,bench run and faults of the arbiter's report count,,,,,,,"ours: with report_worst at 1 for accept, reject and timeout (event arbiter line 115) the 12 locked runs and 7 faults runs pass; llme_faults_tb report_room (four accepts back to back, a fourth reject and a fourth timeout into a full side between accepts, 28 to 40 quote errors behind rpt_ready low) fails with 11 errors and passes on the RTL, 22169 cycles; make report-room-faults catches 4 of 4 faults (11, 6, 5, 4 errors) with the buffer check left out; function checks 26 of 30 and 16 of 20, mutant 95 by the run's reach check only"
signoff-02,2026-12-26,3d28326,base and late from a clone with release 1.7's layout,31.7,0.0,12.0,,0,,"make signoff (161 min, record in faults-03.rst): SIGNOFF PASS llme_slice-base 27 passed and llme_slice-late 28 passed, lock not applicable outside the working checkout; report_room in the coverage and mutant checks, not at gate level; DEFs of release 1.7 (8f765c38, df9d5b96); setup +57.8 / +31.7, hold +7.2 / +12.0 ps, 36.35 / 37.10 mW; mutants 26 of 30 and 16 of 20; report-room-faults 4 of 4; all own checks pass"
