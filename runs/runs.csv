run,commit,ENTRIES,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC,cells,area (um2),record
1,05fcf74,24 to 64,synthesis,,,,,,85468,12156,r01_sizing.rst
2,e4793a2,24,placement,+41.3,0,-1.5,not run,not run,96506,14313,r02_trial_place.rst
3,daa0ca9,32,placement,+39.4,0,-5.9,not run,not run,101160,14985,r03_entries32.rst
4,8d77acf,32,detailed route (violations),+16.4 (global route),0,+5.8 (global route),0,4106,,,r04_first_route.rst
5,bf313dd,32,sign-off (GDS),+22.1 (sign-off),0,+1.6 (sign-off),0,279 (sign-off DRC),110787,15811,r05_first_signoff.rst
6,df00d7e,32,sign-off (GDS),+21.1 (sign-off),0,+8.8 (sign-off),0,0,111483,15871,r06_signoff.rst
7,ee45ccc,32,sign-off (GDS),+68.5 (sign-off),0,+7.3 (sign-off),0,0,112365,15952,r07_scan_enable.rst
8,c42a487,32,detailed route and own checks (GDS),+53.2 (extracted),0,+8.9 (extracted),0,0,114005,15977,r08_estimates.rst
9,24d83c0,32,sign-off (GDS),+57.9 (sign-off),0,+8.5 (sign-off),0,0,114005,15977,r09_signoff.rst
10,aebbe37,32,detailed route and own checks (GDS),+51.4 (extracted),0,+9.8 (extracted),0,0,109290,15709,r10_hold_buffers.rst
11,0a70941,32,own checks (GDS); sign-off refused,+54.7 (extracted),0,+9.6 (extracted),1,0,109937,15711,r11_release_attempt.rst
12,fdf9570,32,sign-off (GDS); SIGNOFF FAIL (gatesim),+59.2 (sign-off),0,+9.3 (sign-off),1,0,109937,15711,r12_signoff.rst
13,df4b428,32,sign-off (GDS); SIGNOFF PASS,+57.2 (sign-off),0,+4.4 (sign-off),3,0,109031,15659,r13_signoff.rst
14,b8356aa,32,release (GDS); SIGNOFF PASS,+57.2 (sign-off),0,+4.4 (sign-off),3,0,109031,15659,r14_release.rst
15,e74bf17,32,routed repair and sign-off slack (trial on run 14's routing),+57.2 (sign-off),0,+7.4 (sign-off),3,0,109060,15661,r15_hold_margin.rst
16,8c4d66d,32,sign-off (GDS); SIGNOFF PASS,+57.2 (sign-off),0,+7.4 (sign-off),3,0,109060,15661,r16_signoff.rst
17,55d6fe4,32,release (GDS); SIGNOFF PASS,+57.2 (sign-off),0,+7.4 (sign-off),3,0,109060,15661,r17_release.rst
18,19c3d97,32,release (GDS); SIGNOFF PASS; layout of run 17,+57.2 (sign-off),0,+7.4 (sign-off),3,0,109060,15661,r18_release.rst
19,trial,32,routed repair; sign-off power only,+56.4 (extracted),0,+8.1 (extracted),not read,0,106974,15549,r19_trials.rst
20,trial,32,routed repair,+32.7 (extracted),0,+8.1 (extracted),not read,0,105282,15544,r19_trials.rst
21,trial,32,routed repair,+27.0 (extracted),0,+8.0 (extracted),not read,0,109973,15744,r19_trials.rst
22,trial,32,routed repair,+36.0 (extracted),0,+8.0 (extracted),not read,0,104101,15438,r19_trials.rst
23,trial,32,routed repair,+26.4 (extracted),0,+8.2 (extracted),not read,0,103390,15405,r19_trials.rst
24,trial,32,routed repair,+48.7 (extracted),0,+8.1 (extracted),not read,0,91131,14899,r19_trials.rst
25,trial,32,routed repair,+43.1 (extracted),0,+8.2 (extracted),not read,0,90845,14667,r19_trials.rst
26,trial,32,routed repair,+33.6 (extracted),0,+8.2 (extracted),not read,0,92336,14786,r19_trials.rst
27,trial,32,routed repair,+53.1 (extracted),0,+8.1 (extracted),not read,0,90118,14592,r19_trials.rst
28,trial,32,routed repair,+54.0 (extracted),0,+8.1 (extracted),not read,0,89648,14546,r19_trials.rst
29,trial,32,global route (stopped),+7.6 (tree stage),0,not read,2604,not run,,,r19_trials.rst
30,86e765a,32,routed repair; sign-off power only,+52.7 (extracted),0,+8.1 (extracted),not read,0,90915,14619,r31_signoff.rst
31,6864a75,32,sign-off (GDS); SIGNOFF FAIL (clocks; hold goal),+70.6 (sign-off),0,+6.6 (sign-off),not read,0,89824,14589,r31_signoff.rst
32,e882ed1,32,trial: sign-off clocks and power only; both pass,+64.2 (extracted),0,+8.1 (extracted),not read,0,90210,14640,r31_signoff.rst
33,f23ec34,32,sign-off (GDS); SIGNOFF FAIL (goal: hold in shift at FF),+76.0 (sign-off),0,+3.2 (sign-off; +8.7 in func),not read,0,90432,14645,r33_signoff.rst
34,8ba4107,32,sign-off (GDS); SIGNOFF PASS with the 1.1 goals,+76.1 (sign-off),0,+10.1 (sign-off; shift),not read,0,93180,14805,r34_signoff.rst
35,9761bd0,32,release (GDS); SIGNOFF PASS; layout of run 34,+76.1 (sign-off),0,+10.1 (sign-off; shift),not read,0,93180,14805,r35_release.rst
36,a1e19a0,32,sign-off (GDS); SIGNOFF FAIL (goal: hold in shift at FF),+78.0 (sign-off),0,+5.5 (sign-off; +9.2 in func),not read,0,90468,14646,r36_signoff.rst
37,b14edab,32,sign-off (GDS); SIGNOFF PASS with the 1.1 goals,+78.0 (sign-off),0,+9.2 (sign-off; both modes),not read,0,90485,14647,r37_signoff.rst
38,148f2d5,32,release (GDS); SIGNOFF PASS; layout of run 37,+78.0 (sign-off),0,+9.2 (sign-off; both modes),not read,0,90485,14647,r38_release.rst
39,74cccfc,32,ECO 1 sign-off (GDS); SIGNOFF PASS rfp_eco1 with the ECO goals; on the layout of run 38,+69.9 (sign-off),0,+9.2 (sign-off; both modes),not read,0,90496,14648,r39_eco1_signoff.rst
40,cd0edda,32,release (GDS); SIGNOFF PASS rfp and rfp_eco1; layouts of runs 38 and 39,+69.9 (sign-off; ECO 1; +78.0 for rfp),0,+9.2 (sign-off; both modes),not read,0,90496,14648,r40_release.rst
41,2026095,32,release 1.2 (GDS); SIGNOFF PASS rfp and rfp_eco1; layouts of runs 38 and 39,+69.9 (sign-off; ECO 1; +78.0 for rfp),0,+9.2 (sign-off; both modes),not read,0,90496,14648,r41_release.rst
42,55d6fe4,32,rebuild of release 1.0 (GDS and views); sign-off slack size and power only,+57.2 (sign-off),0,+7.4 (sign-off; both modes),not read,not read,109060,not read,r42_rebuild_1_0.rst
43,607802b,32,release (GDS); SIGNOFF PASS rfp and rfp_eco1 with probe_tag allowance narrowed to six bits; layouts of runs 38 and 39,+69.9 (sign-off; ECO 1; +78.0 for rfp),0,+9.2 (sign-off; both modes),not read,0,90496,14648,r43_release.rst
44,607802b,32,record run (make signoff --record) of release 1.2; SIGNOFF PASS rfp and rfp_eco1; signoff.csv written unchanged; build of run 43,+69.9 (sign-off; ECO 1; +78.0 for rfp),0,+9.2 (sign-off; both modes),not read,0,90496,14648,r44_record.rst
