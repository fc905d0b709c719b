run,commit,ENTRIES,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC,cells,area (um2),record
1,05fcf74,24 to 64,synthesis,,,,,,85468,12156,r01_sizing.rst
2,e4793a2,24,placement,+41.3,0,-1.5,not run,not run,96506,14313,r02_trial_place.rst
3,daa0ca9,32,placement,+39.4,0,-5.9,not run,not run,101160,14985,r03_entries32.rst
4,8d77acf,32,detailed route (violations),+16.4 (global route),0,+5.8 (global route),0,4106,,,r04_first_route.rst
