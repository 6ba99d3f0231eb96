# Remosaic engine

`remosaic` is one Hexadeca-Bayer remosaic engine of a stacked 200-megapixel sensor's logic die.
It converts one 8,192-column stripe of the hexadeca (4 x 4 same-colour) pattern into standard
Bayer, or bins it to 12.5 megapixels, at one 10-bit pixel per cycle of a 1.1 GHz pixel clock,
with a fixed lag of seven row times plus 48 cycles. It holds twelve raw rows in sixteen
2048x39 SRAMs and four cluster rows of the guide in four 256x128 SRAMs. The block is built on
ASAP7 with the metal stack cut to seven layers, as one flat level, from hand-written Verilog to
GDS.

![Layout of remosaic: macros grey, standard cells blue, TSV field red](doc/layout.png)

The specification is `doc/plan.rst` (function, arithmetic, memories, clocking, floorplan, grid)
and `doc/interface.rst` (ports, formats, registers, and the outcome wherever requests meet).
`doc/integration.rst` holds the integration notes and `doc/design_review.rst` the review table.

## Targets and results

Layout and sign-off figures are from one `make signoff` run of commit 895fc17 (the second routed
database, `runs/06-second-route.rst`), except where a row names another run; runs are listed in
`runs/runs.csv` with their records, and the sign-off command's figures are in `runs/signoff.csv`.
Commit 1c1c227 then moved the removal of rows without a supply stack from the ECO stage to the
grid step (CI's placed-database check found them); the flow after global placement and the
sign-off have not been run again with it.

| target | required | measured | run |
|---|---|---|---|
| throughput, full resolution | 1,000 pixels per 1,000 cycles | 1,000 | sign-off bench, workload run |
| lag, input to output | at most 70,464 cycles | 61,648 (7 rows of 8,800 + 48) | sign-off bench, workload run |
| line coverage, all runs | at least 90 % | 100 % (1,074 lines) | sign-off coverage (also in CI) |
| branch coverage, all runs | at least 90 % | 100 % (436 branches) | sign-off coverage (also in CI) |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (four survivors listed in `tests/cases/README.rst`) | sign-off mutants |
| gate-level runs, synthesized and final netlists | every run from four starts | pass | sign-off gatesim |
| equivalence, final netlist to synthesized | proved | proved in `func` (scan_en = 0) | sign-off equiv |
| cell count | about 50,000 | 29,359 at synthesis (41 % below); 40,738 placed cells after the tree, hold repair and scan, fill and taps aside | `runs/01-synthesis-window-cols.rst`; flow final report |
| `WINDOW_COLS` | 7 to 11, nearest 50,000 cells | 11 | `runs/01-synthesis-window-cols.rst` |
| outline | about 2:1 at 52 % starting utilization | 486.648 x 251.91 um (1.93:1), 52.4 % | `make check-floorplan` |
| M6 / M7 grid share | at most 20 % / 30 % | 17.8 % / 24.4 % | `make check-floorplan` |
| floorplan, pins, layers, chains | held | all held | `make check-floorplan` |
| global route overflow | none | 0 on every layer, 5.2 % of resources used | run 19 |
| router markers | none | 0 after 19 iterations | run 19 |
| setup, flow's final report (SS, extracted) | met | +43.0 ps WNS, 0 TNS | flow final report |
| sign-off setup, `func` and `shift`, SS, FF, TT | at least 0 | met in every mode and corner | sign-off slack |
| sign-off hold | at least 0 | fails on scan inputs: -17.6 ps at SS (2 endpoints), -12.2 ps at TT (3), -12.4 ps at FF (9), the same in `shift` | sign-off slack |
| port register skew, `clk_pix`, SS | 5 % of the period (45.5 ps) | 56.3 ps, 13 of 60 registers over | sign-off clocks |
| slew, capacitance, fanout | within limits | met | sign-off electrical |
| constraints, exceptions, corners, parasitics | pass | pass | sign-off |
| structure, equivalence, netlist against RTL, crossings, placement, grid, macros | pass | pass | sign-off |
| power (workload on the final netlist) | activity of 95 % of pins | pass, 121.6 mW (macros counted at their Liberty power plus the limits' macro power) | sign-off power |
| static IR drop, VDD and VSS, SS, fed at the strap ends | at most 3 % (18.9 mV) | 3.26 % (20.5 mV) VDD, 3.38 % (21.3 mV) VSS; with the requirement's macro powers 2.51 % on each (own estimate, `scripts/ir_whatif.tcl`) | sign-off ir; `runs/06-second-route.rst` |
| sign-off routing | no marker | pass: no marker, no open or short | sign-off routing |
| DRC | no rule beyond a stock block's | pass (the flow's KLayout deck on 255 of 1,274 windows, as the command samples) | sign-off drc |
| LVS | clean | pass (ASAP7 has no LVS deck: the GDS's metal and vias traced to the cells' pins) | sign-off lvs |
| no shape on M8, M9 or their vias | none | none in `6_final.gds` | `scripts/check_gds_layers.py` |
| TSV field empty on every layer | empty | empty on every layer (the stream-out no longer writes the placement-blockage marker) | `scripts/check_gds_layers.py` |
| SLVT share | at most 35 % | 6.8 % of 40,738 instances | `scripts/check_vt.tcl` |
| scan shift through all 16 chains | every chain shifts | pass, 6,613 flops in 16 chains (426 to 431 per `clk_pix` chain, 190 on `clk_reg`); a cut chain 7 is found | `make test-scan` on the final database |
| four-state check after reset (Icarus) | no unknown control output | pass, 6,989 `clk_pix` and 636 `clk_reg` edges; a run without reset fails | `make test-xprop` |
| own checks fail on their broken inputs | each fails | all eight fail as they must | `make test-checks` |
| CI (`.ci/run`, clean clone, empty HOME) | passes, about 20 minutes | passes in 21 minutes | commit 0d18268 |

## Status

Closed: specification, reference model, full RTL (frozen at commit 1b696c8), testbench with
coverage and mutants in CI, constraints for `func` and `shift`, the seven-metal platform, the
floorplan, grid, pins, scan and clock tree scripts, a clean detailed route (no router marker), an
ECO stage on the routed database, and `make signoff` from the stages through GDS, the sign-off
command and the project's own checks. Setup is met in every mode and corner at sign-off
(+48.0 ps at SS), with no slew, capacitance or fanout miss.

Open, each listed in `signoff/pending` with its figure and cause:

- hold on scan inputs only (-17.6 ps at SS, -12.4 ps at FF, 2 to 9 endpoints), which needs hold
  buffers that the ECO stage, limited to threshold-voltage swaps, does not add;
- `clk_pix` port register skew, 56.3 ps against 45.5 ps: the ungated tree's registers at the
  south edge arrive latest;
- the static drop, 3.26 % on VDD and 3.38 % on VSS against 3 %. The sign-off command adds the
  limits' macro power to the macros' Liberty power, so it counts each 2048x39 macro at 5.1 mW where
  the requirement counts 2.0 mW; the project's estimate with the requirement's figures is in
  `runs/06-second-route.rst`. Part of the VDD drop comes from a strap whose rail stacks the grid
  generator dropped for the raw macros' halo.

The sign-off command ended `SIGNOFF OPEN remosaic (not signed off): 25 passed; open: ir, slack,
clocks` (`runs/06-second-route.rst`): every check but those three passed, DRC, LVS and routing
included, and the three open ones fail only on the rows listed in `signoff/pending`. Every own
check passed in the same run. The target's last line then read "the command and every own check
passed", because the command exits with 0 on an open result; the target now fails unless the
command prints SIGNOFF PASS (changed after that run, not run since).

The picture shows the macros (grey), the standard cells (blue) and the TSV field (red) of the
final database (`make picture`).

The block is not signed off: no run of `make signoff` has yet ended in SIGNOFF PASS.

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
legality, supplies, floorplan and scan targets), `signoff run --early` on the placed database,
and each own check on a deliberately broken input.

| target | what it does |
|---|---|
| `make vectors` | expected outputs of the bench runs from the reference model (`model/`) |
| `make sim-verilator`, `make sim-icarus` | the ten bench runs in either simulator |
| `make platform` | the seven-metal set-up derived from the installed ASAP7 platform into `build/` |
| `make synth` ... `make final` | the flow stage by stage (synth, floorplan, globalplace, place, cts, route, eco, final); each restarts only when its inputs' contents change |
| `make signoff` | everything to GDS, then the sign-off command and every own check |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC in `build/views` |
| `make test-checks` | every own check on its broken input, which it must fail |

`build/` may be a link to a scratch folder; `make` rebuilds every result from committed files.
Runs are recorded in `runs/`.
