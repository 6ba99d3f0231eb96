Remosaic engine release 1.5
===========================

Version 1.5 of the ``remosaic`` hard block: one Hexadeca-Bayer remosaic engine for one
8,192-column stripe of the sensor, on ASAP7 with the seven-layer metal stack, at 1.2 GHz. It is
release 1.4 with ``clk_pix`` on a shared trunk and the clock gates at its taps: function, cycle
behaviour, outline, pins, memories, the spare groups' kinds and reach, and every target of
release 1.4 are held at 833 ps. Releases are identified by commit (README, Releases).

Release run
-----------

The release was built by ``make signoff`` in a fresh clone with an empty ``build/`` folder and the
customer's lock beside it, and the sign-off command was then run with ``--release`` on the result;
the run and its figures are recorded in runs/13-release-1.5.rst.

Release
    1.5
Design commit
    58060c1. ``make signoff``, ``--release``, ``make views`` and ``make views-test-checks`` ran at
    this commit on one build from an empty ``build/``. The committed ``eco/base_layers.digest`` was
    written from this build's final database.
Build
    8 threads, 78 min to GDS, part of it beside another build's ECO stage.
Sign-off verdict
    ``SIGNOFF PASS remosaic: 28 passed``, the lock compared, no pending row, the power goal met.
