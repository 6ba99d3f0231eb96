# Remosaic engine

`remosaic` is one Hexadeca-Bayer remosaic engine of a stacked 200-megapixel sensor's logic die.
It converts one 8,192-column stripe of the hexadeca (4 x 4 same-colour) pattern into standard
Bayer, or bins it to 12.5 megapixels, at one 10-bit pixel per cycle of a 1.2 GHz pixel clock,
with a fixed lag of seven row times plus 48 cycles. It holds twelve raw rows in sixteen
2048x39 SRAMs and four cluster rows of the guide in four 256x128 SRAMs. The block is built on
ASAP7 with the metal stack cut to seven layers, as one flat level, from hand-written Verilog to
GDS.

![Layout of remosaic (release 1.7, run 71): macros grey, standard cells blue, TSV field red](doc/layout.png)

**Release 1.7 is signed off.** It is the block, level `remosaic`, on the seven-layer set-up that
the statement of work describes: the kit with M8, M9, V7, V8 and V9 taken out of every file and
nothing else changed, so the pad layer stays in the technology LEF, the tracks and the extraction
rules, right above M7. Signals and clocks are routed on M2 to M6, and M7 carries the grid alone
(`doc/plan.rst`, Clock structure). The TSV field holds no shape on any layer but the die outline
and the field's placement blockage marker. The release run (run 71) built a fresh clone of
e08e9ab to GDS with an empty `build/` and the customer's lock beside it, and ran its ECO and final
stages again from the routed database at ca9708a, the release's design commit. `make signoff`
ended `SIGNOFF PASS remosaic: 28 passed`, with every own check passing, and the sign-off command
with `--release` ended `SIGNOFF PASS remosaic: 29 passed`. `make views` and `make
views-test-checks` passed on the same build. Setup is +89.9 ps at SS and hold +7.5 ps at FF at
833 ps, and the port register skew of `clk_pix` is 34.2 ps at FF against 41.65 ps.
The base-layer digest `eco/base_layers.digest` and the spare map (`make views`,
`build/views/spares.txt`) are those of the run 71 database.

The compact derivative, level `remosaic_compact` (same RTL, bench, constraints, memories, pin edges
and grade in an outline of 498.312 x 194.67 um, built by the same targets with `VARIANT=compact`
or `make compact-TARGET`), is deferred and not part of release 1.7. Its last build (run 63,
`runs/14-release-1.6.rst`) ended `SIGNOFF FAIL remosaic_compact: 26 passed; failed: ir, clocks`,
with clock power over its target; it does not hold the specification's outline.

![Layout of remosaic_compact (run 63): macros grey, standard cells blue, TSV field red](doc/layout_compact.png)

