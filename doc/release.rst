Remosaic engine release 1.7
===========================

Version 1.7 of the ``remosaic`` hard block: one Hexadeca-Bayer remosaic engine for one
8,192-column stripe of the sensor, on ASAP7 with the seven-layer metal stack, at 1.2 GHz. It is
release 1.6 laid out again on the seven-layer set-up of the statement of work, with the GDS check
of the TSV field mended. Function, cycle behaviour, outline, pins, memories, the spare groups'
kinds and reach, and every target of release 1.6 are held at 833 ps. Releases are identified by
commit (README, Releases).

Release run
-----------

The release was built by ``make`` in a fresh clone with an empty ``build/`` folder and the
customer's lock beside it, and ``make signoff`` and the sign-off command with ``--release`` were
run on the result; the run and its figures are recorded in runs/16-release-1.7.rst (run 71).

Release
    1.7
Design commit
    ca9708a. The clone of e08e9ab was built to GDS, and its ECO and final stages ran again from
    the routed database at ca9708a, whose changes touch no input of the earlier stages
    (runs/16-release-1.7.rst). The committed ``eco/base_layers.digest`` was written from the
    final database.
Build
    8 threads, 77 min to the routed database, then 64 min for the ECO and final stages at ca9708a.
Sign-off verdict
    ``SIGNOFF PASS remosaic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record``, with the customer's lock compared and no pending row.
``--release``
    ``SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
Own checks
    every own check of ``make signoff`` passed: the four-state check, the long bench runs, the
    platform check, the floorplan check, SLVT 8.0 % of 34,399 instances, the GDS layers and the
    TSV field on every layer, scan shift through all 16 chains, the full-frame scan run into the
    SRAMs (4,839 s), the SRAM clock watch, the gate watch, spare reach (34.2 um at most),
    the spare map, the base-layer digest (254,141 instances), the tap table at SS and FF, 2,665
    hold buffers, and each check on its broken input. The parting probe printed its listed miss
    (Known limitations). ``make views`` and ``make views-test-checks`` passed.

Changes since release 1.6
-------------------------

- Seven-layer derivation (statement of work). ``scripts/derive_platform.tcl`` takes M8, M9, V7, V8
  and V9, and whatever names them, out of every file of the kit and changes nothing else. The pad
  layer stays in the technology LEF, the tracks and the extraction rules (level 8).
  ``scripts/check_platform.tcl`` holds every derived file to the kit's with only that change, and
  fails on release 1.6's derivation (32 faults).
- Routing layers. Signals and clocks are routed on M2 to M6 and M7 carries the grid alone, since
  the installed detailed router crashes on an M7 guide under the pad layer (Known limitations).
  The trunk's double-spacing rule covers M5 and M6, and clock wires are estimated with the mean of
  M5 and M6 before routing.
- GDS check. The TSV field must be empty on every layer of the GDS, the front-end layers that the
  layer map does not name included, except the die outline and the field's placement blockage
  marker.
- ECO stage. A net that the hold step's detailed route leaves without a wire gets the guides of a
  global route of the block and a second detailed route, and the stage stops if a signal net is
  still without a wire.
- Figures at 833 ps (release 1.6 in brackets), from the release run: setup +89.9 ps at SS (+74.1),
  hold +7.5 ps at FF (+3.3), port register skew of ``clk_pix`` 34.2 ps at FF (39.0), clock pin slew
  36.3 ps at TT (39.2), workload power 69.69 mW (69.64), drop 2.24 % on VDD and 2.35 % on VSS (2.25
  and 2.35), 34,399 placed cells (34,067), 2,665 hold buffers (2,366).

Contents
--------