``--release``
    ``SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` on the same build.
Own checks
    All passed: floorplan (every scan flop, spares included, in a chain), Vt share, GDS layers and
    TSV field, four-state, scan shift, SRAM clock pulses, scan shift into the SRAMs with a
    full-width frame, the gate watch, spare reach and spare map, base-layer digest, the tap table,
    hold buffers,
    and every check on its broken input. The parting probe runs as a listed target: it prints
    ``TARGET MISSED (listed, not a pass)`` (Known limitations).

Changes since release 1.4
-------------------------

- RTL (specification, Clock gate copies). A unit whose registers stand at several taps has a copy
  of its clock gate for each, with the unit gate's enable, so no cycle changes: each raw bank pair
  has its own copy of the raw gate, enabled from its group's reset stage, the raw writer and
  readers keep the raw gate, and ``refine``'s output stages have a second copy. The bench, its
  coverage and the SRAM clock test (raw 12.43 %, guide 3.38 % of ``workload`` cycles, as release
  1.4) pass unchanged.
- Clock distribution (specification, Clock structure). A ``BUFx16f`` root beside the ``clk_pix``
  pin is the pin net's only load. An H-tree trunk of SLVT ``BUFx16f`` cells carries the clock to
  eight channel taps below the raw macros, and matched branches of the same hop lengths and buffer
  count to the taps of the centre column, the guide area and the south band east. No delay cell
  stands between the root and a tap, and no repair step, swap or port round changes a trunk cell.
  Each gate copy stands at its tap; the ungated registers of a tap hang on their own branch
  buffer. The tree builder builds each local tree without balancing it against another, in LVT
  cells with clusters of up to 30 sinks within 60 um, and a tree buffer is copied beside sinks
  more than 40 um from it. The balance step delays only a tap's ungated branch (toward its latest
  gate copy) or its shared branch (toward the latest tap), reading SS and FF. The SRAM gates join
  their registers' local tree, so that each macro's clock leads its registers at FF.
- ECO stage. The reset synchronizer's first flop, a port register in the south band west, which
  has no tap, gets its own clock path made faster, up to its tap's ungated branch buffer, until it
  is within 30 ps of the ``clk_pix`` mean at SS (three swaps in the release run, +42.8 to +28.1 ps). The access-fault retry keeps the router's escaped pin names and allows
  up to five tries; each release 1.5 build met ``DRT-1231`` on scan-enable pins and routed on a
  later try (Known limitations).
- Own checks added to ``make signoff``: the tap table with the pin-net and trunk check (``make
  clock-taps``), the parting probe as a listed target, hold buffers by stage and kind against a
  limit of 2,700 (``make hold-buffers``), and each one's failure on a broken input.
- Figures at 833 ps (release 1.4 in brackets), from the release run: ``clk_pix`` pin transition
  23.6 ps at SS behind the constraints' driving cell (155.0), insertion 388.7 ps at SS with the
  driving cell (652.3), 300.9 ps at TT
  and 253.9 ps at FF; clock power 8.83 mW (9.58); 2,351 hold buffers by ``make hold-buffers``
  (5,324). Setup +47.2 ps at SS, +173.2 ps at TT, +214.9 ps at FF (+55.3, +165.9, +208.2); hold
  +28.4, +19.1 and +8.7 ps (+27.2, +18.4, +8.4). Workload power 69.76 mW (70.75). Drop 2.21 % on
  ``VDD`` and 2.31 % on ``VSS`` (2.44 and 2.78 %). Port register skew 38.5 ps against 41.65 ps
  (22.7), clock pin slew 51.2 ps at TT (27.6), SLVT 8.1 % of 34,405 instances (7.3 % of
  37,792).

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
  the release run), not on the whole layout, and does not judge the 17 rules that stock blocks
  break too (414,909 such markers on the sampled windows of the release run).
- The SRAMs have no layout of their own in the kit: DRC and LVS take them as black boxes with
  their LEF pins, and the GDS holds an empty cell of each SRAM's name where the chip merges the
  SRAM layouts.
- LVS. ASAP7 has no LVS deck. The sign-off command traces the GDS's metal and vias to the cells'
  pins and compares the connections with the netlist; devices are not extracted.
- Power. The workload's activity comes from a simulation without cell delays, so glitch power is
  left out (a note of the sign-off command).
- Extraction has one process corner, so the SPEF is the same at SS, FF and TT. The kit's rules
  assume levels above M7, and the flow's own reports use a seven-layer copy. The flow's final
  report reads setup +43.3 ps at SS against sign-off's +47.2 ps.
- Timing models. The arcs of the data ports are moved to the flat timing of the block against the
  port budgets, with the budgets' common clock path credit; they hold for chip paths clocked as
  the budgets assume. The reset and scan-enable arcs are the timer's raw ones, without derates.
- The block is checked in R0 only. A mirrored second copy keeps its sites and M5 pins on grid but
  not its M1, M3 and M7 wiring (doc/integration.rst, Two copies on the die); DRC and LVS of a
  mirrored copy were not run.
- Function. Five mutants of the sign-off command's draw survive the locked bench (28 of 30 and 17
  of 20 caught); tests/cases/README.rst lists each with the reason no run reaches it.
  ``refine.v:106``, which holds refine's output gate copy open in binned frames, is caught by the
  own gate watch (``make test-gate-watch``), and ``raw_bank_group.v:135`` changes nothing at the
  ports or on a clock.
- Size. The specification's estimate is about 50,000 cells; the block synthesizes to 29,321 cells
  (27,186 logic cells) at ``WINDOW_COLS`` 11, the widest allowed. The 688 spare cells are counted
  apart. Nothing was padded or cut.
- Scan. The shift into the SRAMs is run with one seed in CI and one in ``make signoff``, with one
  capture length (166 cycles) and no binned frame after it; the fall of ``scan_en`` with the gates
  open is judged by static timing, not by the simulation, which has no cell delays beyond a 20 ps
  flop output delay.
- Clock parting. The target of at most 150 ps of clock path above either register, from their
  last common point, for every pair under one tap or under two sibling taps, is missed and listed.
  The release run has 3,945 registers beyond 150 ps, up to 226.2 ps within a tap and
  248.4 ps between sibling taps (``make clock-parting``). From a tap, a register's clock passes the balance buffers, a gate copy or the ungated
  branch buffer and at least two tree levels, about 40 to 50 ps each at SS, and between sibling
  taps the tap buffer as well; three arrangements of cells and clusters missed it.
- SRAM lead. Each SRAM gate joins its registers' tree until the macro's clock leads them by 45 ps
  at FF, but a raw gate stops at its pair gate copy's output, so the raw macros lead by less
  (15.0 ps at least at FF, over the 20 macros 15.0 to 39.9 ps). Their hold on the macro inputs is met by hold buffers.
- Spare flop chains. A gated spare flop is spliced into a chain beside registers of its own gate
  copy unless a place beside another tree saves over 20 um of wire, and an ungated one by distance
  alone, since the chains are stitched before the taps are known.
- Access faults. Every release 1.5 build met ``DRT-1231`` (a pin without an access point) on
  scan-enable pins in the ECO stage's hold step and routed on a later try of the retry; the cause
  was not found.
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
  ``scan_in[6]`` has -14.2 ps of hold at SS, so the chip's path to the scan inputs needs at least
  15 ps of delay of its own; with the budgets' ``BUFx2_ASAP7_75t_R`` driver it has +29.9 ps
  (doc/integration.rst, Port budgets).
- Changes. The change flow refuses a change that adds a cell, so a fix that needs more hold
  delay than the spares within reach give is not a metal-only change.

Pending rows
------------

None: the sign-off command's pending list is empty, and a release allows none.