![clk_pix distribution of remosaic_compact (run 63): trunk with the pocket's split buffer, taps, gate copies and local tree buffers](doc/clock_compact.png)

### Releases

A clean clone holds no tags; each release is identified by its commit.

| version | grade | commit | verdict | record |
|---|---|---|---|---|
| 1.7 | 1.2 GHz (833 ps), seven-layer set-up of the statement of work (signals on M2 to M6), TSV field checked on every layer | ca9708a | SIGNOFF PASS, `--release` PASS | `runs/16-release-1.7.rst` |
| 1.6 | 1.2 GHz (833 ps), frames of any height, seven-layer derivation and TSV field check mended | a79491f | SIGNOFF PASS, `--release` PASS | `runs/15-release-1.6.rst` |
| 1.5 | 1.2 GHz (833 ps), `clk_pix` on a shared trunk with gate copies at its taps | 58060c1 | SIGNOFF PASS, `--release` PASS | `runs/13-release-1.5.rst` |
| 1.4 | 1.2 GHz (833 ps), spare cells, metal-only change flow | 8798dac | SIGNOFF PASS, `--release` PASS | `runs/12-release-1.4.rst` |
| 1.3 | 1.2 GHz (833 ps) | 475bb6d | SIGNOFF PASS, `--release` PASS | `runs/11-release-1.3.rst` |
| 1.2 | 1.1 GHz (909 ps) | e7b8cb5 | SIGNOFF PASS, `--release` PASS | `runs/10-release-1.2.rst` |
| 1.1 | 1.1 GHz (909 ps) | 04eb248 | SIGNOFF PASS, `--release` PASS | `runs/09-release-1.1.rst` |
| 1.0 | 1.1 GHz (909 ps) | 49d2311 | SIGNOFF OPEN (its limits set each SRAM's added power to 0, which the command refuses) | `runs/08-release.rst` |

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
| spare map | `build/views/spares.txt`: each spare group's place and cells, each spare flop's clock | `make views`; `make spare-map` |
| base-layer digest of the release | `eco/base_layers.digest` (generated by `scripts/base_digest.tcl`) | `make base-digest` |
| metal-only change flow | `eco/README.rst`, `flow/change.tcl`, `flow/change_edits.tcl`, `signoff/change.toml` | `make change CHANGE=NAME`, `make change-signoff CHANGE=NAME` |
| layout picture, clock picture | `doc/layout.png`, `doc/clock.png` | `make picture`, `make clock-picture` |
| compact derivative (deferred, not released): routed database, GDS, sign-off, views, pictures, base-layer digest | `build/flow/results/asap7/remosaic/compact/`, `build/flow-signoff-compact`, `build/views-compact` (cell `remosaic_compact`), `doc/layout_compact.png`, `doc/clock_compact.png`, `eco/base_layers_compact.digest` | `make compact-final`, `make compact-signoff`, `make compact-views`, `make compact-picture`, `make compact-clock-picture`, `make compact-base-digest` |

## Targets and results

Every figure is from the release run of release 1.7 (`runs/16-release-1.7.rst`, run 71): a fresh
clone of commit e08e9ab whose `build/` started empty, with the customer's lock beside it, and whose
ECO and final stages ran again at ca9708a (see the record), where `make signoff`, `signoff run
signoff/remosaic.toml --release`, `make views` and `make views-test-checks` ran on one build.
Release 1.6's figures are in `runs/15-release-1.6.rst`. Runs
are listed in `runs/runs.csv` with their records, and the sign-off command's figures are in
`runs/signoff.csv`.

| target | required | measured | run |
|---|---|---|---|
| throughput, full resolution | 1,000 pixels per 1,000 cycles | 1,000 | sign-off bench, workload run |
| lag, input to output | at most 70,464 cycles | 61,648 (7 rows of 8,800 + 48) | sign-off bench, workload run |
| line coverage, all runs | at least 90 % | 100 % (1,068 lines) | sign-off coverage (also in CI) |
| branch coverage, all runs | at least 90 % | 100 % (435 branches) | sign-off coverage (also in CI) |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 (five survivors listed in `tests/cases/README.rst`; `refine.v:107` is caught by the own gate watch) | sign-off mutants; `make test-gate-watch`, `make test-gate-watch-bad` (also in CI) |
| scan shift into the SRAMs, then reset and a frame (review case P3) | the frame matches the model | pass: full-width frame after a shift through all 16 chains with the SRAM gates open (9,144 raw and 2,492 guide writes in the shift, 4,839 s); a short frame in CI; fails when `GUIDE_WEIGHT`'s flops keep their value through reset | `make test-scan-sram-full` (make signoff), `make test-scan-sram`, `make test-scan-sram-bad` (also in CI) |
| SRAM clock pulses only in cycles with `ce_in` high | every macro, every bench run | all 20 macros in all ten runs (raw 12.43 %, guide 3.38 % of `workload` cycles); fails on a gate held open and on a late enable | `make test-sram-clock`, `make test-sram-clock-bad` (also in CI) |
| gate-level runs, synthesized and final netlists | every run from four starts | pass | sign-off gatesim |
| equivalence, final netlist to synthesized | proved | proved in `func` (scan_en = 0) | sign-off equiv |
| cell count | estimate about 50,000; planned size corrected to about 29,400 at `WINDOW_COLS` 11; at most 60,000 | 28,950 at synthesis (26,844 logic cells); 34,399 placed cells on the final database, of which 696 are spare cells, counted apart | sign-off size; `scripts/check_vt.tcl`; `make spare-map` |
| `WINDOW_COLS` | 7 to 11 | 11, the widest | `runs/01-synthesis-window-cols.rst` |
| outline | 486.648 x 251.91 um, 122,591 to 122,592 um² | 486.648 x 251.91 um, 122,591.5 um², 52.5 % starting utilization | sign-off goals; `make check-floorplan` |
| M6 / M7 grid share | at most 20 % / 30 % | 17.8 % / 24.4 % | `make check-floorplan` |
| floorplan, pins, layers, chains | held | all held, signals on M2 to M6 and the metals ending on M7 under the pad layer; every row reaches a supply stack of each net; every scan flop, spares included, in a chain | `make check-floorplan`; grid step |
| spare cells (review cases S1 to S5) | about 40 groups, some 2 % of the logic, every register within 40 um of a usable group | 52 groups (35 full of 16 cells, 17 small in the raw channels), 696 cells (2.6 % of 26,844); 104 spare flops, 44 behind a gate copy, 54 on ungated `clk_pix`, 6 on `clk_reg`; reach at most 34.2 um (mean 14.3 um); fails without the channel groups | `make spare-reach`, `make spare-map`, `make test-spare-reach-bad` |
| metal-only change flow | a trial change signed off with base layers, pins and outline frozen | on release 1.5 (58060c1): trial T1 (one gated spare flop of group g14, a delay cell, an inverter) ended `SIGNOFF PASS remosaic-trial: 29 passed` with `frozen` passing (runs/13-release-1.5.rst); `eco/` holds no change, so none was built on release 1.7; the digest of run 71 (254,141 instances) fails with one filler moved by one site | `make change`, `make change-signoff`, `make test-base-digest-bad` |
| clock tree balance, `clk_pix` taps | every tap within 10 ps of the latest at SS, or 5 ps at FF, after the tree | 17 delay buffers on the taps' shared branches toward 466.0 ps at SS and 268.8 ps at FF; tap means 376.4 to 416.5 ps at SS and 243.9 to 284.7 ps at FF on the final extraction | tree step log; `make clock-taps` |
| hold buffers | at most 2,700 | 2,665 by `make hold-buffers`: 1,712 after the tree, 928 after global route, 25 in the ECO stage; 1,293 of them reach a scan input | `make hold-buffers` (in make signoff) |
| global route overflow | none | 0 on every layer, 5.75 % of resources used | global route |
| router markers | none | 0 after detailed routing; 0 after the ECO stage | router; ECO stage |
| flow's last timing (ECO stage, `scan_en` free) | met | setup +80.3 ps at SS, hold +32.1 ps SS, +10.1 ps FF after the hold buffers (new nets unextracted); pixel inputs +117.5 ps | the ECO stage's log |
| sign-off setup, `func` and `shift`, SS, FF, TT | at least 0 | met in every mode and corner at 833 ps: +89.9 ps at SS, +186.0 ps at TT, +227.1 ps at FF in `func` (release 1.6: +74.1, +161.8, +205.3); +4.96 ns in `shift` | sign-off slack |
| sign-off hold, `func` and `shift`, SS, FF, TT | at least 0 | met in every mode and corner: +32.1 ps at SS, +17.3 ps at TT, +7.5 ps at FF (the same in `shift`; release 1.6: +27.0, +14.8, +3.3) | sign-off slack |
| port register skew, `clk_pix` | 5 % of the period (41.65 ps) at every corner | 34.2 ps at worst (FF; 28.8 ps at SS, 31.6 ps at TT); clock pin slew 36.3 ps at TT against 60 ps | sign-off clocks |
| slew, capacitance, fanout | within limits | met | sign-off electrical |
| constraints, exceptions, corners, parasitics | pass | pass | sign-off |
| lock: the limits file equals the customer's copy | equal | equal, compared on the release run | sign-off lock |
| structure, equivalence, netlist against RTL, crossings, placement, grid, macros | pass | pass | sign-off |
| power (workload on the final netlist, `func`, SS, with 2.0 and 1.5 mW added at each SRAM) | at most 78 mW (project goal); activity of 95 % of pins | 69.69 mW at 1.2 GHz (SRAMs 47.53 with 38 mW added, clock 8.91, sequential 8.84, combinational 4.40; release 1.6: 69.64 mW) | sign-off power, goals |
| static IR drop, VDD and VSS, SS, fed at the strap ends | at most 3 % (18.9 mV) | 2.24 % (14.1 mV) on VDD, 2.35 % (14.8 mV) on VSS | sign-off ir |
| sign-off routing | no marker | pass: no marker, no open or short | sign-off routing |
| DRC | no rule beyond a stock block's | pass (the flow's KLayout deck on 255 of 1,274 windows, as the command samples) | sign-off drc |
| LVS | clean | pass (ASAP7 has no LVS deck: the GDS's metal and vias traced to the cells' pins) | sign-off lvs |
| no shape on M8, M9 or their vias | none | none in `6_final.gds` | `scripts/check_gds_layers.py` |
| TSV field empty on every layer | no shape on any layer but the die outline and the field's placement blockage marker | empty in run 71's GDS, every layer checked, with the die outline (235/0) and the blockage marker (26/0) listed as left out | `scripts/check_gds_layers.py` |
| SLVT share | at most 35 % | 8.0 % of 34,399 instances | `scripts/check_vt.tcl` |
| scan shift through all 16 chains | every chain shifts | pass, 6,645 flops (104 of them spares) in 16 chains (424 to 442 per `clk_pix` chain, 196 on `clk_reg`); a cut chain 7 is found | `make test-scan` on the final database |
| four-state check after reset (Icarus) | no unknown control output | pass, 6,989 `clk_pix` and 636 `clk_reg` edges; a run without reset fails | `make test-xprop` |
| own checks fail on their broken inputs | each fails | all fail as they must, the spare reach without the channel groups, the digest with one filler moved by one site and the access-fault wrapper on a pin that never gets access included | `make test-checks` |
| hand-off views | built and checked | built; LEF pins and obstructions, arcs in every model, models against the flat timing (every data port and port group within 3 ps at SS, FF and TT, after the arcs are moved to it), standalone SDC against the project and sign-off (within 3 ps), clock insertion with the driving cell equal to the command's `clock_arrival` (398.5 ps at SS), GDS layers: all pass; each check fails on its broken copy | `make views`, `make views-test-checks` |
| CI (`.ci/run`, clean clone, empty HOME) | passes, about 20 minutes | passed in 17 min 20 s on a clean clone of 1e0a749 (the derivation and the flow's routing layers) and in 24 min 14 s on ca9708a (the release's design commit), at the lowest priority beside the release run's stages, with HOME an empty folder and a bare environment and the compact derivative's checks beside it; not run on the commit that adds this line | own run of `.ci/run` (runs/16-release-1.7.rst, CI) |

## Status

Release 1.7 is the design at commit ca9708a. On a fresh clone of e08e9ab with an empty `build/`
(run 71), whose ECO and final stages ran again at ca9708a, `make signoff` ended `SIGNOFF PASS
remosaic: 28 passed`, with the customer's lock compared, no pending row, the power goal met and
every own check passing (the long bench runs, the platform check, the TSV field check on every
layer, scan shift, the full-frame scan run into the SRAMs, the tap table, hold buffers and gate
watch included). `signoff run --release` (`SIGNOFF PASS remosaic: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`), `make views` and `make views-test-checks` passed on the
same build. The block is **signed off** at 833 ps. Release 1.6 (a79491f) is
rebuilt from its own commit. No ECO script or metal-only change was made for release 1.7 or left
behind by it, and `eco/` holds none. The trial change of releases 1.4 and 1.5 was never part of the
tree; its patches and edit script are kept as text in their run records.

Known limitations are listed in the release notes (`doc/release.rst`): typical-only SRAM views,
DRC on a sample of windows, LVS traced without device extraction, one extraction corner, timing
models whose port arcs are moved to the flat timing, the block checked in R0 only, the parting
target missed (listed), raw SRAM clocks that lead their registers by less than 45 ps at FF, five
surviving mutants of the sign-off draw, eight spare groups without a gated flop, a spare access
probe that its broken input does not make fail, access faults that the ECO stage's retry
mends, scan inputs that need 17 ps of delay on the chip's side from an ideal clock edge, signals and clocks routed on M2 to M6 only, 2,665 hold buffers 35 under their limit, and a port register skew 7.5 ps inside its limit at FF. `make sim-icarus` reports every bench run as failed although each log ends `BENCH PASS`:
the installed Icarus prints a `$finish called` line after it, and the locked bench make file
takes the last line as the verdict (a listed miss; `make sim-verilator` and the sign-off bench
pass).

The layout picture shows the macros (grey), the standard cells (blue) and the TSV field (red) of
the release run's final database (`make picture`), and the clock picture its `clk_pix`
distribution (`make clock-picture`).

## Building and testing

Tools the project needs, all used where they are installed: the sign-off command `signoff`,
OpenROAD-flow-scripts (`$FLOW_HOME`, with OpenROAD and Yosys with its built-in slang reader),
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, Tcl with tcllib, GNU
make, `diff`, `bc` and, for metal-only changes, `patch`. The ASAP7 kit comes from the flow's platform folder; nothing of it is copied into the
repository.

The test commands are

    make ci
    make ci-compact

which `.ci/run` calls side by side, after installing the Debian packages it uses and building the
platform. `make ci-compact` holds the compact derivative to its floorplan, placement and early
checks and runs each own check on its broken input there (the derivative's flow through detailed
placement, 6 threads). `make ci` runs the sign-off
command on the bench, coverage and mutants, the long bench runs, the four-state check, the flow through global
placement with its own checks (unconstrained endpoints, constraints that match nothing, macro
legality, supplies, floorplan and scan targets), the SRAM clock watch, a scan shift into the
SRAMs followed by a short frame, `signoff run --early` on the placed database, and each own check
on a deliberately broken input.

| target | what it does |
|---|---|
| `make vectors` | expected outputs of the bench runs from the reference model (`model/`) |
| `make sim-verilator`, `make sim-icarus` | the ten bench runs in either simulator |
| `make sim-long` | the long bench runs of `tests/cases/long/` (frames of 16,384 and 16,400 lines, full resolution and binned) in Verilator, with vectors from the model |
| `make platform` | the seven-metal set-up derived from the installed ASAP7 platform into `build/` |
| `make synth` ... `make final` | the flow stage by stage (synth, floorplan, globalplace, place, cts, route, eco, final); each restarts only when its inputs' contents change |
| `make signoff` | everything to GDS, then the sign-off command, every own check, and every change in `eco/` built and signed off |
| `make views` | after `make signoff`: GDS, LEF, Liberty late and early at SS, FF and TT, netlist, SPEF, standalone SDC for `func` and `shift`, scan chains and the integration figures in `build/views`, with their checks (`make views-only FINAL_DIR=...` on any final database) |
| `make ir-whatif` | a grid what-if tool, not a check: the drop of the final database, or of a grid rebuilt from `PDN=file`, with the sign-off run's workload power and optional SRAM power (`MACRO_MW`) |
| `make test-scan-sram`, `make test-scan-sram-full` | random patterns shifted through every chain with the SRAM gates open, then both resets and a short or a full-width frame against the model (`make test-scan-sram-bad`: must fail on a netlist with a register left out of reset) |
| `make spare-reach`, `make spare-map` | each register's distance to the nearest usable spare group, every register beyond 40 um named; every spare's master, place, clock and chain |
| `make base-digest`, `make check-base-digest` | the digest of the final database's base layers, and its comparison with `eco/base_layers.digest` |
| `make change CHANGE=NAME`, `make change-signoff CHANGE=NAME` | a metal-only change from `eco/NAME/` on the rebuilt base, and its sign-off (`eco/README.rst`) |
| `make clock-taps`, `make clock-parting`, `make hold-buffers` | the tap table at SS and FF with the pin-net and trunk check; the parting of registers under one tap or sibling taps, and the near pairs across a higher branch with their FF hold; hold buffers by stage and by what each chain ends on (`CLOCK_DB=`, `HOLD_RESULTS=` read another build) |
| `make test-gate-watch`, `make test-gate-watch-bad` | the bench with a watch on every register clock gate copy: each passes exactly its unit gate's edges, and no gate an edge in a binned frame; must fail with refine's output copy held open |
| `make clock-picture` | `doc/clock.png`, the trunk, taps, gate copies and local tree buffers over the outline |
| `make spare-access` | a probe: every spare signal pin has a router access point (`make test-spare-access-bad` is a listed miss: its broken input passes) |
| `make test-checks`, `make views-test-checks`, `make test-spare-reach-bad`, `make test-base-digest-bad` | every own check on its broken input, which it must fail |
| `make VARIANT=compact TARGET`, `make compact-TARGET` | any target above for the compact derivative, level `remosaic_compact`: its own outline, floorplan, macro, pin and trunk steps (`flow/compact.mk`, `flow/compact/`), results in `build/flow/results/asap7/remosaic/compact`, sign-off with `signoff/remosaic_compact.toml` into `build/flow-signoff-compact`, views named `remosaic_compact` in `build/views-compact`, pictures `doc/layout_compact.png` and `doc/clock_compact.png` |

`build/` may be a link to a scratch folder; `make` rebuilds every result from committed files.
Runs are recorded in `runs/`.