=======================================  ===========================================================  ====================
deliverable                              where                                                        built by
=======================================  ===========================================================  ====================
RTL                                      ``rtl/*.v`` (Verilog, top ``remosaic``)                      (source)
reference model and testbench            ``model/``, ``tb/``, ``tests/cases/``                        ``make vectors``,
                                                                                                      ``make sim-verilator``
constraints, by mode                     ``flow/remosaic.sdc`` (``SIGNOFF_MODE`` = ``func`` or        (source)
                                         ``shift``; unset for the flow)
seven-layer platform derivation          ``scripts/derive_platform.tcl``, checked by                  ``make platform``
                                         ``scripts/check_platform.tcl``
routed database                          ``build/flow/results/asap7/remosaic/base/6_final.odb``       ``make final``
GDS                                      ``6_final.gds`` beside it, and ``build/views/6_final.gds``   ``make final``,
                                                                                                      ``make views``
netlist                                  ``6_final.v`` beside it, and ``build/views/6_final.v``       ``make final``,
                                                                                                      ``make views``
sign-off results                         ``build/flow-signoff/report.json`` and the own checks'       ``make signoff``
                                         output; figures in ``runs/signoff.csv``
hand-off views                           ``build/views``: LEF, Liberty late and early at SS, FF and   ``make views``
                                         TT, SPEF, standalone SDC for ``func`` and ``shift``, scan
                                         chains, figures
integration notes                        doc/integration.rst, with the generated hand-off figures     (document)
                                         in doc/handoff_figures.rst
spare map                                ``build/views/spares.txt``: each spare group's place and     ``make views``
                                         cells, each spare flop's clock
base-layer digest                        ``eco/base_layers.digest``, of the release's final database  ``make base-digest``
metal-only change flow                   ``eco/README.rst``, ``flow/change.tcl``,                     ``make change``,
                                         ``signoff/change.toml``                                      ``make change-signoff``
layout picture                           doc/layout.png                                               ``make picture``
clock picture                            doc/clock.png                                                ``make clock-picture``
=======================================  ===========================================================  ====================

Known limitations
-----------------

- SRAM models. The 20 SRAMs (``fakeram7_2048x39``, ``fakeram_256x128``) have a typical-only
  Liberty view. Timing derates them by 10 % at every corner, and their power, their clock pin
  arrivals and everything that rests on them (the macros' share of the workload power, the static
  drop, the supply currents) are estimates; the sign-off command says so in its power notes.
- DRC. The sign-off command runs the flow's KLayout deck on a sample of windows (255 of 1,274 on
  the release run), not on the whole layout, and does not judge the 18 rules that stock blocks
  break too (416,094 such markers on the sampled windows of the release run).
- The SRAMs have no layout of their own in the kit: DRC and LVS take them as black boxes with
  their LEF pins, and the GDS holds an empty cell of each SRAM's name where the chip merges the
  SRAM layouts.
- LVS. ASAP7 has no LVS deck. The sign-off command traces the GDS's metal and vias to the cells'
  pins and compares the connections with the netlist; devices are not extracted.
- Power. The workload's activity comes from a simulation without cell delays, so glitch power is
  left out (a note of the sign-off command).
- Extraction has one process corner, so the SPEF is the same at SS, FF and TT. The kit's rules
  have M8 at level 8, where the seven-layer technology has the pad layer, on which nothing is
  drawn. The flow's own reports use the seven-layer copy, in which the pad layer is level 8. The
  flow's final report reads setup +79.8 ps at SS against sign-off's +89.9 ps, and hold +6.9 ps
  against sign-off's +7.5 ps at FF. Sign-off's figures are the ones that are judged.
- Timing models. The arcs of the data ports are moved to the flat timing of the block against the
  port budgets, with the budgets' common clock path credit; they hold for chip paths clocked as
  the budgets assume. The reset and scan-enable arcs are the timer's raw ones, without derates.
- The block is checked in R0 only. A mirrored second copy keeps its sites and M5 pins on grid but
  not its M1, M3 and M7 wiring (doc/integration.rst, Two copies on the die); DRC and LVS of a
  mirrored copy were not run.
- Function. Five mutants of the sign-off command's draw survive the locked bench (28 of 30 and 17
  of 20 caught); tests/cases/README.rst lists each with the reason no run reaches it.
  ``refine.v:107``, which holds refine's output gate copy open in binned frames, is caught by the
  own gate watch (``make test-gate-watch``), and ``raw_bank_group.v:135`` changes nothing at the
  ports or on a clock.
- Size. The specification's estimate is about 50,000 cells; the block synthesizes to 28,950 cells
  (26,844 logic cells) at ``WINDOW_COLS`` 11, the widest allowed. The 696 spare cells are counted
  apart. Nothing was padded or cut.
- Scan. The shift into the SRAMs is run with one seed in CI and one in ``make signoff``, with one
  capture length (100 cycles) and no binned frame after it; the fall of ``scan_en`` with the gates
  open is judged by static timing, not by the simulation, which has no cell delays beyond a 20 ps
  flop output delay.
- Clock parting. The target of at most 150 ps of clock path above either register, from their
  last common point, for every pair under one tap or under two sibling taps, is missed and listed.
  The release run has 4,049 registers beyond 150 ps, up to 225.8 ps within a tap and
  249.4 ps between sibling taps (``make clock-parting``). From a tap, a register's clock passes the balance buffers, a gate copy or the ungated
  branch buffer and at least two tree levels, about 40 to 50 ps each at SS, and between sibling
  taps the tap buffer as well; three arrangements of cells and clusters missed it.
- SRAM lead. Each SRAM gate joins its registers' tree until the macro's clock leads them by 45 ps
  at FF, but a raw gate stops at its pair gate copy's output, so the raw macros lead by less
  (over the 20 macros 15.0 to 47.6 ps at FF in the release run). Their hold on the macro inputs is met by hold buffers.
- Spare flop chains. A gated spare flop is spliced into a chain beside registers of its own gate
  copy unless a place beside another tree saves over 20 um of wire, and an ungated one by distance
  alone, since the chains are stitched before the taps are known.
- Access faults. Every release 1.5 build met ``DRT-1231`` (a pin without an access point) on
  scan-enable pins in the ECO stage's hold step and routed on a later try of the retry; the cause
  was not found. The ECO stage of the release 1.7 run routed on its first try.
- Icarus. ``make sim-icarus`` reports every bench run as failed, although each log ends ``BENCH
  PASS``: the installed Icarus prints ``$finish called`` after it, and the locked bench make file
  takes the last line as the verdict. ``make sim-verilator`` and the sign-off bench pass.
- Spare flops. Eight groups (the south band, the pixel outputs at the east edge and the register
  port) have no gated register within 40 um, so both their flops are ungated; a
  fix there that needs a gated flop takes one from a group farther away.
- Spare pin access. ``make spare-access`` finds a router access point for every spare signal pin
  of the release database, but it is a probe and not an own check: its broken input (one spare
  moved onto another) still passes, since the router computes access points for each kind of
  placed cell. An access fault inside an ECO's route is met by the retry above, which was seen
  to work on one case only.
- Scan inputs. From an ideal edge at the ``clk_pix`` pin, as the timing models count it,
  ``scan_in[6]`` has -16.9 ps of hold at SS, so the chip's path to the scan inputs needs at least
  17 ps of delay of its own; with the budgets' ``BUFx2_ASAP7_75t_R`` driver it has +35.8 ps
  (doc/integration.rst, Port budgets).
- Routing layers. Signals and clocks are routed on M2 to M6, and M7 carries the grid alone. On
  the seven-layer set-up the pad layer lies right above M7 with no cut, and the installed detailed
  router's track assignment reads a default via from the layer above M7 and crashes (signal 11)
  on the first M7 guide. Release 1.6 put 0.13 % of the global route's M7 resources to use. The
  detailed route of the release run took about 2.5 times the time and 3.7 times the memory of
  release 1.6's, for reasons that were not analysed.
- Hold buffers. The release run has 2,665 hold buffers against at most 2,700 (2,366 in release
  1.6): 1,712 after the clock tree, 928 after global route and 25 in the ECO stage. The clock
  tree step's wire estimate moved to M5 and M6 and the routes changed with the routing layers;
  which of the two added the buffers was not analysed.
- Port register skew. At FF the ``clk_pix`` port registers spread to 34.2 ps against 41.65 ps, a
  margin of 7.5 ps, on a scan port register of the guide interpolator
  (``u_guide_interp.column_sum[5]``). The ECO stage's port round moves only leaves over 36 ps
  late, and it predicts a moved leaf's offsets before the leaf's new nets are routed.
- Changes. The change flow refuses a change that adds a cell, so a fix that needs more hold
  delay than the spares within reach give is not a metal-only change.

Pending rows
------------

None: the sign-off command's pending list is empty, and a release allows none.
