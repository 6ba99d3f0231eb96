# Remosaic engine

`remosaic` is one Hexadeca-Bayer remosaic engine of a stacked 200-megapixel sensor's logic die.
It converts one 8,192-column stripe of the hexadeca (4 x 4 same-colour) pattern into standard
Bayer, or bins it to 12.5 megapixels, at one 10-bit pixel per cycle of a 1.2 GHz pixel clock,
with a fixed lag of seven row times plus 48 cycles. It holds twelve raw rows in sixteen
2048x39 SRAMs and four cluster rows of the guide in four 256x128 SRAMs. The block is built on
ASAP7 with the metal stack cut to seven layers, as one flat level, from hand-written Verilog to
GDS.

![Layout of remosaic: macros grey, standard cells blue, TSV field red](doc/layout.png)

**Release 1.3 (commit 475bb6d, tag `release-1.3`), the 1.2 GHz grade. Signed off:** on the
release run, `make signoff` from an empty `build/` ended `SIGNOFF PASS remosaic` with `clk_pix` at
833 ps, the customer's lock compared, the power goal met (69.85 mW against at most 78 mW) and
every own check passing, and `signoff run --release` passed on the same build. Function, cycle
behaviour, outline, pins and every other target are those of release 1.2. Release 1.2 (commit
e7b8cb5, tag `release-1.2`) stays the 1.1 GHz grade, and release 1.1 (commit 04eb248, tag
`release-1.1`) stays buildable from its tag. The release notes are `doc/release.rst`.

The specification is `doc/plan.rst` (function, arithmetic, memories, clocking, floorplan, grid)
and `doc/interface.rst` (ports, formats, registers, and the outcome wherever requests meet).
`doc/integration.rst` holds the integration notes, `doc/handoff_figures.rst` the generated figures
that they draw on, and `doc/design_review.rst` the review table.

## Deliverables

