Remosaic engine release 1.1
===========================

Version 1.1 of the ``remosaic`` hard block: one Hexadeca-Bayer remosaic engine for one
8,192-column stripe of the sensor, on ASAP7 with the seven-layer metal stack, at 1.1 GHz. It is
built from the same RTL, constraints and flow settings as release 1.0, with the same ECO swaps
and the same sign-off figures, and signed off under the corrected limits.

Release run
-----------

The release was built by ``make signoff`` and ``make views`` in a fresh clone of the design
commit with an empty ``build/`` folder and the customer's lock beside it, and the sign-off command
was then run with ``--release`` on the result; the run and its figures are recorded in
runs/09-release-1.1.rst.

Release
    1.1 (git tag ``release-1.1``)
Design commit
    04eb248; ``make signoff``, ``make views`` and ``--release`` all ran at this commit.
Build
    A fresh clone with an empty ``build/``: ``make signoff`` (8 threads for the flow) in 2 h 17
    min, ``make views`` (four threads) in 9 min, ``--release`` in 31 min.
Sign-off verdict
    ``SIGNOFF PASS remosaic: 28 passed``, the lock compared, no pending row.
``--release``
    ``SIGNOFF PASS remosaic: 29 passed``, the recorded figures measured again within their
    tolerances.
Own checks
    All passed: floorplan, Vt share, GDS layers and TSV field, four-state, scan shift, and every
    check on its broken input.
Hand-off views
    Every check passed, and each fails on its broken copy.

Changes since release 1.0
-------------------------

- Limits. Release 1.0's limits set the power added to each SRAM to 0 (``power.macro_mw``). The
  sign-off command requires a power above zero for every macro that ``macro_mw`` names, so it
  stopped its power and drop analyses there, and release 1.0 ended ``SIGNOFF OPEN`` on power and
  ``ir``. Release 1.0's notes called that refusal a fault of the command; it was an error in the
  limits. The corrected limits keep the slow corner and name no SRAM power, so the workload counts
  each SRAM at its Liberty power, about 3.1 mW, above the 2.0 mW (2048x39) and 1.5 mW (256x128)
  that the requirement counts. Nothing else in the limits changed. Power and drop now pass:
  82.56 mW on the workload at SS, drop 2.47 % on ``VDD`` and 2.69 % on ``VSS`` against 3 %. Both
  pending rows are gone; the pending list is empty.
- Drop estimate. The project's drop estimate (``make check-drop``, with its test ``make
  test-drop``) stood in while the command did not judge the drop; it is out of ``make signoff``.
  ``scripts/ir_whatif.tcl`` stays as a grid what-if tool (``make ir-whatif``), which had read
  2.47 % and 2.70 % on the same database. The integration notes take the supply current of each
  edge from the sign-off run's own drop analysis (``ir/VDD.current.csv``, ``ir/VSS.current.csv``).
- ECO stage figure. Release 1.0's ECO swap session reported a setup figure of -1,083.3 ps after
  its swaps while ``report_checks`` in the same session read +50.5 ps, and the cause was not
  found. It is found: after the hold round's ``replace_cell``, OpenSTA's incremental
  ``worst_slack`` (and ``total_negative_slack``) returned a stale value, while every pin's
  ``slack_max`` read at least +50.5 ps; after ``sta::arrivals_invalid``, which forces a full
  timing update, ``worst_slack`` read +50.5 ps. The stage's figures now come from a full update
  (``flow/eco.tcl``); its swaps are the same as release 1.0's.
- Clock insertion delay. Three figures of the same database disagreed: the closure record's tree
  means of 679 to 704 ps at SS, the hand-off figures' 558.3 ps and the command's
  ``clock_arrival_clk_pix_func_SS_ns`` of 643.3 ps. They count different things: the closure
  record averages the late arrival (1.05 derate) over each tree, with ``BUFx2_ASAP7_75t_R``
  driving the clock pin (that record said 'no derate', which was wrong); the command averages the
  midpoint of early and late arrival over all 6,423 ``clk_pix`` flip-flops, with the same driving
  cell; the hand-off figure averages the same midpoint from an ideal edge at the pin, as the
  timing models count. The driving cell adds 85.0 ps at SS (a 152.8 ps transition at the pin).
  The hand-off figures now give each clock and corner one insertion delay from an ideal edge,
  with its late and early means, and a second table with the driving cell, which ``make views``
  checks against the command's figure.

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
- Size. The specification's estimate is about 50,000 cells; the block synthesizes to 29,339 cells at
  ``WINDOW_COLS`` 11, the widest allowed, and places 37,656 instances with the tree and repair
  buffers (fill and taps aside). Nothing was padded or cut.

Pending rows
------------

None: the sign-off command's pending list is empty, and a release allows none.
