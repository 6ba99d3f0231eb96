run,change,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,cell area um2,timing from,record
1,"first synthesis at WINDOW_COLS 7, 9 and 11",synthesis,,,,,,"3864, 3921, 3940",,01-synthesis-window-cols.rst
2,timing-driven global placement,global placement (stopped),-4500,,,,,,flow log,02-placement-reset-net.rst
3,placement without the timing-driven passes,placement,-152.9,-2020.4,10.2,,,,report_timing SS after repair_design,02-placement-reset-net.rst
4,reset register for each unit,placement,-13.4,-22.1,10.3,,,4477,report_timing SS,02-placement-reset-net.rst
5,raw macros behind their clock gate,placement,24.8,0,13.2,,,,report_timing SS,03-clock-tree-macros.rst
6,macro clock on the nearest flop's leaf (A),clock tree,,,-115.0,,,,flow repair log,03-clock-tree-macros.rst
7,"stock tree, macros ungated (B)",clock tree,1.6,0,-84.2 FF,,,,report_timing FF,03-clock-tree-macros.rst
8,macro clock one level above the leaf (C),clock tree,,,-258.3 FF,,,,report_timing FF,03-clock-tree-macros.rst
9,"stock tree, raw macros gated (D)",clock tree,8.1,0,20.0,,,,flow repair log,03-clock-tree-macros.rst
10,first route of run 9,detailed route (stopped at iteration 12),,,,0,159,,,04-route.rst
11,south pins between the M5 straps,global route,1.6,0,20.0 (margin met),0,,,flow global-route report,04-route.rst
12,"detailed route, eight iterations",detailed route,,,,0,271,,,05-first-signoff.rst
13,"ECO by buffers and incremental route, on run 12's database",ECO (stopped),,,,,"890,417 router markers in the first pass",,,06-second-route.rst
14,"ECO by threshold-voltage swaps, on run 12's database",ECO,15.2,0,-8.3 (flow mode),,,,eco stage report (extracted),06-second-route.rst
15,"grid, trunk rule, chain ends; stock tree",clock tree,,,-107.2 (flow),,,,flow repair log,06-second-route.rst
16,"CTS_BUF_DISTANCE 40, trial",clock tree,,,-130.5 (flow),,,,flow repair log,06-second-route.rst
17,tree buffers moved to their loads' centre,clock tree,0.6,0,20.0 (margin met),,,,flow repair log,06-second-route.rst
18,"repair margins after global route: setup 50, hold 30",global route (stopped),35.4,,,0,,,flow repair log,06-second-route.rst
19,"repair margins after global route: setup 50, hold 20",detailed route,35.4 (global-route view),0,20.0 (margin met),0,0,,flow repair log and router,06-second-route.rst
20,"ECO stage wrote its database after extraction (commit 75517e4)",sign-off (stopped before DRC),48.0 (sign-off SS),0,-17.6 (sign-off SS),0,"28,419 Min_Area and 58 Corner_Spacing markers (router patches dropped)",5689 (sign-off cell area),sign-off run,06-second-route.rst
21,"ECO stage writes before extraction; make signoff end to end",sign-off,48.0 (sign-off SS),0,-17.6 (sign-off SS; -12.4 FF),0,0 (router); DRC pass,5689 (sign-off cell area),sign-off run with --record,06-second-route.rst