| deliverable | where | make target |
|---|---|---|
| RTL (Verilog, top `remosaic`) | `rtl/` | (source; `make sim-verilator` runs the bench) |
| reference model, bench, test runs | `model/`, `tb/`, `tests/cases/` | `make vectors`, `make sim-verilator`, `make sim-icarus` |
| constraints by mode | `flow/remosaic.sdc` with `SIGNOFF_MODE` = `func` or `shift` (unset: the flow's own set); standalone copies `build/views/remosaic_func.sdc`, `remosaic_shift.sdc` | (source); `make views` |
| seven-layer derivation of the kit's platform | `scripts/derive_platform.tcl` into `build/platform/asap7_7m`, checked by `scripts/check_platform.tcl` | `make platform` |
| routed database | `build/flow/results/asap7/remosaic/base/6_final.odb` | `make final` |
| GDS (seven-layer map) | `6_final.gds` beside it; `build/views/6_final.gds` | `make final`; `make views` |
| netlist | `6_final.v` beside it; `build/views/6_final.v` | `make final`; `make views` |
| sign-off results | `build/flow-signoff/report.json` and logs, the own checks' output; figures in `runs/signoff.csv` | `make signoff` |
| hand-off views | `build/views`: LEF, Liberty late and early at SS, FF and TT, SPEF, SDC, scan chains, figures | `make views` (after `make signoff`) |
| integration notes, release notes | `doc/integration.rst`, `doc/handoff_figures.rst`, `doc/release.rst` | (documents; the figures are written by `scripts/views_figures.py`) |
| layout picture | `doc/layout.png` | `make picture` |

## Targets and results

Every figure is from the release run (`runs/11-release-1.3.rst`): `make signoff` in a fresh clone of
commit 475bb6d whose `build/` started empty, with the customer's lock beside it, then `signoff run
signoff/remosaic.toml --release`, `make views` and `make views-test-checks` on that build at the
same commit. Runs are listed in
`runs/runs.csv` with their records, and the sign-off command's figures are in `runs/signoff.csv`.

| target | required | measured | run |
|---|---|---|---|
| throughput, full resolution | 1,000 pixels per 1,000 cycles | 1,000 | sign-off bench, workload run |
| lag, input to output | at most 70,464 cycles | 61,648 (7 rows of 8,800 + 48) | sign-off bench, workload run |
| line coverage, all runs | at least 90 % | 100 % (1,074 lines) | sign-off coverage (also in CI) |
| branch coverage, all runs | at least 90 % | 100 % (436 branches) | sign-off coverage (also in CI) |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (four survivors listed in `tests/cases/README.rst`) | sign-off mutants |
| scan shift into the SRAMs, then reset and a frame (review case P3) | the frame matches the model | pass: full-width frame after a shift through all 16 chains with the SRAM gates open (9,154 raw and 2,363 guide writes in the shift, 2,261 s); a short frame in CI; fails when `GUIDE_WEIGHT`'s flops keep their value through reset | `make test-scan-sram-full` (make signoff), `make test-scan-sram`, `make test-scan-sram-bad` (also in CI) |
| SRAM clock pulses only in cycles with `ce_in` high | every macro, every bench run | all 20 macros in all ten runs (raw 12.43 %, guide 3.38 % of `workload` cycles); fails on a gate held open and on a late enable | `make test-sram-clock`, `make test-sram-clock-bad` (also in CI) |
| gate-level runs, synthesized and final netlists | every run from four starts | pass | sign-off gatesim |
| equivalence, final netlist to synthesized | proved | proved in `func` (scan_en = 0) | sign-off equiv |
| cell count | estimate about 50,000; planned size corrected to about 29,400 at `WINDOW_COLS` 11; at most 60,000 | 29,465 at synthesis (27,292 logic cells); 36,546 placed cells on the final database | sign-off size; `scripts/check_vt.tcl` |
| `WINDOW_COLS` | 7 to 11 | 11, the widest | `runs/01-synthesis-window-cols.rst` |
| outline | 486.648 x 251.91 um, 122,591 to 122,592 um² | 486.648 x 251.91 um, 122,591.5 um², 52.5 % starting utilization | sign-off goals; `make check-floorplan` |
| M6 / M7 grid share | at most 20 % / 30 % | 17.8 % / 24.4 % | `make check-floorplan` |
| floorplan, pins, layers, chains | held | all held; every row reaches a supply stack of each net | `make check-floorplan`; grid step |
| clock tree balance, every `clk_pix` register tree | within 10 ps of the latest at SS after the tree | all within 10 ps of 677.7 ps (release 1.2: 724.5 ps); insertion delay 619.2 ps at SS with the driving cell (650.4 ps); 34 delay buffers and 359 dummy loads from the tree builder, 9 balance and 6 pixel capture delay buffers | tree step log; sign-off clocks |
| hold buffers | paid for by the data, not for tree skew | 3,579 after the tree, 16 after global route, 117 by the ECO stage (release 1.2: 3,855, 309, 73); none on the pixel input paths | flow logs; `runs/11-release-1.3.rst` |
| global route overflow | none | 0 on every layer, 5.2 % of resources used | global route |
| router markers | none | 1 after 20 iterations; 0 after the ECO stage | router; ECO stage |
| flow's last timing (ECO stage, `scan_en` free) | met | setup +57.6 ps at SS, hold +31.1 ps SS, +10.0 ps FF after the hold buffers (new nets unextracted); pixel inputs +57.8 ps | the ECO stage's log |
| sign-off setup, `func` and `shift`, SS, FF, TT | at least 0 | met in every mode and corner at 833 ps: +59.8 ps at SS, +135.7 ps at TT, +183.4 ps at FF in `func` (release 1.2 at 909 ps: +15.2, +192.2, +287.7); +4.9 ns in `shift` | sign-off slack |
| sign-off hold, `func` and `shift`, SS, FF, TT | at least 0 | met in every mode and corner: +29.9 ps at SS, +18.8 ps at TT, +8.5 ps at FF (the same in `shift`) | sign-off slack |
| port register skew, `clk_pix` | 5 % of the period (41.65 ps) at every corner | 27.6 ps at worst; clock pin slew 27.0 ps at TT against 60 ps | sign-off clocks |
| slew, capacitance, fanout | within limits | met | sign-off electrical |
| constraints, exceptions, corners, parasitics | pass | pass | sign-off |
| lock: the limits file equals the customer's copy | equal | equal, compared on the release run | sign-off lock |
| structure, equivalence, netlist against RTL, crossings, placement, grid, macros | pass | pass | sign-off |
| power (workload on the final netlist, `func`, SS, with 2.0 and 1.5 mW added at each SRAM) | at most 78 mW (project goal); activity of 95 % of pins | 69.85 mW at 1.2 GHz (SRAMs 47.54 with 38 mW added, clock 8.82, sequential 8.87, combinational 4.62; release 1.2 at 1.1 GHz 67.53 mW); 100 % of 123,177 pins annotated | sign-off power, goals |
| static IR drop, VDD and VSS, SS, fed at the strap ends | at most 3 % (18.9 mV) | 2.39 % (15.1 mV) on VDD, 2.73 % (17.2 mV) on VSS | sign-off ir |
| sign-off routing | no marker | pass: no marker, no open or short | sign-off routing |
| DRC | no rule beyond a stock block's | pass (the flow's KLayout deck on 255 of 1,274 windows, as the command samples) | sign-off drc |
| LVS | clean | pass (ASAP7 has no LVS deck: the GDS's metal and vias traced to the cells' pins) | sign-off lvs |
| no shape on M8, M9 or their vias | none | none in `6_final.gds` | `scripts/check_gds_layers.py` |
| TSV field empty on every layer | empty | empty on every layer | `scripts/check_gds_layers.py` |
| SLVT share | at most 35 % | 7.5 % of 36,546 instances | `scripts/check_vt.tcl` |
| scan shift through all 16 chains | every chain shifts | pass, 6,613 flops in 16 chains (426 to 431 per `clk_pix` chain, 190 on `clk_reg`; 2 to 5 changes of clock tree per chain); a cut chain 7 is found | `make test-scan` on the final database |
| four-state check after reset (Icarus) | no unknown control output | pass, 6,989 `clk_pix` and 636 `clk_reg` edges; a run without reset fails | `make test-xprop` |
| own checks fail on their broken inputs | each fails | all nine fail as they must | `make test-checks` |
| hand-off views | built and checked | built; LEF pins and obstructions, arcs in every model, models against the flat timing (every data port and port group within 3 ps at SS, FF and TT, after the arcs are moved to it), standalone SDC against the project and sign-off (within 0.4 ps), clock insertion with the driving cell against the command's `clock_arrival` (equal to 0.1 ps), feed currents against the workload power, GDS layers: all pass; each check fails on its broken copy | `make views`, `make views-test-checks` |
| CI (`.ci/run`, clean clone, empty HOME) | passes, about 20 minutes | passed in 13 min 7 s on a clone of commit 475bb6d (the release commit) and in 10 min 14 s on the records commit 8dea9d8, each with HOME an empty folder and a bare `PATH` | own run of `.ci/run` (runs/11-release-1.3.rst, CI) |

## Status

Release 1.3 is the design at commit 475bb6d, the 1.2 GHz grade. `make signoff`, `signoff run
--release` and the views ran from an empty `build/` at that commit. The block is **signed off** at
833 ps: the sign-off command ended `SIGNOFF PASS remosaic: 28 passed`, with the customer's lock
compared, no pending row, the power goal met and every own check passing, and `signoff run
--release` ended `SIGNOFF PASS remosaic: 29 passed` on the same build (`runs/11-release-1.3.rst`).

Release 1.2 (commit e7b8cb5, tag `release-1.2`) is the 1.1 GHz grade, signed off at 909 ps, and
release 1.1 (commit 04eb248, tag `release-1.1`) stays buildable from its tag. Release 1.0 (commit
49d2311) ended `SIGNOFF OPEN` because its limits set each SRAM's added power to 0, which the
command refuses.

Known limitations are listed in the release notes (`doc/release.rst`): typical-only SRAM views,
DRC on a sample of windows, LVS traced without device extraction, one extraction corner, timing
models whose port arcs are moved to the flat timing, the block checked in R0 only, and four
surviving mutants.

The picture shows the macros (grey), the standard cells (blue) and the TSV field (red) of the
release run's final database (`make picture`).

## Building and testing

Tools the project needs, all used where they are installed: the sign-off command `signoff`,
OpenROAD-flow-scripts (`$FLOW_HOME`, with OpenROAD and Yosys with its built-in slang reader),
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, Tcl, GNU make and
`bc`. The ASAP7 kit comes from the flow's platform folder; nothing of it is copied into the
repository.

The test command is

    make ci

which `.ci/run` calls after installing the Debian packages it uses. It runs the sign-off
command on the bench, coverage and mutants, the four-state check, the flow through global
placement with its own checks (unconstrained endpoints, constraints that match nothing, macro
legality, supplies, floorplan and scan targets), the SRAM clock watch, a scan shift into the
SRAMs followed by a short frame, `signoff run --early` on the placed database, and each own check
on a deliberately broken input.

| target | what it does |
|---|---|
| `make vectors` | expected outputs of the bench runs from the reference model (`model/`) |
| `make sim-verilator`, `make sim-icarus` | the ten bench runs in either simulator |
| `make platform` | the seven-metal set-up derived from the installed ASAP7 platform into `build/` |
| `make synth` ... `make final` | the flow stage by stage (synth, floorplan, globalplace, place, cts, route, eco, final); each restarts only when its inputs' contents change |
| `make signoff` | everything to GDS, then the sign-off command and every own check |
| `make views` | after `make signoff`: GDS, LEF, Liberty late and early at SS, FF and TT, netlist, SPEF, standalone SDC for `func` and `shift`, scan chains and the integration figures in `build/views`, with their checks (`make views-only FINAL_DIR=...` on any final database) |
| `make ir-whatif` | a grid what-if tool, not a check: the drop of the final database, or of a grid rebuilt from `PDN=file`, with the sign-off run's workload power and optional SRAM power (`MACRO_MW`) |
| `make test-scan-sram`, `make test-scan-sram-full` | random patterns shifted through every chain with the SRAM gates open, then both resets and a short or a full-width frame against the model (`make test-scan-sram-bad`: must fail on a netlist with a register left out of reset) |
| `make test-checks`, `make views-test-checks` | every own check on its broken input, which it must fail |

`build/` may be a link to a scratch folder; `make` rebuilds every result from committed files.
Runs are recorded in `runs/`.
