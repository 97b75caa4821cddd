run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,cell_area_um2,cells,note
place-01,2026-12-21,uncommitted,global_place,,,,13.6%,,4690906,1693915,76582,first full-size RTL; the grid script had lost its core grid; 17186 unconstrained SCE endpoints in the flow SDC
place-02,2026-12-21,uncommitted,resize,,,,,,4464727,1544287,72511,all CI checks clean at global placement; repair_design stopped on RSZ-0169 from the platform SRAM view
place-03,2026-12-21,uncommitted,detail_place,-11.422,-28564.68,-0.671,14.5%,,4464727,1565990,84372,placed slow corner in func with ideal clocks and no repair; floorplan check and early sign-off pass
place-04,2026-12-21,uncommitted,detail_place,-12.739,-26845.22,-0.698,14.3%,,4448640,1546264,83068,CI flow clean in all four SDCs; floorplan check passes; 8252 func endpoints miss setup in RTL depth
place-04-grt,2026-12-21,uncommitted,global_route,,,,56,,4448640,1546264,83068,trial global route of place-04; overflows at row 2's channel and beside u_history2
place-05,2026-12-21,uncommitted,detail_place,-7.446,-12822.07,-0.698,14.9%,,4337848,1469927,78368,newer RTL (66423 cells without ABC buffers); same flow as place-04; worst path u_lane0/select_mix to m_lead
place-06,2026-12-21,e1f4b67,detail_place,-7.82,-11596.45,-0.70,,,4545083,,76678,pipelined CORDIC and NCO RTL; no timing repair at placement; worst paths are lane selects through trees of sg13g2_buf_1
place-07,2026-12-21,e1f4b67,detail_place,-1.46,-83.34,-0.70,,,4545083,,76678,repair_timing before detailed placement; scan_out bound in the flow SDC; worst path u_regs loop_gains to u_engine nco_code
place-08,2026-12-21,99abf91,detail_place,-2.22,-422.50,-0.71,,,4545083,,76689,select copies in the lanes plus placement repair; worst paths u_regs read multiplexer and u_lane0 code SRAM address
place-09,2026-12-21,8a2f5fe,detail_place,,,,,,4545083,,76689,stopped in placement repair: repair_timing spent its passes on bist_en to the scan_out bond pads under the flow SDC's 8 ns test-pin bound
place-10,2026-12-21,c8f52c4,detail_place,-2.69,-981.63,-0.70,,,4545083,,76689,scan_out given 40 ns from the test pins at the port; the bond pad endpoint still took the repair; worst paths u_engine service_q to history_data_q and u_adc slot_phase to u_pps
place-11,2026-12-21,afa9633,detail_place,-2.70,-936.85,-0.70,,,4545083,,76689,test-pin bound through the scan_out pads' core pins; repair ended with 5676 flow-SDC endpoints failing; worst paths u_adc slot_phase to u_pps slot_seconds and a CORDIC stage
cts-11,2026-12-21,uncommitted,cts,-0.34,-65.47,-0.76,,,4545083,,,place-11's placement; tree with 100 um between trunk buffers; flow SDC after a ring_sdo false-path fix; clk insertion 4.01 ns and skew 1.26 ns at slow (placement parasitics)
grt-11,2026-12-21,uncommitted,global_route,,,,6678,,4545083,,,stopped after 25 of 30 congestion iterations; Metal2 at 35% of its tracks sent 107 nets round the SRAM rows through the pad ring; 157 result SRAM pins off the track grid
place-12,2026-12-21,b6941c4,detail_place,-0.53,-43.36,-0.70,,,4545083,,,result SRAM on the row grid; placement repair without a pass limit; worst paths a CORDIC stage sign and the ADC slot phase into the time base
cts-12,2026-12-21,b6941c4,cts,0.00,0.00,0.05,,,4545083,,,200 um between trunk buffers; flow SDC met after repair on placement parasitics; clk insertion 3.67 ns and skew 1.17 ns at slow (placement parasitics)
grt-12,2026-12-21,9e5f37f,global_route,-0.61,-5.5,-0.16,0,,4545083,,,Metal2 and Metal3 at 70% and Metal4 and Metal5 at 85%; no overflow; 9.15 m of wire; repair at global route took 36 minutes; figures are the flow SDC's
route-12,2026-12-21,9e5f37f,detail_route,,,,0,0,4545083,,,detailed routing of grt-12 reached no violations in its fifth iteration (84 min); antenna repair rounds found 102, 10, 1, 1 and 1 violations and left one; rerun from grt-12 to the GDS on 2026-12-21 (4a91950 and 9a6bba1)
signoff-12,2026-12-21,9a6bba1,signoff,-3.61,-1982,-1.62,0,,4545083,,,whole sign-off run on route-12: setup -3.61 ns (func and bist at slow) and hold -1.62 ns (shift at slow) on extracted parasitics; recovery -0.52 ns; one antenna; VDD drop 19.8 mV at 101 mW; skew 1.70 ns and insertion 3.97 ns at slow (clock_report.tcl)
trials-12,2026-12-21,08ec9cf,cts,,,,,,4545083,,,clock tree trials on place-12: gate clones and a 400 um trunk gave skew 0.71 ns and insertion 2.85 ns at slow on placement parasitics; grid trials g1 to g3
grt-13,2026-12-21,08ec9cf,global_route,0.051,0.0,-0.962,6334,,4545083,,,gate clones and the single grid; setup met and hold -0.96 ns (scan shift into the ring domain) after the tree on the flow SDC; stopped after 15 congestion iterations, the grid's wide via stacks having taken 13% of Metal2 and Metal4
place-14,2026-12-22,864a420,detail_place,0.001,0.0,,,,4545083,,,RTL of 864a420 (arbiter mask decoded; scan_out on 16 mA pads); repair 40% inside the slew and 25% inside the load limits; func at slow with ideal clocks met (worst clk path +0.001 ns); the flow SDC's worst after placement repair -0.087 ns
cts-14,2026-12-22,3a625b1,cts,-0.226,-9.7,0.05,,,4545083,,,gate clones; clock nets over fanout 8 split; test-clock muxes moved up the core tree (ADC 3.10 -> 2.34 ns and ring 2.97 -> 2.35 ns against the core median of 2.44 ns); delay cells after the scan_en (4) and ADC data (6 each) pads; 1985 hold buffers; skew 0.84 ns and insertion 2.91 ns at slow (placement parasitics)
grt-14,2026-12-22,3a625b1,global_route,-0.080,-0.4,-0.018,0,,4545083,,,single grid with two-cut stacks routed globally without overflow in 10 extra iterations (9.10 m); repair at global routing took setup from -0.708 to -0.080 ns and hold from -0.943 to -0.018 ns on the flow SDC; antenna repair to 0
place-15,2026-12-22,8bac05c,detail_place,0.029,0.0,,,,4545083,,,frozen RTL (81058 cells) with the 20 ns test-pin bound; func at slow with ideal clocks met (worst clk path +0.029 ns); flow SDC -0.082 ns
cts-15,2026-12-22,8bac05c,cts,-0.282,-4.1,0.05,,,4545083,,,clones clustered in eights within 80 um; 30 early leaves held back; scan_en 3 pad delay cells; 2110 hold buffers; skew 0.765 ns and insertion 2.903 ns at slow (placement parasitics); two leaf nets of nine loads
grt-15,2026-12-22,8bac05c,global_route,-0.047,-0.1,-0.710,0,,4545083,,,no overflow (9.12 m); setup repaired to -0.047 ns; hold repair stopped at -0.710 ns by the tool's DRT-9419 (parasitics update after a repair move); no database written
cts-16,2026-12-22,775ef88,cts,0.00,0.00,0.05,,,4545083,,,clock gate clones of four registers within 60 um (4365 clones); each SRAM's clock pins two buffers up with a local buffer; 827 hold buffers; skew 0.690 ns and insertion 2.827 ns at slow (placement parasitics); 10 clock pins over 150 ps at typical on estimates
grt-16,2026-12-22,1800bc2,global_route,-0.40,-16.2,-0.25,0,,4545083,,,pin access deferred; repair in the project's hook (setup +0.019 and hold +0.006 ns before antennas); antenna repair 426 violations to none with 318 jumpers and 458 diodes then read setup -0.40 ns and hold -0.25 ns (fast) on global-route estimates; 9.15 m
route-16,2026-12-22,1800bc2,detail_route,,,,0,0,4545083,,,14 threads; no violations after the fifth iteration (59 min with four antenna rounds); no antenna violations by the router's check; final netlist names made unique by a85389a
signoff-16,2026-12-22,a85389a,signoff,-1.837,-1227,-0.212,0,,4545083,,,whole sign-off run on route-16: setup -1.837 ns (func and bist at slow; register ring read multiplexer) and hold -0.212 ns (result SRAM A_DIN at slow); recovery -0.179 ns; lvs and gatesim pass; antenna and ir pass (VDD 8.26 mV); clock slew 469.65 ps on 4 pins; skew 1.024 ns and insertion 2.986 ns at slow (clock_report.tcl)
cts-17,2026-12-23,4f3fcf7,cts,0.00,0.0,-0.30,,,4545083,,,grid stripes clear of SRAM edges; corner-scaled estimates with the kit's cut resistance; SRAM buffers never held back and moved up to 0.35 ns ahead on estimates (result SRAM two more buffers); 7 early leaves held back; hold stopped at -0.30 ns (test-mode scan paths) with 64 hold buffers
grt-17,2026-12-23,4f3fcf7,global_route,-1.78,-6.8,-0.47,0,,4545083,,,no overflow (9.16 m); before repair -6.34 ns and -0.78 ns on the new estimates; setup repaired to -0.297 ns; hold repair stopped with 10 buffers; antenna repair 448+30+7 diodes to none, after which -1.78 ns and -0.47 ns
route-17,2026-12-23,4f3fcf7,detail_route,,,,0,0,4545083,,,14 threads; no violations after the fifteenth iteration (48 min); no antenna violations by the router's check
eco-16,2026-12-23,bdc6465,eco,-4.007,-1860,-0.326,,0,4545083,,,one ECO round on route-16: estimates +0.005 and +0.080 ns; routed clean; antenna pass dropped (346 violations); extracted setup -4.007 ns (from -1.837) on rerouted nets of 0.4 to 0.5 pF; not used
signoff-17,2026-12-23,98027e8,signoff,-2.174,-138.2,-0.092,0,0,4545083,,,whole sign-off run on route-17: setup -2.174 ns (583 endpoints) and hold -0.092 ns (fast); recovery -0.224 ns; 14 slew and 33 load pins; clock slew 511 ps on 5 pins; lvs gatesim antenna ir power pass; skew 1.207 ns and insertion 3.076 ns at slow; all SRAMs 0.38 ns or more ahead of their read-data registers; DRC rules all pass; verdict SIGNOFF FAIL on the stale drc pending row alone (removed during the run)
eco-17,2026-12-23,8840bf0,eco,-0.784,-17.6,0.076,,0,4545083,,,one ECO round on route-17 with the layers' whole capacity in its global route: measured setup -0.784 ns (from -2.174) and hold met; recovery -0.557 ns (from -0.224); 8 slew and 15 load pins; 19 antenna nets left after a dropped antenna pass; not in the sign-off chain
eco-18,2026-12-23,3d0c033,eco,-0.711,-2.2,0.078,,0,4545083,,,two ECO rounds on route-17: reset nets rebuilt as trees (core 14222 loads; 2341 buffers) and recovery met; antenna diodes placed on the round's guides (22+1 and 4 nets; none left; no routing violation); setup -1.541 after round 1 (a buf_1 fanout buffer on 378 fF) and -0.711 ns after round 2; hold met; 0 slew and 14 load pins
signoff-18,2026-12-23,3d0c033,signoff,-0.711,-2.47,,0,,4545083,,,whole make signoff on eco-18 killed by the kernel's OOM killer after 22 min (other runs beside it): setup -0.711 ns (20 endpoints) in func and bist at slow; hold and recovery met; 13/14 pins over their load limit; clock slew 159.32 ps on one pin (typ); antenna equiv rtl crossings sdc constrained exceptions corners macros pass; lvs gatesim drc ir power mutants routing not reached
eco-19,2026-12-23,dd8fab0,eco,-0.800,-1.8,0.078,,0,4545083,,,trial third round on eco-18: 14 nets over a limit on the extraction driven through buf_8s; no pin over the load or slew limit; setup -0.800 ns (engine residual_q[33] to sum_q[37] through a round-1 buf_1 on 289 fF); a first try with buf_1 barred from timing repair too strung 40 buf_2 rebuffers on one lane path (-1.422 ns)
trial18,2026-12-23,uncommitted,cts,-0.33,-4.9,0.05,,,4545083,,,result SRAM against the keep-out's west side (40 um channel) and reset trees at placement; placement half perimeter of result-to-engine nets 53076 um against 40720 (route-17), to the ring 28076 against 30680, so not kept; global route with long-net repair stopped with EST-0104
eco-20,2026-12-23,dd8fab0,eco,-0.132,-0.66,0.079,,0,4545083,,,two ECO rounds on route-17 with long-net drivers buffered on the extraction (36 in round 1) and reset trees: round 1 -0.818 ns, round 2 -0.132 ns; hold met; 0 slew and 1 load pin; no antenna or routing violation
signoff-20,2026-12-23,dd8fab0,signoff,-0.251,-0.91,,0,,4545083,,,whole make signoff of dd8fab0 on eco-20; DRC still running at landing so no verdict; setup -0.251 ns (12 endpoints; core reset release into the ring's ready synchronizer); hold and recovery met; 1 pin over its load limit (606 fF); clock slew 159.77 ps on 1 pin; lvs gatesim ir power antenna mutants pass; skew 1.197 ns; insertion 3.071; SRAMs ahead by 0.370 ns or more
eco-21,2026-12-23,1dd4232,eco,0.092,0.0,0.080,,0,4545083,,,three ECO rounds on route-17 with the synchronizers' bounds read; ready synchronizers off the reset trees; slow drivers on near-critical paths buffered (266 in round 1); 40 registers moved off upper-level clock nets: round 1 -0.727 ns, round 2 -0.028 ns, round 3 +0.092 ns; hold met; 0 slew and 0 load pins; no antenna or routing violation
signoff-21,2026-12-23,0684a47,signoff,-0.025,-0.057,,,,4545083,,,whole make signoff on eco-21 stopped after 70 min (mutants and drc not ended; no verdict): setup -0.025 ns at slow in func and bist on 3 register-file endpoints; hold and recovery met; electrical and clocks pass; lvs gatesim ir power antenna equiv rtl crossings macros pass; routing open on the tool: row
eco-22,2026-12-23,05ccc71,eco,0.254,0.0,0.081,,0,4545083,,,rounds 4 and 5 on eco-21's third round with setup repaired to 0.25 ns: round 4 +0.201 ns with one pin at its 300 fF limit, round 5 +0.254 ns; hold met; 0 slew and 0 load pins; no antenna or routing violation
signoff-22,2026-12-23,fd04d70,signoff,0.104,0.0,0.072,0,0,4545083,,,SIGNOFF OPEN (routing tool: row only); whole make signoff on eco-22 with --record; drc passes on every deck: setup +0.104 ns (slow) and hold +0.072 ns (fast) in every mode; electrical and clocks pass; lvs gatesim mutants ir (VDD 8.02 mV) power antenna pass; routing open on the tool: row; own checks pass but skew (1.200 ns at slow)
grt-22m,2026-12-24,1f147c8,global_route,,,,0,,4545083,,,the flow of 1f147c8 rebuilt from synthesis on a new machine (47 min to global route); the old tree's skew on the global-route SPEF 1.463 ns (1.903 to 3.366) at slow; stopped in detailed routing once grt-22 was read
cts-22a,2026-12-24,uncommitted,cts,,,0.05,,,4545083,,,band-trunk tree: own trunk up the middle channel to one tap per band; skew 0.572 ns on slow placement estimates (gated registers a gate's delay behind the free ones below each tap); 1376 hold buffers
cts-22b,2026-12-24,36bf124,cts,0.00,0.00,0.05,,,4545083,,,subtrees below each tap and the bands balanced at their roots; skew 0.406 ns and insertion 2.780 ns on slow placement estimates; 1083 hold buffers
grt-22,2026-12-24,36bf124,global_route,-0.27,-4.86,0.05,0,,4545083,,,band-trunk tree; no overflow (9.08 m); setup -5.83 ns before repair; skew 0.404 ns and insertion 2.597 ns at slow on the global-route SPEF (old tree 1.463 ns); SRAMs 0.764 ns or more ahead
cts-23,2026-12-24,0ac8d46,cts,0.00,0.00,0.05,,,4545083,,,review fixes C1 and C2: SRAM step before the band balance; test clock alignment on all 180 and 124 registers behind the muxes; skew 0.484 ns and insertion 2.861 ns on slow placement estimates; 1018 hold buffers
grt-23,2026-12-24,0ac8d46,global_route,-0.91,-6.01,0.05,0,,4545083,,,skew 0.528 ns at slow on the global-route SPEF (band 1 latest); two rebuffer chains of 35 and 26 cells on the worst paths; removing them took setup to -3.42 ns (not kept); detailed routing stopped for grt-24
grt-24,2026-12-24,de3cc36,global_route,-0.72,-7.41,0.01,0,,4545083,,,bands and subtrees balanced again on global routes after repair (five buffers); skew 0.316 ns and insertion 2.720 ns at slow on the global-route SPEF; SRAMs 0.771 ns or more ahead; no overflow
route-24,2026-12-24,de3cc36,detail_route,-1.053,-418.4,0.076,0,0,4545083,,,band-trunk tree; 14 threads, no violations after the fourth iteration (37 min); ECO round-0 extraction: setup -1.053 ns, recovery -0.163 ns, 2 slew, 33 load and 3 fanout pins; skew 0.469 ns at slow and 0.180 ns at fast, insertion 2.720 ns, SRAMs 0.733 ns or more ahead; routing top_layer again the 28 bond-pad ports
eco-24a,2026-12-24,4724f8f,eco,0.131,0.0,0.083,,0,4545083,,,first ECO start on route-24 stopped after round 2: round 1 -0.977 ns, round 2 +0.131 ns; hold met; 0 slew and 0 load pins; three adder nets with nine loads each kept, which the timer's own fanout check does not list; a second start with set_max_fanout 8 gave the same first round and was stopped
eco-24,2026-12-24,b0e38b2,eco,0.166,0.0,0.083,,0,4545083,,,six ECO rounds on route-24 at 12 threads: -1.053 (route-24) / -0.929 / +0.046 / +0.125 / +0.192 / -0.137 / +0.166 ns setup at slow; three adder nets over the fanout limit split by driver clones in round 1; round 5 added a buf_2 stage after a net whose antenna diodes the timer counted as loads; round 6 buffered the chain; 2807 nets renamed apart from instances (STA-1652 gone); hold, slew, load and fanout met
signoff-24,2026-12-24,b0e38b2,signoff,0.166,0.0,0.082,,0,4544571,1933915,103177,make signoff JOBS=8 --record on eco-24: SIGNOFF OPEN with only routing top_layer (tool row) open; lvs gatesim mutants ir power drc pass; own checks pass: skew 0.467/0.278/0.187 ns insertion 2.731 ns; derated +0.165/+0.081 ns; power 127.2 mW; drop 6.75/5.00 mV
routing-25,2026-12-24,6960dfa,signoff,,,,,,,,,signoff run --only routing on eco-24 with signoff 1.6d: top_layer still reads the 28 signal ports at their bond pads on TopMetal2 (router wire on TopMetal1 and TopMetal2: 0 um); tool row kept
release-25,2026-12-24,6960dfa,signoff,0.166,0.0,0.082,,0,4544571,1933915,103177,signoff run --release -j 4 on eco-24: SIGNOFF FAIL with 29 passed and only routing (the top_layer tool row) failed; record 19 of 19 within 2%; DRC main and density decks only (extra rules not run in a release of over 10000 cells) 2459 s; whole run 65 min
repro-25,2026-12-24,6960dfa,final,,,,,,,,,make final from an empty build in a fresh clone (1 h 50 min): 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final odb and 6_final def and v byte-equal to route-24's; SPEF differs only in its DATE line
signoff-25,2026-12-24,6960dfa,signoff,0.166,0.0,0.082,,0,4544571,1933915,103177,make signoff JOBS=8 in a fresh clone (build seeded with route-24 stages; ECO six rounds GDS sign-off and own checks rerun): layout byte-equal to eco-24 (GDS but date stamps); SIGNOFF OPEN 29 passed only routing top_layer (tool row) open; record 19 of 19; DRC 10696 s; own checks pass with signoff-24 figures
bench-26,2026-12-25,c1f6f8c,bench,,,,,,,,,signoff run --only lock design bench coverage mutants on the repaired RTL: bench 17 of 17 (ring_timing and marks new); coverage 99.36% lines 98.72% branches; mutants 30 of 30 and 20 of 20; virus window 22.4 us (was 74.4 us); each new check fails on d00c856
cts-26,2026-12-25,a2e36f2,cts,-1.19,-4.62,0.05,,,4545083,,,repaired RTL from an empty build; clock tree stage's repair strung rebuffer chains (rebuffer15468 to 15506 in 4_cts.odb)
grt-26a,2026-12-25,a2e36f2,global_route,-2.51,-28.97,0.01,0,,4545083,,,worst path phase_step_q[13] through a chain of 34 single-load rebuffers (hold slack 2.19 ns); 75 chains of 4 or more held 556 buffers; taking out the 249 rebuffer-chain buffers gave -0.78 ns on placement estimates; detailed route stopped
grt-26,2026-12-25,3826efd,global_route,-1.36,-29.35,0.02,0,,4545083,,,chains taken out before global routing (7 chains 131 buffers) and after the repair (5 chains 135 buffers) then hold repair; no overflow 9.25 m; worst engine phase and code steps and CORDIC stage 2; 48 min
route-26,2026-12-25,3826efd,detail_route,-2.111,-151.2,0.027,0,0,4545083,2910478,,14 threads no violations (54 min); ECO round-0 extraction: setup -2.111 ns on the regs read multiplexer (nand2_1 and a21oi_2 on 0.24 pF), recovery -0.056 ns, 21 slew 39 load and 3 fanout pins
ci-26,2026-12-25,9edf61f,ci,,,,,,,,,.ci/run on a fresh clone with an empty HOME under nice beside the ECO stage: passed in 1664 s
eco-26a,2026-12-25,f14bb60,eco,-1.175,-28.30,0.079,,0,4545083,,,first ECO start on route-26: round 1 -0.029 ns on estimates and -1.175 ns routed with a chain of 19 or more rebuffers before phase_step_q[31]; stopped
power-26,2026-12-25,3a93220,signoff,,,,,,,,,signoff run --only power and ir on route-26 (flow's routed die before the ECO) on the 22.4 us virus window: power 139.81 mW (SRAMs 0.80 mW); drop VDD 7.19 mV VSS 5.73 mV (8.99 and 7.16 mV at 1.25 x); make current-density 31.8% of 70% of the limit (Metal1 VSS)
eco-26,2026-12-25,90a1f33,eco,-0.728,-1.55,0.081,,0,4545083,,,ECO on route-26 with chains taken out in each round: round 1 -0.678 ns (114 chain buffers out; 43 min); round 2 -0.733 ns slew cap fanout 0; round 3 -0.728 ns TNS -1.55; worst the engine's phase subtractor into phase_step_q[31] (0.29 pF wire; launch clock 0.40 ns late; estimates 0.7 ns optimistic); stopped after round 3
function2,2026-12-25,356a577,bench,,,,,,,,,carry-select subtractors for the engine's carrier and code steps: bench 17 of 17; coverage 3 of 3; mutants 30 of 30 and 20 of 20
place-27,2026-12-25,356a577,detail_place,0.00,0.00,-0.70,,,4560830,,,make place from an empty build in a clone: func worst setup met on slow placement estimates with ideal clocks; phase_step_q +0.47 ns (route-26's placement -0.59), code_step_q +0.55 (+0.24); not laid out further
ci-26c,2026-12-25,356a577,ci,,,,,,,,,.ci/run on a fresh clone with an empty HOME under nice beside place-27: passed in 1862 s
cts-27,2026-12-25,356a577,cts,0.054,0.0,,,,4560830,,,make final in the place-27 clone: the clock tree stage's setup repair ended at +0.054 ns on placement estimates (cts-26: -1.185 ns); not run further when recorded
ci-27,2026-12-25,3188a83,ci,,,,,,,,,.ci/run on a fresh clone with an empty HOME under nice beside the clock tree stage of make signoff: passed in 1528 s
grt-27,2026-12-25,3188a83,global_route,-0.59,-12.98,0.01,0,,4560830,,,make signoff (build seeded with place-27's stages of equal stamps): tree 35.5 min (setup repair +0.054 ns as cts-27); global-route repair to -0.000 on estimates then 4 chains 77 buffers out; no overflow 9.11 m; 26 min (grt-26 -1.36 ns)
route-27,2026-12-25,3188a83,detail_route,-1.720,-323.58,-0.059,0,0,4560830,,,14 threads no violations (64 min) 7.10 m 792122 vias; ECO round-0 extraction: worst lane 0 word clock gates behind a nor2_2 and inv_1 on over 0.2 pF (slew 48 cap 54 fanout 3 pins); recovery -0.050 ns
eco-27,2026-12-25,3188a83,eco,0.183,0.0,0.080,,0,4560830,,,ECO stage on route-27: rounds 1 -0.588 2 +0.067 (cap 1) 3 +0.102 4 -0.079 5 -0.049 6 +0.207 met and kept; renamed result +0.183 ns slow setup hold +0.084 slow +0.080 fast; no router violations in any round; 2 h 11 min
signoff-27a,2026-12-25,3188a83,signoff,0.183,0.0,0.081,,,4560830,,,make signoff JOBS=8 SIGNOFF_FLAGS=--record on eco-27 while running: slack 60/60 corners 15/15 lvs 26/26 power bench 17/17 coverage equiv pass; clocks fail slew at typical 281.54 ps on 37 ring-clock pins; routing top_layer open (tool row); ir gatesim mutants drc not yet ended when recorded; make clock-report skew 0.501/0.314/0.230 ns SRAM margin 0.693/0.432/0.291 ns
ci-27b,2026-12-25,3a75044,ci,,,,,,,,,.ci/run on a fresh clone with an empty HOME under nice beside signoff-27 the trial-28 ECO stage and the own checks: passed in 3883 s
eco-28,2026-12-25,02da357,eco,0.133,0.0,0.083,,0,4560830,,,ECO stage on route-27 with far leaf buffers moved: rounds 1 -0.285 2 +0.041 3 +0.040 4 -0.053 5 +0.229 6 +0.133 ns setup at slow; none met (one SRAM input pin 0.600 ns against 0.595 ns from round 2 on); the keep rule fell back to round 6
patch-28,2026-12-25,a459709,patch,0.133,0.0,0.083,,0,4560830,,,patch stage on eco-28: pass 1 buf_4 at the SRAM input pin; pass 2 buf_8 at a read-data flop over its load limit and one diode; slew load and fanout 0; no routing violation; about 12 min a pass
ci-28,2026-12-25,a459709,ci,,,,,,,,,.ci/run on a fresh clone with an empty HOME under nice beside signoff-28: passed in 1397 s
signoff-28,2026-12-26,a459709,signoff,0.133,0.0,0.081,,,4560830,,,make signoff JOBS=8 on patch-28 stopped by a machine shut-down: slack 60/60 corners 15/15 power 142.5 mW and 22 other checks pass; clocks 27/28 only on the stale clock slew pending row (item met); routing top_layer open (tool row); ir lvs gatesim mutants drc not ended
ci-29,2026-12-26,f1b1b88,ci,,,,,,,,,.ci/run on a fresh clone with an empty HOME under nice beside make final: passed in 1175 s
route-29,2026-12-26,f1b1b88,detail_route,-1.720,-323.58,0.019,0,0,4560830,,,make final from an empty build (2 h 05 min): tree +0.054 ns on estimates; global route -0.59 ns no overflow; 14 threads no violations (58 min) 792122 vias; ECO round-0 extraction as route-27
eco-29,2026-12-26,f1b1b88,eco,0.229,0.0,0.083,,0,4560830,,,rounds 1 -0.285 2 +0.041 3 +0.040 4 -0.053 5 +0.229 ns setup at slow as eco-28; round 5 met under the new keep rule (its one slew and one load miss are of the kinds the patch clears) and kept; no routing violations; 2 h 12 min
patch-29,2026-12-26,f1b1b88,patch,0.229,0.0,0.083,,0,4560830,,,pass 1 buf_4 at the history SRAM input pin and buf_8 at the slip threshold bit 15 driver (one diode); pass 2 buf_8 at the history read-data flop (one diode); slew load and fanout 0; no routing or antenna violations; 26 min
ci-30,2026-12-26,49cf61a,ci,,,,,,,,,.ci/run on a fresh clone with an empty HOME under nice beside the drc check: passed in 1323 s
signoff-30,2026-12-26,49cf61a,signoff,0.229,0.0,0.081,,0,4560830,1946660,,make signoff JOBS=8 --record on patch-29 (flow as f1b1b88): SIGNOFF FAIL on goals die_area_um2 8098010 against 8076510 (core one row over the freeze side); drc 3 of 3 (13162 s) and 26 other checks pass; routing top_layer open (tool row); own checks pass
grt-31,2026-12-26,20faeda,global_route,-0.36,-6.31,-0.03,0,,4545083,,,make final from an empty build on the freeze outline (core 2131.92 um; starting utilization 52.1%): no overflow (Metal2 35.1% Metal3 34.4%); route-29's grt read -0.59 ns tns -12.98
route-31,2026-12-26,20faeda,detail_route,-1.438,-223.66,-0.037,0,0,4545083,,,make final on the freeze outline (1 h 46 min): first pass 0 violations at iteration 4 (29 min) none after repair 794594 vias; ECO round-0 extraction recovery -0.234 slew 2 cap 42 fanout 3
eco-31a,2026-12-26,20faeda,eco,0.052,0.0,0.082,,0,4545083,,,ECO rounds on route-31 not ended: 1 -0.764 2 -0.305 3 +0.052 4 -0.187 ns setup at slow; slew load fanout 0 from round 2; round 5 running at 17:46
eco-31,2026-12-26,20faeda,eco,0.052,0.0,0.082,,0,4545083,,,rounds 1 -0.764 2 -0.305 3 +0.052 4 -0.187 5 -0.019 6 -0.031 ns setup at slow; none met the 0.15 ns margin so round 3 kept (slew load fanout 0); rounds 5 and 6 and the keep step taken on from round 4's database by the recipe's commands after the stop; no routing or antenna violations
patch-31,2026-12-26,20faeda,patch,0.052,0.0,0.082,,0,4545083,,,one pass: no SRAM input pin over its slew limit and no driver over its load limit so the kept round passes unchanged; final report seal stream-out and fill 6 min
signoff-31,2026-12-26,402e75e,signoff,0.052,0.0,0.080,,,4545083,,,make signoff JOBS=8 --record on patch-31 stopped at 20:15 after clocks failed: 2 of 14547 register clock pins over 150 ps typical (request_data[16] 210.57 ps and [13] 170 ps on ring-clock leaves 250 um away); slack 60/60 electrical 28/28 and 18 other checks passed; no verdict
patch-32,2026-12-26,82ec84a,patch,0.052,0.0,0.075,,0,4545083,,,clone of each far register's leaf buffer on its input net: routed clean but 2 clock nets over the fanout limit of 8; stopped before GDS
patch-33,2026-12-26,382ab42,patch,0.052,0.0,0.082,,0,4545083,,,one pass: buf_4 beside each of the two far ring-clock registers driven by its leaf (one antenna diode added); no routing or antenna violations; slew load fanout 0
ci-33,2026-12-26,f1b3fdf,ci,,,,,,,,,.ci/run on a fresh clone with an empty HOME under nice beside the sign-off run: passed in 1173 s
signoff-33,2026-12-26,382ab42,signoff,0.052,0.0,0.080,,0,4544570,1943760,,make signoff JOBS=8 --record (patch stage redone then the whole run): SIGNOFF OPEN on routing top_layer alone (tool row); 28 checks pass incl. drc 3 of 3 (13698 s) clocks 27/27 goals 3/3 (die 8076510 um2); own checks pass (skew 0.531/0.324/0.248 SRAM margin 0.711/0.437/0.286 current density 30.3% derated +0.040/+0.079 xprop scan pad list signal layers)
