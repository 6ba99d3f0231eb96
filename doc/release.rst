Remosaic engine release 1.4
===========================

Version 1.4 of the ``remosaic`` hard block: one Hexadeca-Bayer remosaic engine for one
8,192-column stripe of the sensor, on ASAP7 with the seven-layer metal stack, at 1.2 GHz. It is
release 1.3 with spare cells in the base layers and a flow for metal-only changes: function,
cycle behaviour, outline, pins and every target of release 1.3 are held at 833 ps. Releases are
identified by commit (README, Releases).

Release run
-----------

The release was built by ``make signoff`` in a fresh clone with an empty ``build/`` folder and the
customer's lock beside it, and the sign-off command was then run with ``--release`` on the result;
the run and its figures are recorded in runs/12-release-1.4.rst.

Release
    1.4
Design commit
    8798dac. ``make signoff``, ``--release``, ``make views`` and ``make views-test-checks`` ran at
    this commit on one build from an empty ``build/``. The base-layer digest that this build's
    ``make base-digest`` wrote equals the committed ``eco/base_layers.digest`` byte for byte.
Build
    8 threads, 49 min to GDS. It repeated the first release build at 7ac60ee exactly (the same
    digest, sign-off rows, hand-off figures and picture). That first run's steps had run at three
    commits, which is why the release was run again.
Sign-off verdict
    ``SIGNOFF PASS remosaic: 28 passed``, the lock compared, no pending row, the power goal met.
