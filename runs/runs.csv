run,date,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,router_violations,cell_area_um2,record
first_placement,2026-12-23,place,-0.162,-2.869,,29% of die over 100%,,1307781,first_placement.rst
place2,2026-12-23,place,-0.162,-2.869,,30% of die over 100%,,1315584,placement_congestion.rst
strip_trial,2026-12-23,place,-0.164,-2.912,,31% of die over 100%,,1318622,placement_congestion.rst
cts1,2026-12-23,cts,-3.571,-366.0,,,,1549047,clock_trees.rst
cts2,2026-12-23,cts,-1.099,-64.598,0.019,,,1524417,clock_trees.rst
link_region,2026-12-23,cts,-0.212,-1.259,0.101,,,1529745,clock_trees.rst
grt1,2026-12-23,grt,-6.333,-5488.423,-0.178,82% of die over 100%,,1922536,first_route.rst
route2,2026-12-23,route,-3.293,-721.079,-0.357,32% of die over 100%,321103,1525856,first_route.rst
route3,2026-12-23,final,-1.685,-575.062,-0.225,32% of die over 100%,364209,1531605,first_route.rst
route3_signoff,2026-12-23,signoff slack and electrical,-1.764,-354.5,-0.222,,,,first_route.rst
route4_place,2026-12-24,place,-0.164,-2.912,,31% of die over 100%,,1319766,placement_congestion.rst
route4_cts,2026-12-24,cts,-0.096,-0.110,0.100,,,1526861,second_route.rst
route4,2026-12-24,final,-2.011,-637.432,-0.210,31% of die over 100%,338063,1528430,second_route.rst
route4_eco,2026-12-24,eco,-8.889,-1765.247,0.027,,450849,1550821,second_route.rst
region80_trial,2026-12-24,place,-0.893,-4.853,,30% of die over 100%,,1318343,placement_congestion.rst
route5,2026-12-24,final,-2.019,-635.792,-0.221,31% of die over 100%,356462,1528476,second_route.rst
run1_signoff,2026-12-24,signoff (whole),-1.764,-354.5,-0.222,31% of die over 100%,6000+,1531605,first_signoff.rst
ci_clean,2026-12-24,final (CI flow from a clean checkout),-4.230,-492.5,-0.134,,,1496100,first_signoff.rst
base56,2026-12-24,grt,-1.662,-434.090,-0.047,33% of die over 100%,,1524307,routing_capacity.rst
gap55,2026-12-24,grt,-3.569,-798.397,-0.176,35% of die over 100%,,1522181,routing_capacity.rst
u48,2026-12-24,grt,-3.251,-278.970,-0.280,27% of die over 100%,,1520980,routing_capacity.rst
u42,2026-12-24,grt,-2.539,-1051.398,-0.049,17% of die over 100%,,1539993,routing_capacity.rst
u42d45,2026-12-24,grt,-1.370,-116.399,-0.089,14% of die over 100%,,1603495,routing_capacity.rst
loop,2026-12-24,grt,-2.081,-632.828,-0.516,28% of die over 100%,,1519635,routing_capacity.rst
loopd57,2026-12-24,grt,-1.912,-588.828,-0.218,28% of die over 100%,,1546387,routing_capacity.rst
signoff2,2026-12-24,signoff (whole; clean checkout of d896016),-1.885,-489.5,-0.213,26% of die over 100%,41026,1580236,second_signoff.rst
ci2,2026-12-24,final (CI flow from a clean checkout of 4237814),-2.234,-531.6,-0.260,26% of die over 100%,44481,1538165,second_signoff.rst
signoff3,2026-12-24,signoff (whole; clean checkout of 473dbad),-2.234,-531.6,-0.260,26% of die over 100%,44481,1538165,second_signoff.rst
u35,2026-12-24,global route (outline at 35%; RTL of ee24ad2),-2.208,-155.987,-0.310,6% of die over 100%,,1597759,outline_trials.rst
u30,2026-12-24,global route (outline at 30%; RTL of ee24ad2),-1.780,-136.689,-0.209,3% of die over 100%,,1640903,outline_trials.rst
s56,2026-12-24,global route (56% outline; link strip 110 um; RTL of ee24ad2),-3.665,-987.793,-0.083,28% of die over 100%,,1556569,outline_trials.rst
s42,2026-12-24,global route (outline at 42%; link strip 110 um; region density 0.55; RTL of ee24ad2),-2.150,-145.043,-0.266,15% of die over 100%,,1579476,outline_trials.rst
s36,2026-12-24,global route (outline at 36%; link strip 110 um; region density 0.55; RTL of ee24ad2),-2.243,-237.513,-0.177,9% of die over 100%,,1661682,outline_trials.rst
s30,2026-12-24,global route (outline at 30%; link strip 110 um; region density 0.55; RTL of ee24ad2),-2.391,-260.613,-0.007,none (2788 gcell edges into the reserve; all with free tracks),,1657946,outline_trials.rst
ci3,2026-12-24,final (CI flow from a clean clone of d543bf3; first freeze's die at 47.8%),-2.211,-637.853,0.001,18% of die over 100%,52815,1327564,outline_trials.rst
ci4,2026-12-24,final (CI flow from a clean clone of 9802152; outline derived at 56%: die 2855.62 x 1911.72 um),-2.988,-388.246,-0.363,33% of die over 100%,312638,1364177,outline_trials.rst
e7,2026-12-24,global route (seven engines; outline derived at 56%),-3.182,-2027.920,-0.020,33% of die over 100%,,1431523,outline_trials.rst
a56,2026-12-24,global route (seven engines; 56%; link strip 110 um; region density 0.55),-4.532,-3549.855,-3.533,46% of die over 100%,,1487424,outline_trials.rst
h56,2026-12-24,global route (seven engines; 56%; macro keep-out 10 um; deskew channel 80 um),-7.036,-11974.053,-2.319,39% of die over 100%,,1481443,outline_trials.rst
q56,2026-12-24,global route (seven engines; 56%; routability mode),-3.286,-2713.408,0.037,30% of die over 100%,,1431729,outline_trials.rst
p32,2026-12-24,global route (seven engines; 32%; routability mode),-3.185,-496.541,-0.003,2% of die over 100%,,1549178,outline_trials.rst
p30,2026-12-24,global route (seven engines; 30%; routability mode),-2.508,-213.038,0.054,none (3904 gcell edges into the reserve; all with free tracks),,1514400,outline_trials.rst
m30,2026-12-24,signoff (whole; worktree of e4c49b5; seven engines; 30% outline),-1.917,,-0.009,none,0,1514560,clean_route.rst
m3,2026-12-24,route (flow of c90774d),-1.137,-31.728,-0.065,none,0,1528453,clean_route.rst
clean4,2026-12-24,signoff (make signoff in a clean clone of 5d7bf0b; sign-off stopped after ir and completed by clean4-rest),-1.800,-142.5,0.000,none,0,1506011,third_signoff.rst
m2,2026-12-24,global route (flow of e4c49b5 on the RTL of 7d95b73; 30% outline),,,,2% of die over 100% (stopped: GRT-0116),,,clean_route.rst
cb30,2026-12-24,global route (m2 with the buffer-channel keep-outs and an 80 um deskew channel),-1.732,-250.956,-0.026,none (7008 gcell edges into the reserve; all with free tracks),,1534797,clean_route.rst
eco3,2026-12-24,ECO on m3 (hold 0.1 ns margin; one route call),-1.202,-92.547,0.310,none,38,1554277,clean_route.rst
eco4,2026-12-24,ECO on m3 (hold 0.03 ns margin; second route call),-1.312,-106.423,0.295,none,0,1547724,clean_route.rst
m4,2026-12-24,ECO on the flow of 3ec9aaf (hold 0.03 ns; second route call),-2.796,-240.742,0.412,none,65,1527091,clean_route.rst
clean5,2026-12-24,signoff (make signoff in a clean clone of 99dfced; same layout as clean4; complete),-1.800,-142.5,0.000,none,0,1506011,slew_repair.rst
s1,2026-12-24,route (slew repair on estimates made with the test ports' case analysis lifted),-1.596,-141.711,-0.012,none,0,1500748,slew_repair.rst
c1,2026-12-24,grt (s1 and slew repair on the global routes at 20% margin; 10000 buffers; incremental route failed),,,,9% of die over capacity,,,slew_repair.rst
c2,2026-12-24,grt (s1 and slew repair on the global routes at no margin; 11076 buffers; route failed),,,,9% of die over capacity,,,slew_repair.rst
b1,2026-12-24,cts (s1 and clock-gate copies allowed; stopped after 15 minutes),,,,,,,slew_repair.rst
rrt1,2026-12-24,ECO on s1 (router's own routed-design repair; first round kept; not taken),-2.616,-197.657,0.041,none,0,,slew_repair.rst
a1,2026-12-24,route (s1 and the register clock pins held to the slew aim as a limit),-1.830,-155.737,-0.068,none,0,1518244,slew_repair.rst
clean6,2026-12-25,signoff (make signoff SIGNOFF_ARGS=--record in a clean clone of 5fc39f6),-2.499,-115.6,-0.012,none,0,1537052,fourth_signoff.rst
clean7,2026-12-25,signoff (make signoff in a clean clone of 996c77c; release 1.0; same layout as clean6),-2.499,-115.6,-0.012,none,0,1537052,fourth_signoff.rst
e0,2026-12-25,ECO on clean7's route (lanes; clock leaf drivers; hold 0.03 ns with padding; no slew repair; flow's rule set),-2.253,-72.183,0.016,none,0,1545592,eco_round.rst
e1,2026-12-25,ECO on clean7's route (as e0 and slew repair on every net; not taken),-2.680,-95.993,-0.000,none,0,1557182,eco_round.rst
e2,2026-12-25,ECO on clean7's route (kit corner extraction; slew repair on the test-enable trees; hold 0.03 ns with padding),-2.267,-83.316,0.008,none,0,1551139,eco_round.rst
e3,2026-12-25,ECO on clean7's route (as e2 with hold 0.1 ns at missing ends only),-2.268,-76.233,0.012,none,0,1544934,eco_round.rst
e4,2026-12-25,ECO on clean7's route (hold first; SRAM outputs at 10% load margin; leaf buffer copy halfway),-2.263,-75.906,0.011,none,0,1545128,eco_round.rst
e5,2026-12-25,ECO on clean7's route (e4 and functional nets with setup slack over 0.5 ns; not taken),-2.261,-79.658,0.013,none,0,1548929,eco_round.rst
e6,2026-12-25,ECO on clean7's route (e4 with the buffer copy beside the original; not taken),,,,none,0,,eco_round.rst
ls1,2026-12-25,route (link strip 220 um; six threads; not taken),-3.218,-280.198,-0.104,none,0,1548623,eco_round.rst
clean8,2026-12-25,signoff (make signoff SIGNOFF_ARGS=--record in a clean clone of df627d3; flow with the ECO stage),-2.516,-117.5,0.013,none,0,1544992,eco_round.rst
clean9,2026-12-25,signoff (make signoff in a clean clone of 4740841; same layout as clean8; record passes),-2.516,-117.5,0.013,none,0,1544992,eco_round.rst
pm,2026-12-25,signoff slack and electrical (searcher port on the free clock; flow of d136007),-1.642,-253.9,,none,0,1536385,grant_paths.rst
sb,2026-12-25,tree stage (pm and a delay cell ahead of each sample-buffer macro clock pin; stopped; not taken),-2.137,-31.057,0.328,,,1525977,grant_paths.rst
sq,2026-12-25,tree stage (pm and the request registers alone in a region; stopped; not taken),-1.571,-158.441,0.268,,,1558596,grant_paths.rst
sq2,2026-12-25,signoff slack and electrical (pm and the request registers with their gates in a region),-1.231,-114.1,0.033,none,0,1557185,grant_paths.rst
sq3,2026-12-25,signoff slack and electrical (sq2 and the request registers' leaf gates; recovery -1.002),-0.858,-54.0,0.057,none,0,1537772,grant_paths.rst
rs,2026-12-25,signoff slack electrical clocks (sq3 and the reset registers among their clears; taken at 0d1aa8f),-1.078,-43.08,0.047,none,0,1551995,grant_paths.rst
clean10,2026-12-25,signoff (make signoff SIGNOFF_ARGS=--record in a clean clone of 0d1aa8f; layout of rs; stopped after antenna 12 nets failed),-1.078,-43.08,0.047,none,0,1551995,grant_paths.rst
an,2026-12-25,ECO on rs's route with antenna repair rounds (sign-off antenna passes),-0.722,-29.276,-0.011,none,0,1553326,grant_paths.rst
clean11,2026-12-25,signoff (make signoff SIGNOFF_ARGS=--record in a clean clone of 8bf38a3; layout of an; FAIL on the stale throughput row),-1.085,-43.27,0.047,none,0,1553326,grant_paths.rst
rf,2026-12-25,flow from clean11's netlist with b016ed9 (refactor); every DEF and the final netlist equal clean11's,-1.085,-43.27,0.047,none,0,1553326,grant_paths.rst
ls2,2026-12-25,flow with the link strip 220 um wide (not taken; stopped at the ECO),-4.303,-377.7,0.152,12006 congestion markers at global route,0,,link_strip.rst
lm,2026-12-25,signoff slack electrical clocks (the link FIFO's read multiplexer in the link region; taken at ac8d52b),-1.081,-48.73,0.067,4651 congestion markers at global route,0,,link_strip.rst
le,2026-12-25,signoff slack electrical (lm and ECO repair by buffers on every slow net; not taken),-3.233,-71.21,,,0,,link_strip.rst
lw,2026-12-25,flow with the link strip 220 um wide and a 110 um lane free of cells (not taken; ECO figures of the flow),-1.222,-85.894,-0.010,7335 congestion markers at global route,0,,link_strip.rst
lz3,2026-12-25,signoff slack electrical clocks (lm and the two-pass driver sizing of the ECO; taken at be6d706),-0.965,-43.81,0.065,,0,,link_strip.rst
lt,2026-12-25,signoff slack electrical clocks (lz3 and setup sizing in the ECO; taken at 9f006f0),-0.425,-20.66,,,0,,link_strip.rst
eb,2026-12-25,ECO on clean11's route with repair by buffers on every slow net (stopped: detailed route at 1300 markers after 25 minutes),,,,,,,link_strip.rst
es,2026-12-25,eb and setup sizing in the ECO (stopped as eb),,,,,,,link_strip.rst
lz,2026-12-25,signoff slack electrical (lm and one pass of driver sizing in the ECO),-0.969,,,,0,,link_strip.rst
clean12,2026-12-25,signoff (make signoff SIGNOFF_ARGS=--record in a clean clone of 3c9dfae; layout of lt; SIGNOFF OPEN),-0.425,-20.66,0.068,none,0,1517726,link_strip.rst
rf2,2026-12-25,flow from clean12's netlist with ea38a77 (ECO refactor); every DEF and the final netlist equal clean12's,-0.425,-20.66,0.068,none,0,1517726,link_strip.rst
rr,2026-12-25,signoff clocks electrical slack (clean12's layout and repair rounds on the routed design; 230 slew pins at ss),-0.425,-20.74,0.068,,,1519818,routed_repair.rst
mc,2026-12-25,ECO stage (rr and buffer channels of unequal height; stopped in the rounds; not taken),-0.895,-59.089,,,,1584098,routed_repair.rst
sf,2026-12-25,tree stage (rr and one region for the path manager and the scheduler; stopped; not taken),-0.908,-33.915,0.025,,,1582846,routed_repair.rst
sf2,2026-12-25,global route (sf without the hit registers; 22% of the die over capacity; not taken),,,,22% of die over capacity,,,routed_repair.rst
ed,2026-12-25,ECO rounds (rr's route with length limits on 20 detoured nets; detailed route stayed at 22 to 45 violations; stopped; not taken),,,,,22,,routed_repair.rst
ec,2026-12-25,signoff clocks electrical slack (rr and ECO driver sizing in both modes with registers; 166 slew pins at ss),-0.446,-21.12,0.068,,,1519997,routed_repair.rst
eh,2026-12-25,ECO rounds (ec's rounds at the higher effort setting; the same three rounds kept with the same figures; not taken),-0.534,,,,,,routed_repair.rst
clean13,2026-12-25,signoff (make signoff SIGNOFF_ARGS=--record in a clean clone of 83986c3; layout of ec; SIGNOFF OPEN),-0.446,-21.12,0.068,none,0,1519997,routed_repair.rst
rs,2026-12-26,flow from clean13's routed design with ea04774 (shared routed-stage procedures); 5_eco and 5_eco_routed DEFs and the final netlist equal clean13's,-0.446,-21.12,0.068,none,0,1519997,routed_repair.rst
base,2026-12-26,signoff (make signoff in a clean clone of 44bab43; every sign-off figure as clean13's; its layout served the pending-rows broken case),-0.446,-21.12,0.068,none,0,1519997,pending_keys.rst
lay1,2026-12-26,route (session mends in the RTL; flow of 44bab43; ECO detailed route cycled at 9 to 45 violations; stopped),-1.188,-56.46,,,9,,session_layout.rst
lay2,2026-12-26,grt (lay1 with any_active registered; global route failed; not taken),,,,4% of die over; up to 214%,,,session_layout.rst
t1,2026-12-26,ECO (lay1's route; router seed 1; 19 then 27 to 54 violations; stopped),,,,,19,,session_layout.rst
t2,2026-12-26,ECO (lay1's route; off-track spreading; 25 then 49 violations; stopped),,,,,25,,session_layout.rst
t4,2026-12-26,ECO (lay1's route; setup margin 0; 38 to 54 violations; stopped),,,,,38,,session_layout.rst
t3,2026-12-26,route and ECO (density band round the deskew pair; d28fa50; ECO clean),-0.399,-10.94,,none,0,,session_layout.rst
so_t3,2026-12-26,signoff clocks electrical slack (t3 final; hold -0.014 at ff on scan_in[10]; port_buffers fail on sl_rst_n),-0.622,-15.7,-0.014,none,0,,session_layout.rst
fix2,2026-12-26,signoff slack (t3 with the hold and port-buffer step of 67ea7a0; final DEF equal to clean16's),-0.622,-15.7,0.065,none,0,,session_layout.rst
clean14,2026-12-26,signoff (make signoff SIGNOFF_ARGS=--record in a clean clone of d28fa50; stopped after the power and macros checks once 2ef57ed was due; hold and port_buffers failed as in so_t3; runs/signoff.csv not written),-0.622,-15.7,-0.014,none,,,session_layout.rst
clean16,2026-12-26,signoff (make signoff SIGNOFF_ARGS=--record in a clean clone of 67ea7a0; stopped by the out-of-memory handler after the power check; record not written; own checks in full),-0.622,-15.7,0.065,none,0,1639419,session_layout.rst
clean16b,2026-12-26,signoff (signoff run --record in clean16's clone on its layout; SIGNOFF OPEN with 25 passed; wrote runs/signoff.csv),-0.622,-15.7,0.065,none,0,1639419,session_layout.rst
tA,2026-12-26,grt (flow of clean16 on the session-end mend db691a9; global route failed at the middle buffer channel's west mouth; setup at the tree stage),-0.254,,,6% of die over; up to 149%,,,session_end_layout.rst
tC,2026-12-26,grt (tA with placement density 0.45; not taken),-2.130,-93.388,-0.265,9227 gcell edges over adjusted capacity,,1597251,session_end_layout.rst
tD,2026-12-26,final (fa17ec4 and 5a873d3; tree limit 0.22 ns; own check insertion 8.096 ns at ss; not taken),-0.083,-0.635,0.076,none,0,1628142,session_end_layout.rst
tG,2026-12-26,grt (tD with a region for the slot table and the queue; global route failed; not taken; setup at the tree stage),-0.448,-17.774,,19% of die over; up to 1240%,,,session_end_layout.rst
E1,2026-12-26,signoff (signoff run --record on trial E1's layout, make at b99fcb1; tree limit 0.25 ns; SIGNOFF FAIL: recovery -0.181 ns and tt clock-pin slew 213 ps besides the open items; the layout of the record),-0.521,-40.68,0.050,none,0,1602559,session_end_layout.rst
tD own checks,2026-12-26,own checks on tD's final layout (idle power 15.9% of full load against 15%; clk insertion 8.096 ns and skew 1.322 ns at ss; its sign-off stopped after the crossings check; not taken),,,,,,,session_end_layout.rst
S1,2026-12-27,final (trial: the routed-tree ECO without the skew moves on E1's 5_eco_routed; signoff --only slack;clocks;electrical: recovery and tt clock-pin slew met; own check insertion 6.887 ns and skew 1.160 ns at ss; not taken),-0.450,-35.44,0.054,none,,,tree_eco.rst
S1b,2026-12-27,final (trial: S1 with one pass of skew moves; signoff --only slack; not taken),-0.441,-34.66,0.054,none,,,tree_eco.rst
F1,2026-12-27,signoff (signoff run --record on the layout that .ci/run built in a clean clone of 71acdc2; the routed-tree ECO; own check insertion 6.886 ns and skew 1.159 ns at ss; the layout of the record),-0.441,-34.65,0.054,none,0,1603372,tree_eco.rst
rct,2026-12-27,eco (trial: the router's repair_clock_tree on E1's routed database with a 0.3 ns skew limit and with 0.5 and 0.9 ns of useful skew; each made one round and took it back: setup -0.58 to -0.59 ns and hold -0.03 ns on its own extraction; not taken),-0.432,,0.100,none,,,tree_eco.rst
trim,2026-12-27,eco (trial: removal one at a time of single-load clock buffers above E1's latest registers; 20 of 40 made setup 0.01 to 0.13 ns worse and were taken back; the stage keeps only moves that lose no setup),-0.432,-69.74,0.035,none,,,tree_eco.rst
