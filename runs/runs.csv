run,change,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,cell area um2,timing from,record,hold buffers,placed cells,tree means SS ps
1,"first synthesis at WINDOW_COLS 7, 9 and 11",synthesis,,,,,,"3864, 3921, 3940",,01-synthesis-window-cols.rst,,,
2,timing-driven global placement,global placement (stopped),-4500,,,,,,flow log,02-placement-reset-net.rst,,,
3,placement without the timing-driven passes,placement,-152.9,-2020.4,10.2,,,,report_timing SS after repair_design,02-placement-reset-net.rst,,,
4,reset register for each unit,placement,-13.4,-22.1,10.3,,,4477,report_timing SS,02-placement-reset-net.rst,,,
5,raw macros behind their clock gate,placement,24.8,0,13.2,,,,report_timing SS,03-clock-tree-macros.rst,,,
6,macro clock on the nearest flop's leaf (A),clock tree,,,-115.0,,,,flow repair log,03-clock-tree-macros.rst,,,
7,"stock tree, macros ungated (B)",clock tree,1.6,0,-84.2 FF,,,,report_timing FF,03-clock-tree-macros.rst,,,
8,macro clock one level above the leaf (C),clock tree,,,-258.3 FF,,,,report_timing FF,03-clock-tree-macros.rst,,,
9,"stock tree, raw macros gated (D)",clock tree,8.1,0,20.0,,,,flow repair log,03-clock-tree-macros.rst,,,
10,first route of run 9,detailed route (stopped at iteration 12),,,,0,159,,,04-route.rst,,,
11,south pins between the M5 straps,global route,1.6,0,20.0 (margin met),0,,,flow global-route report,04-route.rst,,,
12,"detailed route, eight iterations",detailed route,,,,0,271,,,05-first-signoff.rst,,,
13,"ECO by buffers and incremental route, on run 12's database",ECO (stopped),,,,,"890,417 router markers in the first pass",,,06-second-route.rst,,,
14,"ECO by threshold-voltage swaps, on run 12's database",ECO,15.2,0,-8.3 (flow mode),,,,eco stage report (extracted),06-second-route.rst,,,
15,"grid, trunk rule, chain ends; stock tree",clock tree,,,-107.2 (flow),,,,flow repair log,06-second-route.rst,,,
16,"CTS_BUF_DISTANCE 40, trial",clock tree,,,-130.5 (flow),,,,flow repair log,06-second-route.rst,,,
17,tree buffers moved to their loads' centre,clock tree,0.6,0,20.0 (margin met),,,,flow repair log,06-second-route.rst,,,
18,"repair margins after global route: setup 50, hold 30",global route (stopped),35.4,,,0,,,flow repair log,06-second-route.rst,,,
19,"repair margins after global route: setup 50, hold 20",detailed route,35.4 (global-route view),0,20.0 (margin met),0,0,,flow repair log and router,06-second-route.rst,,,
20,ECO stage wrote its database after extraction (commit 75517e4),sign-off (stopped before DRC),48.0 (sign-off SS),0,-17.6 (sign-off SS),0,"28,419 Min_Area and 58 Corner_Spacing markers (router patches dropped)",5689 (sign-off cell area),sign-off run,06-second-route.rst,,,
21,ECO stage writes before extraction; make signoff end to end,sign-off,48.0 (sign-off SS),0,-17.6 (sign-off SS; -12.4 FF),0,0 (router); DRC pass,5689 (sign-off cell area),sign-off run with --record,06-second-route.rst,8356 tree + 372 global route,"40738 (own count, fill and taps aside)",621.4 to 729.7 (sign-off SPEF; guide macros 702.4 and 763.5)
22,clock wires on M6 and M7; gated trees delayed toward the ungated tree (trial build),clock tree,,,,,,,flow repair log,07-closure.rst,4970 tree,,736.8 to 755.4 (placement estimate)
23,"clean clone of 274a279: pixel port registers at the edges, guide macros balanced",clock tree (stopped),,,,,,,tree step log,07-closure.rst,,,"656.4 to 723.9 before, 684.3 to 723.9 after (tree step, slow corner)"
24,"same build, tree step of 1022918 (balance toward the latest tree); ECO with hold buffers (db83246)","sign-off (FAIL: port skew 61.1 ps, two slews; power and drop stopped on macro_mw = 0)",32.9 (sign-off SS),0,8.5 (sign-off FF; 11.0 SS),0,0 after ECO (5 after the router),5456 (sign-off cell area),sign-off run,07-closure.rst,5280 tree + 711 global route + 80 ECO,37646 (sign-off placed cells),718.7 to 740.6 (placement estimate; registers)
25,hold-buffer ECO on run 21's database (development),"ECO (stopped, DRT-0206 on clk_reg)",,,,,186 markers in the first pass,,eco stage report,07-closure.rst,70 ECO,,
26,"same, with the rule and port nets routed afresh",ECO,43.0 (extracted SS),0,10.6 (extracted FF; 19.5 SS),,0,,own extraction,07-closure.rst,63 ECO,,
27,ECO port round (faster clock buffers above late port registers) and halfway slew buffers (474ae00); make signoff at 4a4443b,"sign-off (OPEN: power and drop, tool rows)",52.7 (sign-off SS),0,"9.0 (sign-off FF; 31.1 SS, 21.0 TT)",0,0 after ECO; DRC pass,5457 (sign-off cell area),sign-off run with --record,07-closure.rst,5280 tree + 711 global route + 88 ECO,"37656 (check_vt count, fill and taps aside)",683.2 to 704.0 (sign-off SPEF; with macros 679.1 to 704.0)
28,"release 1.0: make signoff from an empty build/ at 74f2549, make views and signoff --release at 49d2311","sign-off (OPEN: power and drop, tool rows); views built and checked",52.7 (sign-off SS),0,"9.0 (sign-off FF; 31.1 SS, 21.0 TT)",0,0 after ECO; DRC pass,5457 (sign-off cell area),sign-off run with --record,08-release.rst,5280 tree + 711 global route + 88 ECO,"37656 (check_vt count, fill and taps aside)","same sign-off figures, swaps and ECO buffers as run 27"
29,"release 1.1: make signoff from an empty build/ at 04eb248 with the lock beside, signoff --release and make views on the same build","sign-off (PASS, lock compared); views built and checked",52.7 (sign-off SS),0,"9.0 (sign-off FF; 31.1 SS, 21.0 TT)",0,0 after ECO; DRC pass,5457 (sign-off cell area),sign-off run with --record,09-release-1.1.rst,5280 tree + 711 global route + 88 ECO,"37656 (check_vt count, fill and taps aside)","same sign-off figures, swaps and ECO buffers as run 27"
30,"release 1.2 first build: SRAM clock gates (e3094f6), make signoff from an empty build/","final stage (stopped: VSS row piece unconnected after the ECO took its only via stack out); sign-off on the repaired ECO: FAIL clocks (89.5 ps clock slew at TT), record",11.9 (sign-off SS),0,8.5 (sign-off FF),0,0 after ECO,5482 (sign-off cell area),sign-off run without --record,10-release-1.2.rst,4064 tree + 326 global route + 104 ECO,,724.5 target at SS (tree step)
31,"release 1.2: leaf regrouping in the tree step (279e15f), make signoff from an empty build/ with the lock beside, signoff --release; views at e7b8cb5","sign-off (PASS, lock compared, power goal met); views built and checked",15.2 (sign-off SS),0,"8.3 (sign-off FF; 24.4 SS, 16.6 TT)",0,0 after ECO; DRC pass,5461 (sign-off cell area),sign-off run with --record,10-release-1.2.rst,3855 tree + 309 global route + 73 ECO,"37495 (check_vt count, fill and taps aside)",724.5 target at SS (tree step); clk_pix insertion 650.4 with the driving cell
32,"release 1.2 database built again (scratch clone of b994f1a, 8 threads), timed at 833 ps with the 1.2 GHz constraints","final; sign-off timing at 833 ps: FAIL slack (15 pixel inputs)",-58.5 (sign-off SS at 833 ps),-586.1,8.3 (sign-off FF),0,0 after ECO,,signoff run --only timing,11-release-1.3.rst,3855 tree + 309 global route + 73 ECO,,724.5 target at SS (tree step)
33,"attempt 0: the period alone at 833 ps (5f88bb0), 8 threads; hold step run a second time by hand","final; sign-off timing PASS, power and drop PASS",14.7 (sign-off SS),0,"8.6 (sign-off FF; 24.5 SS, 17.4 TT)",0,0 after ECO,,"signoff run --only timing; --only power,ir",11-release-1.3.rst,3857 tree + 554 global route + 71 ECO,,724.5 target at SS (tree step); insertion 652.1
34,"attempt 1: capture registers beside their logic with delayed leaves, constraints after parasitics, port round by direction (e78c447), 8 threads; ECO and final started by hand","final; sign-off timing PASS",59.8 (sign-off SS),0,"8.5 (sign-off FF; 29.9 SS, 18.8 TT)",0,0 after ECO,,signoff run --only timing,11-release-1.3.rst,3579 tree + 16 global route + 117 ECO,,677.7 target at SS (tree step); insertion 619.2
35,"release 1.3 (1.2 GHz grade): make signoff from an empty build/ at 475bb6d with the lock beside, signoff --release, make views and views-test-checks on the same build","sign-off (PASS, lock compared, power goal met); views built and checked",59.8 (sign-off SS),0,"8.5 (sign-off FF; 29.9 SS, 18.8 TT)",0,1 after route; 0 after ECO; DRC pass,5384 (sign-off cell area),sign-off run with --record,11-release-1.3.rst,3579 tree + 16 global route + 117 ECO,"36546 (check_vt count, fill and taps aside)",677.7 target at SS (tree step); clk_pix insertion 619.2 with the driving cell
36,"spare groups, first builds (working checkout, 8 threads): scan splice beside same-net registers, then dont_touch flops","placement stopped (DPL-0033 on two resized spare flops; then RSZ-3006 on a dont_touch flop)",,,,,,,flow log,12-release-1.4.rst,,,
37,"spare groups with the shortest-wire scan splice (eb47dcb content), built to GDS and rebuilt unchanged","final; sign-off FAIL clocks (spare_g26_dff_gated clock pin slew 60.976 ps at TT), every other check passed",58.0 (sign-off SS),0,7.4 (sign-off FF),0,0 after ECO,5541.7 (sign-off cell area),"signoff run, no --record",12-release-1.4.rst,4003 tree + 1294 global route + 101 ECO,,
38,"the same with PLACE_DENSITY 0.62 (6 threads), for the digest comparison on a changed placement","ECO hold step stopped: DRT-1231 on spare_g17_xor2/A; no final database",,,,0,,,flow log,12-release-1.4.rst,,,
39,"trial change T1 on run 37's database, first build (router session opened after the edits)","sign-off FAIL routing, parasitics, lvs (2 new nets unrouted, no router marker) and clocks (as run 37)",,,,,2 open nets,,signoff run,12-release-1.4.rst,,,
41,"trial change T1 (one gated spare flop, a delay cell, an inverter) on the release 1.4 database, in the release run's clone; sign-off once without and once with --record","sign-off FAIL record only (no row yet: 29 passed, frozen among them); then SIGNOFF PASS remosaic-trial: 29 passed",55.3 (sign-off SS),0,8.4 (sign-off FF),,0 after the change's route; DRC pass,,signoff run signoff/change.toml,12-release-1.4.rst,none added,,
40,"release 1.4: flow from an empty build/ at 7ac60ee with the lock beside (make signoff there failed test-checks only); make signoff, --release at 50328c7 on that build; views at baa34cb","sign-off (PASS, lock compared, power goal met); --release PASS; views built and checked",55.3 (sign-off SS),0,"8.4 (sign-off FF; 27.2 SS, 18.4 TT)",0,1 after route; 0 after ECO; DRC pass,5531.8 (sign-off cell area),sign-off run with --record,12-release-1.4.rst,4099 tree + 1111 global route + 114 ECO,"37792 (check_vt count, fill and taps aside; 656 spares)",733.6 target at SS (tree step); clk_pix insertion 652.3 with the driving cell
42,"access-fault retry (flow/access_retry.sh, 8798dac) on the ECO hold step of run 38's database (a copy, 8 threads)","hold step: DRT-1231 on spare_g17_xor2/A in the first try, as in run 38; second try with that pin's net ripped up routed with 0 markers",,,10.1 (flow FF before extraction),,0 after the second try,,flow log,12-release-1.4.rst,24 ECO,,
43,"review case S5: flow at 8798dac from an empty build/ with PLACE_DENSITY 0.62 (release 0.60), 8 threads, then make check-base-digest","final; digest comparison FAIL as required (904 lines differ; 257340 instances against 258258)",27.4 (flow SS after ECO),0,10.2 (flow FF before extraction),0,0 after ECO,,flow log,12-release-1.4.rst,4268 tree + 792 global route + 32 ECO,,
44,"release 1.4 at one commit: fresh clone of 8798dac, empty build/, lock beside; make signoff, --release, views, views-test-checks and picture on that build","sign-off PASS (lock compared, power goal met, every own check passed); --release PASS; views built and checked; digest, runs/signoff.csv rows, hand-off figures and picture equal to run 40's",55.3 (sign-off SS),0,"8.4 (sign-off FF; 27.2 SS, 18.4 TT)",0,1 after route; 0 after ECO; DRC pass,5531.8 (sign-off cell area),sign-off run with --record,12-release-1.4.rst,4099 tree + 1111 global route + 114 ECO,"37792 (check_vt count, fill and taps aside; 656 spares)",733.6 target at SS (tree step); clk_pix insertion 652.3 with the driving cell
45,"trial change T1 on run 44's database, in its clone at 8798dac (make change-signoff CHANGE=trial, eco/trial copied in, untracked)","SIGNOFF PASS remosaic-trial: 29 passed (frozen, equiv, rtl, routing, drc among them); rows equal to run 41's",55.3 (sign-off SS),0,8.4 (sign-off FF),,0 after the change's route; DRC pass,,signoff run signoff/change.toml --record,12-release-1.4.rst,none added,,
46,"clk_pix trunk, first version, on the release 1.4 RTL (build/flow-trunk, 8 threads): root at the pin, H-tree to eight channel taps, matched branches to c, s and se, local trees per net","tree step; every unit gate at tap c, channel taps padded with 5 to 8 delay buffers each",,,,,,,flow log and own probes,13-release-1.5.rst,6801 in the tree database,,
47,"the same flow (5734071) on the release 1.5 RTL with gate copies (9c902d9), build/flow-t2, 8 threads; routed and the ECO stage's commands run by hand","ECO stage (not finished or signed off); tree step: make clock-taps pass, make clock-parting FAIL (5381 registers beyond 150 ps), SRAM lead at FF 17.6 to 50.9 ps; clk_reg without a tree (196 slew buffers)",25.7 (ECO extraction SS),0,-5.3 (ECO hold step at FF before the new nets' parasitics),0,0 router violations; 0 markers after the hold step,,ECO stage reports; make clock-taps and clock-parting (estimated parasitics),13-release-1.5.rst,3744 after the tree; 616 after global route; 184 in the ECO stage (release 1.4: 4099; 1111; 114),36129 after the tree,599.8 to 617.2 (tap means)
48,"tree step on run 47's placement (4 threads): trunk and root SLVT BUFx16f, ungated branch buffers BUFx16f LVT",tree step; make clock-taps pass,,,,,,,own probes (estimated parasitics),13-release-1.5.rst,2217 after the tree,,507.9 to 523.8 (tap means)
49,"as run 48, and gate copies ICGx4 LVT, local tree buffers BUFx24 and BUFx16f LVT",tree step,,,,,,,flow log,13-release-1.5.rst,2779 after the tree,,
50,"as run 49, and clusters of up to 30 sinks within 60 um",tree step,,,,,,,flow log,13-release-1.5.rst,2670 after the tree,,
51,"as run 49, and clusters of up to 40 sinks within 80 um",tree step; make clock-taps pass; SRAM lead at SS -21.5 to 2.9 ps,,,,,,,own probes (estimated parasitics),13-release-1.5.rst,2553 after the tree (511 on SRAM data pins),,387.0 to 419.4 (tap means)
52,"as run 51, and SRAM gates ICGx4 LVT, joining up to the net that feeds their tree's gate (a7d29ea)",tree step; make clock-taps pass; parting 153 to 243 ps (3913 registers beyond 150); SRAM lead at FF 40 to 76 ps,,,,,,,own probes (estimated parasitics),13-release-1.5.rst,992 after the tree (none on SRAM pins),,344.8 to 387.0 (tap means)
53,"as run 52 with clusters of up to 30 sinks within 60 um",tree step; make clock-taps pass; parting 153 to 235 ps,,,,,,,own probes (estimated parasitics),13-release-1.5.rst,1011 after the tree,,347.4 to 388.7 (tap means)
54,"first release 1.5 run: fresh clone of fcbcb88, empty build, lock beside, make signoff (8 threads, 14 sign-off jobs)","SIGNOFF FAIL remosaic: 25 passed; failed: equiv, rtl, clocks (16 raw macro clocks joined above their pair gate; 15 clock pins over 60 ps at TT, at most 71.9 ps); the ECO stage's hold step routed on its third try (DRT-1231 on two SE pins)",72.7 (sign-off SS),0,8.2 (sign-off FF),0,0,5147.6,sign-off command,13-release-1.5.rst,992 after the tree; 715 after global route; 41 in the ECO stage (1748 in all),33688,369.3 (sign-off clock_arrival with the driving cell)
55,"tree step of 878978b on run 47's placement (4 threads): raw SRAM gates no higher than their pair gate, far sinks on copies of their tree buffer, clusters of up to 30 sinks within 60 um",tree step; raw SRAM lead at FF 12.1 to 35.4 ps; 19 tree buffers copied; no clock pin over 60 ps at TT (estimated),,,,,,,flow log and scripts/clock_tree.tcl session at TT,13-release-1.5.rst,1294 after the tree,,441.9 (balance target at SS)
56,"second release 1.5 run: fresh clone of 878978b, empty build, lock beside, make signoff (8 threads, 14 sign-off jobs)","sign-off stopped by hand after 28 checks: clocks FAIL, port register skew 41.82 ps at SS against 41.65 (u_sync_rst_pix.sync_first, which the ECO port round left out); equiv, rtl, slew and every other check that ran passed; the ECO stage's hold step routed on its third try",42.9 (ECO stage SS),0,10.1 (ECO hold step at FF before the new nets' parasitics),0,0,,sign-off command (stopped),13-release-1.5.rst,1294 after the tree; 665 after global route; 27 in the ECO stage,,
57,"run 56's clone fast-forwarded to 3acf331 (ECO port round with the reset pins, five access tries): make signoff rebuilt the ECO stage onward","SIGNOFF FAIL remosaic: 27 passed; failed: clocks (port register skew 41.82 ps at SS against 41.65, u_sync_rst_pix.sync_first, unmoved); equiv, rtl, slew (51.2 ps at TT) passed; own checks stopped by a mistaken kill",47.2 (sign-off SS),0,8.7 (sign-off FF),0,0,5228.3,sign-off command,13-release-1.5.rst,1294 after the tree; 665 after global route; 27 in the ECO stage,34405,388.7 (sign-off clock_arrival with the driving cell)
58,"working checkout, empty build, 35f9f8a's flow (8 threads); the ECO stage and final rebuilt at 01163b4 (the reset synchronizer's clock path made faster up to its tap's ungated branch buffer)","final database; signoff run --only clocks PASS (16 of 16): port register skew 38.23 ps SS, 36.46 TT, 38.46 FF against 41.65; u_sync_rst_pix.sync_first +28.1 ps at the ECO stage (+42.8 before); the hold step routed on its third try",42.9 (ECO stage SS),0,10.1 (ECO hold step at FF before the new nets' parasitics),0,0,,ECO stage report; sign-off clocks,13-release-1.5.rst,1294 after the tree; 665 after global route; 27 in the ECO stage,,388.7 (sign-off clock_arrival with the driving cell)
59,"fresh clone of fd0dec1 (reset register held to 20 ps by the port round's reach)",stopped by hand in the tree step once run 58 showed the round could not reach further,,,,,,,,13-release-1.5.rst,,,
60,"release run of release 1.5: fresh clone of 58060c1, empty build, lock beside, make signoff (8 threads, 14 sign-off jobs), --release, make views, make views-test-checks; trial change signed off on its database","SIGNOFF PASS remosaic: 28 passed, every own check passed (parting listed as missed: 3945 registers beyond 150 ps); views and views-test-checks passed; SIGNOFF PASS remosaic-trial: 29 passed with frozen; the ECO stage's hold step routed on its third try",47.2 (sign-off SS),0,8.7 (sign-off FF),0,0,5228.3,sign-off command,13-release-1.5.rst,1294 after the tree; 1030 after global route; 27 in the ECO stage (2351 by make hold-buffers),34405,388.7 (sign-off clock_arrival with the driving cell)
61,"working checkout, compact derivative (flow variant compact, 6 threads) from c9a1e29's flow: five attempts at placement and tree (TSV field keep-out with its rows cut, split and middle trunk buffers, the pocket's four-hop branch to clk_trunk_p, pocket taps cw and ce), then global route alone",global route (attempt 5),51.8 (global route repair at its 50 ps margin; -21.6 before it),0,20.0 (global route repair margin),0,,65444 (design area at global route),global route repair log,14-release-1.6.rst,1714 after the tree; 784 after global route (2498 by scripts/hold_buffers.tcl),,378.0 to 400.6 (make clock-taps on the tree database)
62,"first release 1.6 run: fresh clone of a50e0d5, empty build, lock beside, both levels side by side (block 8 threads, derivative 6, 7 sign-off jobs each)","block: SIGNOFF PASS remosaic: 28 passed, every own check passed (parting listed: 3945 registers beyond 150 ps), base layers match the release 1.5 digest (253790 instances), views and views-test-checks passed; derivative: routed (262627 um, 6 router markers), the ECO stage's hold step stopped on 5 markers left where each guide macro's top read data pin met the TSV field's obstruction (M4, M5), so no final database",block: 47.2 (sign-off SS); derivative: 62.0 (ECO stage SS),0,block: 8.7 (sign-off FF); derivative: 10.1 (ECO hold step FF before extraction),0,derivative: 5 left after the ECO stage,,sign-off command (block); ECO stage log (derivative),14-release-1.6.rst,block 2351 (make hold-buffers); derivative 1714 after the tree and 784 after global route,block 34405,
63,"working checkout, the derivative at abb4d8c's flow (guide macros 1 um below the TSV field, spare places off the macro halos), 6 threads, to the final database; then the sign-off command alone (10 jobs) and the own checks one by one without the full-frame scan run","SIGNOFF FAIL remosaic_compact: 26 passed; failed: ir (VSS drop 3.19 % at a cw tree buffer at the top of the west guide channel; VDD 2.95 %), clocks (one clock pin, u_window.window_pixels[460], 136.7 ps of slew at TT); clock power 9.90 mW over the 9.0 mW target; every own check that ran passed (parting listed: 6505 registers beyond 150 ps); the ECO stage routed with 0 markers on its first try",57.9 (sign-off SS),0,10.3 (sign-off FF),0,0,5234.4,sign-off command,14-release-1.6.rst,1644 after the tree; 636 after global route; 11 in the ECO stage (2291 by make hold-buffers),34181,383.6 (ce) and 346.7 to 381.4 (sign-off extraction; clock_arrival 385.7 with the driving cell)
64,"working copy of the release 1.6 RTL (row counts modulo 16 and 12) on release 1.5's flow and derivation, 8 threads",stopped by hand in detailed routing once the release run started; passed track assignment,52.6 (global route repair at its 50 ps margin),0,20.0 (global route repair margin),0,,63101 (synthesis),global route repair log,15-release-1.6.rst,1321 after the tree; 691 after global route,,
65,"first release 1.6 run: fresh clone of 9579835 (pad layer kept in the technology LEF), empty build, lock beside",detailed routing stopped in track assignment (signal 11 in FlexTAWorker::assignIroute_availTracks),52.6 (global route repair at its 50 ps margin),0,20.0 (global route repair margin),0,,,route log,15-release-1.6.rst,1321 after the tree; 691 after global route,,
66,"release 1.6 run: fresh clone of b7beef5, empty build, lock beside, built to GDS (8 threads); fast-forwarded to 9d95f61 (no stage input changed) for make signoff (14 sign-off jobs), then --release, make views, make views-test-checks","SIGNOFF FAIL remosaic: 27 passed; failed: clocks (clk_pix port register skew 46.4 ps at TT and 52.0 ps at FF against 41.65, 15 pix_out_data registers on tap se; 38.8 ps at SS); listed in tb/pending; views and views-test-checks passed; own checks: see the record",74.1 (sign-off SS),0,3.3 (sign-off FF),0,0,5172.2,sign-off command,15-release-1.6.rst,1321 after the tree; 691 after global route; 39 in the ECO stage (2366 by make hold-buffers),34066,
67,"ECO trial at 09fa146 on run 66's routed database (port round at SS and FF, scan ports left out, late leaf moved onto its tree's root net); signoff run --only clocks and timing","SIGNOFF FAIL on clocks: port register skew 45.1 ps SS, 45.9 TT, 46.2 FF on four scan port registers u_guide_buffer.bank_data3 (leaf 21); pix_out_data +3.0 SS, +20.0 FF",74.1 (sign-off SS),0,2.9 (sign-off FF),,,,"sign-off command (clocks, timing)",15-release-1.6.rst,,,
68,"ECO trial at d1da530 on run 66's routed database (offsets by the port budgets' measure, scan port registers kept, five faster clock buffers, leaf 20 hung on a copy of tap se's ungated root buffer); signoff run --only clocks and timing","clocks and timing passed but for the two pending rows, named as rows under which nothing fails: port register skew 25.9 ps SS, 33.4 TT, 39.0 FF against 41.65; ECO routed on its first try, 0 markers",74.1 (sign-off SS),0,3.29 (sign-off FF),,0,,"sign-off command (clocks, timing)",15-release-1.6.rst,39 in the ECO stage,,
69,"release 1.6 run: fresh clone of 09fa146, empty build, lock beside, fast-forwarded to d1da530 during routing and to c6091b5 after the final stage; make signoff (14 jobs)","no result: the machine was shut down during make signoff, before the sign-off command's verdict, and the build was lost; the ECO stage's changes equalled run 68's",,,,,,,,15-release-1.6.rst,,,
70,"release 1.6 run: fresh clone of a79491f, empty build, lock beside, built to GDS (8 threads, 72 min); fast-forwarded to 0738c5c (documents only) for make signoff (14 jobs), then --release, make views, make views-test-checks, pictures","SIGNOFF PASS remosaic: 28 passed; every own check of make signoff passed (full-frame scan run 4272 s); --release SIGNOFF PASS: 29 passed; views and views-test-checks passed; port register skew 25.9 SS, 33.4 TT, 39.0 FF ps; parting listed (3907 registers beyond 150 ps)",74.1 (sign-off SS),0,3.3 (sign-off FF),0,0,5172.6,sign-off command,15-release-1.6.rst,1321 after the tree; 691 after global route; 39 in the ECO stage (2366 by make hold-buffers),34067,"362.7 to 403.6 (tap means, final extraction)"
71,"release 1.7 run: fresh clone of e08e9ab (pad layer kept in every file, signals on M2 to M6), empty build, lock beside, built to GDS (8 threads); ECO and final stages again at ba94035 (stopped), 6ecb95e and ca9708a; make signoff (14 jobs) on ca9708a, then --release, make views, make views-test-checks, pictures","e08e9ab: sign-off found clkbuf_copy_eco_1_net open (no guide, 0 router markers); 6ecb95e: hold at FF -5.6 ps on 41 endpoints; ca9708a: SIGNOFF PASS remosaic: 28 passed, every own check passed (full-frame scan run 4839 s); --release SIGNOFF PASS: 29 passed; views and views-test-checks passed; parting listed (4049 registers beyond 150 ps); port register skew 28.8 SS, 31.6 TT, 34.2 FF ps",89.9 (sign-off SS),0,7.5 (sign-off FF),0,0,5199.4,sign-off command,16-release-1.7.rst,1712 after the tree; 928 after global route; 25 in the ECO stage (2665 by make hold-buffers),34399,"376.4 to 416.5 (tap means, final extraction)"