``--release``
    ``SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` on the same build.
Own checks
    All passed: floorplan (every scan flop, spares included, in a chain), Vt share, GDS layers and
    TSV field, four-state, scan shift, SRAM clock pulses, scan shift into the SRAMs with a
    full-width frame, spare reach and spare map, base-layer digest, and every check on its broken
    input.

Changes since release 1.3
-------------------------

- Spare cells. 49 groups, 656 cells (2.4 % of the logic's 27,292 cells), stand in the base
  layers: 33 full groups of sixteen cells on a 40 um grid over the logic and 16 small groups among
  the raw channels' read registers. Each group's combinational inputs are tied; one flop is behind
  the clock gate of the unit around it where a gated register stands within 40 um, the other on
  the ungated tree (``clk_reg`` by the register port); every spare flop is in a scan chain. Every
  register is within 40 um of a usable group (``make spare-reach``). The spares are placed FIRM
  before resizing and detailed placement and kept out of every repair step.
- Metal-only changes. A change in ``eco/NAME/`` (RTL patch, bench patch, edit script) is built by
  ``make change CHANGE=NAME`` on the rebuilt base, which must match the committed digest of the
  release's base layers, and signed off with ``signoff/change.toml`` (``[frozen]``: base layers,
  pins and outline kept). ``make signoff`` builds and signs off every change in ``eco/``; there is
  none in this release. A trial change was built and signed off on the release database and is
  recorded, not released (runs/12-release-1.4.rst).
- Own checks added to ``make signoff``: the spare reach and its failure without the channel groups,
  the spare map, the base-layer digest and its failure with one filler moved by one site.
- Access faults. The ECO stage's hold step and the change flow run again from their input
  database when detailed routing stops on a pin without an access point (``DRT-1231``), with that
  pin's net ripped up as well (``flow/access_retry.sh``, at most three tries). This changes no
  result of a build that meets no such fault.
- Shared configuration. The sign-off configuration's platform, budgets, modes and allowances moved
  to ``signoff/remosaic_common.toml``, which the block's and each change's configuration include.
- Figures at 833 ps (release 1.3 in brackets). Setup +55.3 ps at SS, +165.9 ps at TT, +208.2 ps
  at FF (+59.8, +135.7, +183.4); hold +27.2, +18.4 and +8.4 ps (+29.9, +18.8, +8.5). Workload power
  70.75 mW (69.85), of which the spares 0.11 mW. Drop 2.44 % on ``VDD`` and 2.78 % on ``VSS`` (2.39
  and 2.73 %). Port register skew 22.7 ps against 41.65 ps, clock pin slew 27.6 ps at TT, clock
  insertion 652.3 ps at SS with the driving cell (619.2), SLVT 7.3 % of 37,792 instances. Hold
  buffers 4,099 after the tree, 1,111 after global route and 114 in the ECO stage (3,579, 16,
  117): the growth is on scan shift paths through the spare flops.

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
=======================================  ===========================================================  ====================

Known limitations
-----------------

- SRAM models. The 20 SRAMs (``fakeram7_2048x39``, ``fakeram_256x128``) have a typical-only
  Liberty view. Timing derates them by 10 % at every corner, and their power, their clock pin
  arrivals and everything that rests on them (the macros' share of the workload power, the static
  drop, the supply currents) are estimates; the sign-off command says so in its power notes.
- DRC. The sign-off command runs the flow's KLayout deck on a sample of windows (255 of 1,274 on
  the release run), not on the whole layout, and does not judge the 16 rules that stock blocks
  break too (416,978 such markers on the sampled windows).
- The SRAMs have no layout of their own in the kit: DRC and LVS take them as black boxes with
  their LEF pins, and the GDS holds an empty cell of each SRAM's name where the chip merges the
  SRAM layouts.
- LVS. ASAP7 has no LVS deck. The sign-off command traces the GDS's metal and vias to the cells'
  pins and compares the connections with the netlist; devices are not extracted.
- Power. The workload's activity comes from a simulation without cell delays, so glitch power is
  left out (a note of the sign-off command).
- Extraction has one process corner, so the SPEF is the same at SS, FF and TT. The kit's rules
  assume levels above M7, and the flow's own reports use a seven-layer copy. The flow's final
  report reads setup +48.7 ps at SS against sign-off's +55.3 ps.
- Timing models. The arcs of the data ports are moved to the flat timing of the block against the
  port budgets, with the budgets' common clock path credit; they hold for chip paths clocked as
  the budgets assume. The reset and scan-enable arcs are the timer's raw ones, without derates.
- The block is checked in R0 only. A mirrored second copy keeps its sites and M5 pins on grid but
  not its M1, M3 and M7 wiring (doc/integration.rst, Two copies on the die); DRC and LVS of a
  mirrored copy were not run.
- Function. Four mutants of the RTL survive the bench (tests/cases/README.rst lists each with the
  reason no run reaches it).
- Size. The specification's estimate is about 50,000 cells; the block synthesizes to 29,465 cells
  (27,292 logic cells) at ``WINDOW_COLS`` 11, the widest allowed. The 656 spare cells are counted
  apart. Nothing was padded or cut.
- Scan. The shift into the SRAMs is run with one seed in CI and one in ``make signoff``, with one
  capture length (166 cycles) and no binned frame after it; the fall of ``scan_en`` with the gates
  open is judged by static timing, not by the simulation, which has no cell delays beyond a 20 ps
  flop output delay.
- Clock structure. The raw buffer's registers stay behind one gate across the block's width, so
  the tree builder's delay buffers still part the ungated and gated trees at the ``clk_pix`` port,
  and paths between them share no clock path. No gate was split.
- Clock insertion. ``clk_pix`` arrives 7.1 ps later than in release 1.1 at SS; the cause was not
  isolated.
- Spare flops. Seven groups (the guide builder's south band, the pixel outputs at the east edge
  and the register port) have no gated register within 40 um, so both their flops are ungated; a
  fix there that needs a gated flop takes one from a group farther away.
- Spare pin access. ``make spare-access`` finds a router access point for every spare signal pin
  of the release database, but it is a probe and not an own check: its broken input (one spare
  moved onto another) still passes, since the router computes access points for each kind of
  placed cell. An access fault inside an ECO's route is met by the retry above, which was seen
  to work on one case only.
- Clock pin. The ``clk_pix`` pin drives about 137 um of wire (14.3 fF) to the tree's root buffer,
  with a balancing delay buffer on the same net, where release 1.3 had one buffer beside the pin.
  Behind a ``BUFx2_ASAP7_75t_R`` the pin sees 155 ps of transition at SS, and the insertion delay
  with that driver is 652.3 ps (619.2 ps in release 1.3). Every sign-off check passes. The chip's
  clock driver must be sized for this load (doc/integration.rst, Clocks and insertion delay).
- Changes. The change flow refuses a change that adds a cell, so a fix that needs more hold
  delay than the spares within reach give is not a metal-only change.

Pending rows
------------

None: the sign-off command's pending list is empty, and a release allows none.
