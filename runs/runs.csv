run,commit,stage,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,cell_area_um2,note
synth-p7,1bb04f6,synthesis,7,0,,,,9536.5,POOL_ENTRIES 7; 56872 cells; estimate of the layout
synth-p5,1bb04f6,synthesis,1,0,,,,,POOL_ENTRIES 5; 50812 cells
synth-p3,1bb04f6,synthesis,3,0,,,,,POOL_ENTRIES 3; 46836 cells
place-1,fbcffd7,global route,7.9,0,,52,,,func slow corner after detailed placement; 52 tracks of overflow left after global route
route-1,75d7d4d,final,6.2,0,4.8,2,0,13044,netlist from before the RTL fix; sign-off slack and electrical pass with hold +0.2 ps
signoff-1,75d7d4d,sign-off,11.2,0,0.2,2,0,13044,whole run on route-1: 20 checks pass; gatesim rtl crossings ir fail; constraint audit timed out
route-2,543a8b6,final,-4.72,-4.72,8.51,,0,,fresh netlist after the RTL fix; the allocator grant loop misses by 4.7 ps after detailed routing
route-3,7e2b499,final,4.38,0,8.95,,0,,setup repaired to 15 ps before routing and an ECO round to 5 ps; slack gate passes
power-1,75d7d4d,own power scripts,,,,,,,routed layout of the netlist before the RTL fix; standard cells 71.5 mW full load; idle 5.8%; partial 46.5%; IR at 1.25x 105.5 mV VDD and 52.9 mV VSS
signoff-2,7e2b499,sign-off,9.2,0,8.7,,0,,whole run on route-3: gatesim rtl slack drc lvs pass; crossings fixed after; ir 37.6%/26.2%; constraint audit unfinished
power-2,7e2b499,own power scripts,,,,,,,route-3 layout; standard cells 74.8 mW full load; idle 6.6%; partial 46.1%
power-2-ir,7e2b499,own IR map,,,,,,,route-3 layout at 1.25x full load: 106.0 mV VDD (15.2%) and 53.8 mV VSS (7.7%)
ir-exp-1,69829ff,grid trials,,,,,,,scratch grid trials on the route-3 layout (not kept); one point a bump 16.6%/8.6% at 1.25x with the SRAM estimates; kept grid 2.6%/2.4%
route-4,51cc66f,final,13.26,0,8.42,10,0,,grid with 16 um bump pads; M8 M9 2 um at 6.25 um; M6 at 5.4 um; one ECO round
power-3,51cc66f,own power scripts,,,,,,,route-4 layout; standard cells 74.2 mW full load; idle 6.2%; partial 45.7%; gated flops 97.2%; SLVT 22.6%
power-3-ir,51cc66f,own IR map,,,,,,,route-4 layout at 1.25x full load: 22.86 mV VDD (3.27%) and 15.80 mV VSS (2.26%)
signoff-3,547698d,sign-off,17.2,0,8.5,10,0,13347,make signoff on a clean checkout of the route-4 layout; all checks pass but ir (5.77%/8.07%); constraint audit passes; stale pending rows removed after
so-ir-4,712528c,sign-off power and ir,,,,,,,signoff run --only power and ir on route-4 with the new limits (SRAMs at Liberty power alone): 261.5 mW; drop 5.27% VDD and 7.37% VSS at the fab table macro
ir-xcheck-4,3785f06,own IR map,,,,,,,route-4 layout at sign-off's load (macros' Liberty power; 1.0x): 259.2 mW; 4.84% VDD and 6.93% VSS against sign-off's 5.27% and 7.37%
ir-exp-2,7fceed5,grid trials,,,,,,,route-4 layout with its grid rebuilt by the flow's grid script; channel edge and table straps: 2.53%/2.09% at the requirements' load (1.25x); 4.61%/4.25% at sign-off's load
flow-ir-1,7fceed5,final,17.08,0,7.55,5,0,,channel straps (first rule at 1.35 um: 2394 router violations; then fixed) and M6 edge straps; not kept
groute-exp-1,7fceed5,global route,5.46,0,10.00,19,,,M6 layer adjustment 0.05 instead of 0.1; not kept
route-5,7fceed5,final,7.12,0,7.31,9,0,,channel edge and table straps; BIST select case analysis by pin polarity
groute-exp-2,1a7eb99,global route,8.39,0,9.96,4,,,two rows kept empty at each channel mouth through every stage; not kept (came after route-5 went into sign-off)
views-1,771bcd9,hand-off views,,,,,,,make views and views-check on the route-4 layout: 18 checks pass; 7 bad-input cases fail as they must
partial-1,bdc472e,final,16.08,0,4.28,7,0,13060,attempt 1 (runs/partial_load_attempts patch 0001): rx register behind one gate per port; global route setup 10.80 ps; standard cells 73.37 mW full load; idle 5.17%; partial 45.46%; not kept
partial-2,8d17c34,final,16.60,0,8.24,7,0,13775,attempt 2 (patch 0002 on 0001): switch gate for allocator and crossbar; global route setup 5.68 ps; 18450 hold buffers; standard cells 75.85 mW full load; idle 2.75%; partial 45.39%; not kept
partial-3,1591197,final,9.99,0,7.79,4,0,13490,attempt 3 (patch 0003 on 0002): rx gate and pin flops at the branch points; global route setup 6.37 ps; standard cells 74.08 mW full load; idle 2.72%; partial 45.60%; not kept
signoff-4,1a7eb99,sign-off,,,,9,0,,make signoff on a clean checkout of route-5; stopped after 45 minutes: electrical failed (fab_rx_valid and rst_n met logic with no port buffer); ir 4.64%/4.28% (tool rows); all other finished checks passed
route-6,92764be,final,14.59,0,6.11,8,0,,every loaded port buffered; mouth rows kept empty; channel strap fixes from the review
power-5,92764be,own power scripts,,,,,,,route-6 layout (SAIF files from the signoff-5 checkout's gate-level bench); standard cells 74.40 mW full load; idle 6.32%; partial 46.54%; gated flops 97.21%; SLVT 24.61%
power-5-ir,92764be,own IR map,,,,,,,route-6 layout at 1.25x full load with the SRAM estimates: 16.15 mV VDD (2.31%) and 14.23 mV VSS (2.03%)
ir-xcheck-6,92764be,own IR map,,,,,,,route-6 layout at sign-off's load (macros' Liberty power; 1.0x): 259.4 mW; 4.21% VDD and 3.88% VSS against sign-off's 4.64% and 4.27% (signoff-5)
ir-xcheck-6b,92764be,IR diagnostic,,,,,,,the own map's solve on route-6 with sign-off's per-cell powers (262.0 mW): 4.63% VDD and 4.27% VSS; the difference lies in the load's spread; scratch script not kept
mutants-6,94ccf27,sign-off mutants,,,,,,,signoff run --only mutants after the exact enable latency check: 29 of 30 and 20 of 20 in control; survivor 11 proved equal by SBY
views-2,c7a9cfa,hand-off views,,,,,,,make views and views-check on the route-6 layout: 18 checks pass; 7 bad-input cases fail as they must after the GDS case stopped naming layout-dependent counts
signoff-5,92764be,sign-off,22.0,0,8.0,8,0,13383,make signoff on a clean checkout of route-6: SIGNOFF OPEN with only ir open (4.64%/4.27%; tool rows); constraint audit passes; own checks 7 pass; power-ratios open; views-check failed on a stale fault-case count (fixed in c7a9cfa)
route-7a,83b185b,final,2.98,0,8.54,37,0,,"trial: the AXI reset fix on route-6's scripts; first global route 8 tracks, 37 after the incremental reroute of the repairs; not kept"
layout-b1,83b185b,final,7.64,0,7.65,14,0,,"trial in a scratch tree: B channels 4.86 um and M5 edge straps on the same netlist; first global route 2 tracks, 14 after the incremental reroute"
layout-b2,83b185b,final,10.21,0,7.24,7,0,,trial: as layout-b1 with the guides from a whole global route of the repaired design (14 to 7 tracks); scripts kept for route-7
route-7,3843798,final,6.94,0,6.65,6,0,,AXI readies and valids held off by the synchronizer output; B channels 4.81 um; M5 edge straps; whole final global route (first route 5 tracks); die 258.12 x 103.41 um
axi-bench,8a6c0aa,sign-off bench,,,,,,,"signoff run --only lock,design,bench after the AXI hold-off bench changes: lock 2 of 2, design 14 of 14, bench 15 of 15; resets 18321 cycles; line rate 99.98%; five AXI hold-off mutants each fail resets in the simulator"
xing-7,3843798,sign-off crossings,,,,,,,signoff run --only crossings on route-7: 40 registers reached by axi_rst_n with the reset in the take conditions; 6 after taking it out (6e34398); passes with the axi_rst_n crossing entry (f5e8c04)
signoff-6,f5e8c04,sign-off,,,,6,0,,make signoff on a clean checkout of route-7 beside a --release run: the sign-off command was killed for memory after 29 minutes (size placement design structure grid bench crossings equiv coverage had passed); own checks to scan-final passed; the power bench build stopped on a Verilator internal error at the bench's fork (fixed in e093652); --release run stopped with it
views-3,c895393,hand-off views,,,,,,,make views and views-check on the route-7 layout: 18 checks pass; 7 bad-input cases fail as they must; port slacks all positive at all three corners
signoff-7,56cc750,sign-off,13.3,0,6.0,6,0,13368,"release 1.0: make signoff SIGNOFF_JOBS=7 on a clean checkout of route-7 (DEF identical): SIGNOFF OPEN with only ir open (4.46%/4.17%; tool rows); own checks 9 pass, power-ratios open (idle 6.41%, partial 46.41%); own IR map 2.29%/1.82%; gated 97.22%, SLVT 19.23%; 260.1 mW (187.1 SRAM Liberty); 56674 cells"
release-1.0,56cc750,sign-off --release,13.3,0,6.0,6,0,13368,"signoff run --release -j 7 on the same build: SIGNOFF FAIL (27 passed; failed: ir, the two drop rows); record check agrees with signoff-7's 23 figures"
views-4,61033e9,hand-off views,,,,,,,make views-check on route-7's views with the new corner-order check: 20 checks pass (8 bad-input cases fail as they must); fast below typical below slow on all 5580 delay tables
ir-retry,8af804e,sign-off --only power ir,,,,,,,signoff run --only power ir -j 4 on route-7 with signoff 1.6d: power passes (260.09 mW); ir open at 4.4589% VDD and 4.1747% VSS as in signoff-7; SIGNOFF PARTIAL
layout-p1,8af804e,global route,1.97,0,8.77,6,,,route-7's scripts with -routability_driven on both placements (for this run only): placement identical to route-7; first route 5; not kept
gr-trials,49a4605,global route,,,,5,,,make flow-groute-trial on route-7's repaired design: whole reroute 5; up to 100 rounds 5; M6 reserve 0 3; M4 and M6 reserves 0 0; M6 region share 0.2 over macros 2308; M6 obstruction 1 row in 6 over banks 4; 1 in 4 9 (runs/overflow_trials.rst)
gr-origin,49a4605,global route,,,,5,,,as gr-trials with -grid_origin {0 240} added for this run only: gcells unchanged; 5
layout-u0,49a4605,global route,-5.31,-25.87,4.88,2,,,keep_under_tables 1 with the tap-row fault (top 0.6 um under each table empty): first route 3; not taken
layout-u1,ceb878a,global route,-20.08,-193.64,-3.84,7,,,keep_under_tables 1 (whole space under each table empty): first route 4; after repair 29; not taken
layout-r0,a01aed3,routed,7.56,0,6.84,1,0,,route-7's clock tree stage on with the M4 and M6 global route reserves at 0 (for this run only): first route 0; final 1; detailed route clean from 7523 violations; not taken
layout-c25,089cf5b,global route,10.02,0,2.90,4,,,trial from route-7's scan stage with channel_density 0.25 (for this run only): first route 2; not taken (runs/route_8.rst)
layout-c45,089cf5b,global route,7.38,0,8.89,4,,,trial from route-7's scan stage with channel_density 0.45 (for this run only): first route 2; not taken
route-8,089cf5b,final,7.25,0,9.06,0,0,,channels capped at 35% cell density in global placement; global route first 0 and final 0; detailed route clean from 6481 violations; final DEF identical to the 0.35 trial's
signoff-8a,8657219,sign-off,,,,0,,,make signoff SIGNOFF_JOBS=7 on a clean checkout of route-8 (final DEF identical): crossings failed 7 of 8 (the other entry for rst_n matched nothing; route-8's repair rebuilt the test-mode reset bypass so that the case analysis blocks it); stopped after 25 minutes
xing-8,8657219,sign-off --only crossings,,,,,,,signoff run --only crossings on the same build without that entry: 7 of 7 pass; entry removed in a6c17d1
signoff-8,a6c17d1,sign-off,7.42,0,8.34,0,0,13240,"release 1.1: make signoff SIGNOFF_JOBS=7 on a clean checkout of route-8 (DEF identical): SIGNOFF OPEN with only ir open (4.44%/4.18%; tool rows); sign-off command 7727 s; own checks 9 pass, power-ratios open (idle 6.76%, partial 46.47%); own IR map 2.31%/1.83%; gated 97.22%, SLVT 20.80%; 260.5 mW (187.2 SRAM Liberty); 56674 cells"
release-1.1,a6c17d1,sign-off --release,7.42,0,8.34,0,0,13240,"signoff run --release -j 7 on the same build beside signoff-8: SIGNOFF FAIL (27 passed; failed: ir, the two drop rows); record check agrees with signoff-8's 23 figures"
power-8,3f345ef,own power scripts,,,,,,,route-8 built again from a clean tree of 3f345ef: make power-ratios power-breakdown gives 73.14 mW full load (idle 6.76%; partial 46.47%); breakdown by class clock 18.46; registers 23.52; logic 16.34; hold 5.77; repair 4.30; ports 4.39; leakage 0.36 mW; 12874 hold cells (5562 at scan inputs)
layout-hb,8491298,final,6.17,0,8.80,0,0,,power trial from route-8's tree stage: delay cells HB1xp67 to HB4xp67 free for every repair (for this run only): 8146 hold cells; estimate 69.51 mW; first global route 1
layout-hbm,8491298,final,4.75,0,6.71,1,0,,hb with hold margins 4 and 2 ps: 7241 hold cells; estimate 69.30 mW; not taken alone
layout-so,8491298,final,6.01,0,6.19,0,0,,hbm with the scan chains ordered by clock leaf after the tree: hops across leaves 11839 to 3219; 4563 hold cells; estimate 68.34 mW
layout-mc,8491298,final,3.69,0,6.90,0,0,,so with the macros fed two levels above their registers' leaves: hold cells at macro pins 1629 to 743; estimate 68.06 mW
layout-rp,8491298,final,-2.52,-4.99,6.68,0,0,,mc with power recovery after the tree (for this run only): setup missed; estimate 67.96 mW; not taken
layout-pb,8491298,final,-3.33,-3.37,6.28,0,0,,mc with delay cells at one-register inputs and BUFx2 at the other ports; setup repair took delay cells as buffers on the worst path; estimate 66.57 mW; not taken
layout-cg,8491298,final,1.82,0,6.29,2,0,,pb with synthesis gating up to 32 flops a gate (for this run only): 1005 gates; not taken (overflow; setup; new netlist)
layout-c1,8491298,final,11.33,0,2.42,0,0,,mc with delay cells for hold repair alone; HB3xp67 port cells and the reset bypasses kept: estimate 67.63 mW
layout-c2,8491298,final,18.36,0,4.23,1,0,,c1 with the port budgets read again on each stage's wires: estimate 68.43 mW
layout-c3,8491298,final,14.52,0,4.74,0,0,,c2 with BUFx2 at the other ports: 4141 hold cells; estimate 67.46 mW; bench 66.89 mW (run power-c3); taken as route-9
layout-c4,8491298,final,17.22,0,2.14,1,0,,c3 with the router's hold repair kept to missed endpoints (for this run only): 1475 hold cells; bench 66.63 mW; idle 7.29%; partial 47.72% (run power-c4); final global route 1 track; not taken
layout-c4b,8491298,final,17.22,0,2.14,1,0,,c4 with three rounds of moving cells from under the overflowing gcell edge and routing again: the edge moved and stayed; not taken
layout-c5,8491298,final,12.08,0,2.11,3,0,,c4 with a setup margin of 10 ps: estimate 67.54 mW; not taken
layout-c6,8491298,final,4.54,0,2.41,0,0,,c4 with the tree built to 65 ps slew at the slow corner: estimate 67.18 mW; clock class unchanged; not taken
layout-c7,8491298,final,-2.36,-5.77,7.06,2,0,,c3 with the tree built to 65 ps: setup missed; estimate 66.63 mW; not taken
layout-cg16,8491298,final,5.01,0,2.19,4,0,,c4 with synthesis gating up to 16 flops a gate (for this run only): 1425 gates; not taken
layout-c9,8491298,final,6.15,0,6.25,1,0,,c3 with 2010 leaf gates sized down after the tree: estimate 67.21 mW; routed clock slew 56 ps at slow; final global route 1 track; not taken
power-c3,8491298,own power scripts,,,,,,,make power-ratios power-breakdown on layout-c3 (final DEF identical to route-9's): 66.89 mW full load; idle 7.27%; partial 47.60%; hold 1.50 mW in 4141 cells (1455 at scan inputs; 1885 at register data; 762 at macro pins)
power-c4,8491298,own power scripts,,,,,,,make power-ratios on layout-c4: 66.63 mW full load; idle 7.29%; partial 47.72%
route-9,8491298,final,14.52,0,4.74,0,0,,delay cells for hold repair; scan order by clock leaf; macros clocked a level earlier; port budgets read on wires; hold margins 4 and 2 ps; HB3xp67 and BUFx2 port buffers; reset bypasses kept: first global route 3 and final 0; detailed route clean from 6374 violations; 73683 cells; utilization 67.6%; final DEF identical to layout-c3
ir-9,cb7a1a1,own IR map,,,,,,,make ir-map on route-9's DEF with the workload activity of power-c3: 14.14 mV (2.02%) VDD at a port buffer in the top row and 12.17 mV (1.74%) VSS at 1.25 times full load
signoff-9,cb7a1a1,sign-off,19.95,0,5.75,0,0,12357,release 1.2: make signoff SIGNOFF_JOBS=7 on a clean checkout of route-9 (final DEF identical): SIGNOFF OPEN with only ir open (4.38% and 4.14%; tool rows); sign-off command about 7090 s; own checks 9 pass and power-ratios open (66.89 mW full load; idle 7.27%; partial 47.60%); own IR map 2.02% and 1.74%; gated 97.22%; SLVT 24.61%; 254.6 mW (187.2 SRAM Liberty); 73683 placed cells
release-1.2,cb7a1a1,sign-off --release,19.95,0,5.75,0,0,12357,signoff run --release -j 7 on the same build beside signoff-9: SIGNOFF FAIL (27 passed; failed: ir; the two drop rows); record check agrees with signoff-9's 23 figures
route-10a,07a3611,final,15.39,0,6.94,,0,,"spares placed in the placement stage after repair and legalized with the design (94 clusters, 1410 cells); the final global route printed 2 tracks over at its last pass, and its final congestion report was not kept; detailed route left no violation"
power-10a,07a3611,own power scripts,,,,,,,"make power-ratios on route-10a: 67.916 mW full load (bound 67.4 missed); idle 7.13%; partial 47.31%; breakdown: clock +0.47, hold +0.32, repair +0.49 mW over route-9"
base-try,07a3611,sign-off --only,,,,,0,,"signoff 1.6d -j 4 on route-10a: placement, structure, grid, lvs, crossings, equiv, macros, electrical, slack, routing, gatesim and drc pass; clocks not finished (stopped once route-10a was left)"
eco-rehearsal-10a,7ae6a74,sign-off --only,17.89,0,5.72,,0,12612,"rehearsal patch on route-10a (one net through a spare BUFx2, one through two spare inverters): stage 16 s; 9 nets changed on M2-M6 and V1-V5; frozen (base_layers, pins, pin_order, outline) and 8 more checks pass"
layout-w1,07a3611+,final,11.84,0,6.44,2,0,,trial: spares into free sites after the placement stage's legalization; final global route 2 tracks over; power estimate 68.09 mW with route-10a's activity (67.92 for route-10a itself); not taken
route-10,e765621,final,14.51,0,5.35,0,0,,"spares placed in the final stage into free sites of the routed layout before fill; global route as route-9 (first 3 tracks, final 0); 188 tie nets routed in 3.6 s with no violation; 78837 other cells with route-9's master and place; 75093 cells; clusters within 0.88 um of their points; no band point over 12.8 um from a cluster"
power-10,e765621,own power scripts,,,,,,,make power-ratios on route-10: 66.899 mW full load (bound 67.4); idle 7.27%; partial 47.60%; by class within 0.01 mW of route-9; 4141 hold cells; gated 96.70% with the spare flops counted ungated (97.22% without); SLVT 24.15%
eco-rehearsal,e765621,sign-off --only,19.46,0,5.75,,0,12522,"rehearsal patch on route-10 (_016154_ through spare_s1_06_buf2; _029549_ through spare_csr_1_inv and spare_csr_2_inv): stage 16 s and GDS 96 s; 8 nets changed on M2-M6 and V1-V5; frozen 4 of 4 with 0 changes and nets_rerouted 8; structure, placement, lvs, equiv, routing, electrical, slack and drc pass; not released"
ir-10,e765621,own IR map,,,,,,,"make ir-map on route-10's DEF with the workload activity of power-10: 14.15 mV (2.02%) VDD at a port buffer in the top row and 12.17 mV (1.74%) VSS at 1.25 times full load, as route-9"
signoff-10,e765621,sign-off,19.46,0,5.75,0,0,12522,"release 1.3: make signoff SIGNOFF_JOBS=7 on a clean checkout of route-10 (final DEF identical): SIGNOFF OPEN with only ir open (4.38% and 4.14%; tool rows); sign-off command about 7340 s, make signoff 143 min; own checks 10 pass (flow-spares among them) and power-ratios open (66.90 mW full load; idle 7.27%; partial 47.60%); own IR map 2.02% and 1.74%; gated 96.70% with the spare flops counted; SLVT 24.15%; 254.6 mW (187.2 SRAM Liberty); 75093 placed cells, 1410 of them spares"
release-1.3,e765621,sign-off --release,19.46,0,5.75,0,0,12522,signoff run --release on signoff-10's build: a first start at -j 7 was killed by the out-of-memory killer after 6.5 minutes (6 checks passed); started again at -j 5 and ended after 208 minutes: SIGNOFF FAIL (27 passed; failed: ir; the two drop rows); record check agrees with signoff-10's 23 figures
size-11,a2e5128,sign-off --only,,,,,,,"signoff run --only size on the synthesized netlist with the partition fix: 56,342 cells as sign-off counts them (buffers and ties aside; 56,540 in all) against the bar of 85,500 (1.5 times the planned 57,000), PASS"
route-11a,a2e5128,final,12.05,0,6.09,,0,,"new layout from synthesis with the partition end in 8 bits; mbist with the select free: 1,705 macro pins timed from the select flops, +38.7 ps setup, +18.3 ps hold; shift with scan_en free: one hold miss of -33.3 ps at an SE pin beside the scan_en port buffer, which the flow did not time"
route-11,60ca26a,final,16.03,0,6.58,1,0,,"route-11a's netlist; the flow's hold repair sees scan_en with a minimum input delay of 0; shift: no hold miss; mbist select to macros +34.19 ps setup and +26.13 ps hold (make flow-bist-select); final global route 1 track over the adjusted capacity on 1 gcell edge with free tracks, detailed route and antennas clean; 76189 cells; 4247 hold cells"
ci-11,60ca26a,CI,16.03,0,6.58,,0,,".ci/run on a clean clone with an empty HOME: 18 of 18 steps pass in about 19 minutes; the new coverage step 94 s, flow-bist-select 17 s"
power-11,60ca26a,own power scripts,,,,,,,"make power-ratios on route-11 in the working tree: 66.888 mW full load (bound 67.4); idle 4.492 mW, 6.72%; partial 31.890 mW, 47.68%; gated 96.70% with the spare flops counted; SLVT 23.03% of 76189 cells; 4247 hold cells"
ir-11,60ca26a,own IR map,,,,,,,make ir-map on route-11's DEF with the workload activity of power-11: 14.27 mV (2.04%) VDD and 12.27 mV (1.75%) VSS at 1.25 times full load
signoff-11,60ca26a,sign-off,21.0,0,6.18,1,0,12611,"release 1.4: make signoff SIGNOFF_JOBS=7 on a clean checkout of route-11 (final DEF identical): SIGNOFF OPEN with only ir open (4.54% and 4.16%; tool rows); all 60 slack items pass in func, shift (scan_en free) and mbist (select free); sign-off command 4873 s, make signoff 7729 s; own checks 11 pass (flow-bist-select among them) and power-ratios open (66.89 mW full load; idle 6.72%; partial 47.68%); own IR map 2.04% and 1.75%; gated 96.70%; SLVT 23.03%; 254.3 mW (187.3 SRAM Liberty); 76189 placed cells; 143013 timed endpoints"
release-1.4,60ca26a,sign-off --release,21.0,0,6.18,1,0,12611,"signoff run --release -j 5 on signoff-11's build, side by side with it: SIGNOFF FAIL (27 passed; failed: ir, the two drop rows, 4.54% and 4.1643%); record check agrees with signoff-11's 23 figures; 8670 s"
ci-12,5ec8f66,CI,16.03,0,6.58,,0,,.ci/run on a clean clone of release 1.4's record commit with an empty HOME: 18 of 18 steps pass in 966 s
ci-13,1b06d79,CI,16.03,0,6.58,,0,,".ci/run on a clean clone of the head with release 1.4's records, with an empty HOME: 18 of 18 steps pass in 976 s"
