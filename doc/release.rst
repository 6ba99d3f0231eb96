Remosaic engine release 1.3
===========================

Version 1.3 of the ``remosaic`` hard block: one Hexadeca-Bayer remosaic engine for one
8,192-column stripe of the sensor, on ASAP7 with the seven-layer metal stack, at 1.2 GHz. It is
the faster speed grade of release 1.2: function, cycle behaviour, outline, pins and every other
target are those of release 1.2, and ``clk_pix`` is closed at 833 ps. Release 1.2 stays the
1.1 GHz grade, buildable from its tag.

Release run
-----------

The release was built by ``make signoff`` in a fresh clone with an empty ``build/`` folder and the
customer's lock beside it, and the sign-off command was then run with ``--release`` on the result;
the run and its figures are recorded in runs/11-release-1.3.rst.

Release
    1.3 (git tag ``release-1.3``)
Design commit
    475bb6d. ``make signoff``, ``--release``, ``make views`` and ``make views-test-checks`` ran
    at this commit on one build.
Build
    ``make signoff`` (8 threads for the flow) in 1 h 26 min, of which the full-frame scan run
    beside the sign-off command took 38 min; ``--release`` in 11 min.
Sign-off verdict
    ``SIGNOFF PASS remosaic: 28 passed``, the lock compared, no pending row, the power goal met.
``--release``
    ``SIGNOFF PASS remosaic: 29 passed``, the recorded figures measured again within their
    tolerances.
Own checks
    All passed: floorplan, Vt share, GDS layers and TSV field, four-state, scan shift, SRAM clock
    pulses, scan shift into the SRAMs with a full-width frame after it, and every check on its
    broken input.
Hand-off views
    Every check passed (models within 3 ps of the flat timing at SS, FF and TT, standalone
    constraints within 0.32 ps of the project's and the sign-off run's slacks), and each fails on
    its broken copy.

Changes since release 1.2
-------------------------

- Limits. ``clk_pix`` has a period of 0.833 ns in ``func`` and a setup uncertainty of 25 ps (3 %
  of the period). The port budgets, ``clk_reg``, ``shift``, the goals, the cell ceiling, the drop,
  the routing layers and the SRAM power are unchanged. The period's copies in the constraints,
  ``design.json`` and synthesis follow it, and the scan ports' ``func`` budget is now a share of
  the period (30 %).
- Pixel inputs. At 833 ps the pixel inputs were the only failing paths of the release 1.2
  database (-58.5 ps at SS). Their capture registers had stood beside their pins at the west edge,
  on a leaf 206 um of wire away from its branch, so they were clocked late at FF by about as much
  as at SS and their input paths carried eleven or twelve hold buffers. The capture registers now
  stand beside the logic that they feed, and the tree step delays each leaf's group of them to
  within 15 ps of the clock's mean at SS. The launch registers of the pixel outputs stay beside
  their pins at the east edge.
- Port budgets' reference. Every session of the flow reads the constraints after its parasitics,
  as the sign-off command does, so that the register from which the port budgets count is chosen
  on the same arrivals. The ECO stage's two sessions had read the pixel inputs 30 ps apart.
- Port round. The ECO stage speeds the clock of a launch register more than 30 ps after the mean,
  and of a capture register only beyond 36 ps, because an earlier capture clock is setup lost on
  an input path whose hold was already repaired.
- Scan. The SRAM gates' behaviour in ``shift`` (review case P3) is now tested: shifted patterns
  write the macros through the open gates, and after ``scan_en`` falls and both resets, a frame
  must match the model (``make test-scan-sram`` in CI, the full-width frame in ``make signoff``).
- Figures at 833 ps. Setup +59.8 ps at SS, +135.7 ps at TT, +183.4 ps at FF (release 1.2 at
  909 ps: +15.2, +192.2, +287.7); hold +29.9, +18.8 and +8.5 ps (+24.4, +16.6, +8.3). The worst
  setup paths at SS are a pixel input (``pix_in_line_end``), the guide buffer's record into the
  guide builder and the reset fanout into the raw slots, within 12 ps of each other. Workload
  power 69.85 mW (67.53 mW at 1.1 GHz). Drop 2.39 % on ``VDD`` and 2.73 % on ``VSS`` (2.24 and
  2.48 %). Port register skew 27.6 ps against 41.65 ps, clock pin slew 27.0 ps at TT, clock
  insertion 619.2 ps at SS with the driving cell (650.4), SLVT 7.5 % of 36,546 instances.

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
  break too (418,617 such markers on the sampled windows).
- The SRAMs have no layout of their own in the kit: DRC and LVS take them as black boxes with
  their LEF pins, and the GDS holds an empty cell of each SRAM's name where the chip merges the
  SRAM layouts.
- LVS. ASAP7 has no LVS deck. The sign-off command traces the GDS's metal and vias to the cells'
  pins and compares the connections with the netlist; devices are not extracted.
- Power. The workload's activity comes from a simulation without cell delays, so glitch power is
  left out (a note of the sign-off command).
- Extraction has one process corner, so the SPEF is the same at SS, FF and TT. The kit's rules
  assume levels above M7; the flow's own reports use a seven-layer copy, which reads 2.5 to 3.5 ps
  less setup slack at SS.
- Timing models. The arcs of the data ports are moved to the flat timing of the block against the
  port budgets, with the budgets' common clock path credit; they hold for chip paths clocked as
  the budgets assume. The reset and scan-enable arcs are the timer's raw ones, without derates.
- The block is checked in R0 only. A mirrored second copy keeps its sites and M5 pins on grid but
  not its M1, M3 and M7 wiring (doc/integration.rst, Two copies on the die); DRC and LVS of a
  mirrored copy were not run.
- Function. Four mutants of the RTL survive the bench (tests/cases/README.rst lists each with the
  reason no run reaches it).
- Size. The specification's estimate is about 50,000 cells; the block synthesizes to 29,465 cells
  (27,292 logic cells) at ``WINDOW_COLS`` 11, the widest allowed, and places 37,495 instances with
  the tree and repair buffers (fill and taps aside). Nothing was padded or cut.
- SRAM clocks in ``shift``. The SRAM gates are open in ``shift``, so shifted patterns can write the
  SRAMs. This is harmless by the specification's reasoning and is not tested (review case P3).
- Clock insertion. ``clk_pix`` arrives 7.1 ps later than in release 1.1 at SS; the cause was not
  isolated.

Pending rows
------------

None: the sign-off command's pending list is empty, and a release allows none.
- Scan. The shift into the SRAMs is run with one seed in CI and one in ``make signoff``, with one
  capture length (166 cycles) and no binned frame after it; the fall of ``scan_en`` with the gates
  open is judged by static timing, not by the simulation, which has no cell delays beyond a 20 ps
  flop output delay.
- Clock structure. The raw buffer's registers stay behind one gate across the block's width, so
  the tree builder's delay buffers still part the ungated and gated trees at the ``clk_pix`` port,
  and paths between them share no clock path (the synchronous reset fanout, +71.6 ps at SS). No
  gate was split, since no internal path failed at 833 ps after repair.
