Remosaic engine release 1.0
===========================

Version 1.0 of the ``remosaic`` hard block: one Hexadeca-Bayer remosaic engine for one
8,192-column stripe of the sensor, on ASAP7 with the seven-layer metal stack, at 1.1 GHz.

Release run
-----------

The release was built by ``make signoff`` and ``make views`` in a fresh clone with an empty
``build/`` folder, and the sign-off command was then run with ``--release`` on the result; the run
and its figures are recorded in runs/08-release.rst.

Release
    1.0
Design commit
    49d2311. ``make signoff`` ran at 74f2549, which differs from it only in the views scripts and
    recipes, the test cases and the pending rows' text; no stage's inputs changed.
Build
    A fresh clone with an empty ``build/``, 8 threads: ``make signoff`` in 2 h 56 min, ``make
    views`` in 17 min (the drop estimate's grid currents included).
Sign-off verdict
    ``SIGNOFF OPEN remosaic (not signed off): 25 passed; open: power, ir``
``--release``
    ``SIGNOFF FAIL remosaic (not signed off): 26 passed; failed: power, ir``. A release may leave
    nothing open, so the two pending rows fail it; every other check passed, the recorded figures
    included.
Own checks
    All passed: floorplan, Vt share, GDS layers and TSV field, four-state, scan shift, drop
    estimate, and every check on its broken input.
Hand-off views
    Every check passed, and each fails on its broken copy.

Status
------

The block is not signed off. The sign-off command ended ``SIGNOFF OPEN`` with every check that it
ran passed and two checks open, power and static drop, which it does not judge: it stops on the
specification's macro power of 0 (``power.macro_mw: fakeram7_2048x39 must be a macro of the
layout, with a power above zero``), although ``signoff validate`` accepts the same limits file.
With those two items open, ``signoff run --release`` does not pass. The project's drop estimate
stands in for the drop analysis; nothing stands in for the power check, whose workload figure is
reported and not judged.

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
  arrivals and everything that rests on them (the macros' share of the workload power, the drop
  estimate, the supply currents) are estimates.
- DRC. The sign-off command runs the flow's KLayout deck on a sample of windows (255 of 1,274 on
  the release run), not on the whole layout, and does not judge the 16 rules that stock blocks
  break too (418,617 such markers on the sampled windows).
- The SRAMs have no layout of their own in the kit: DRC and LVS take them as black boxes with
  their LEF pins, and the GDS holds an empty cell of each SRAM's name where the chip merges the
  SRAM layouts.
- LVS. ASAP7 has no LVS deck. The sign-off command traces the GDS's metal and vias to the cells'
  pins and compares the connections with the netlist; devices are not extracted.
- Power and drop are not judged by the sign-off command (see Status). The drop estimate
  (``make check-drop``) is the project's own: the sign-off run's workload power per instance, the
  final database's grid, the sign-off feed points and the layer resistances of the sign-off drop
  analysis.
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
- The ECO stage's swap session reports a setup figure of about -1,100 ps after its swaps, while
  ``report_checks`` in the same session and every later session show no path below +30 ps; the
  cause was not found (runs/07-closure.rst).

Pending rows
------------

The sign-off command's pending list (``signoff/pending``) holds exactly these rows:

``remosaic:power:run``
    tool: the command stops on the specification's power.macro_mw of 0 ("fakeram7_2048x39 must be a macro of the layout, with a power above zero"), which 'signoff validate' accepts in the same limits file (again with signoff 1.6d); its workload analysis ran (82.6 mW, of which 61.9 mW in the 20 macros at their Liberty power, power/instances.tsv of the release run, runs/08-release.rst) but is not judged

``remosaic:ir:run``
    tool: the same refusal of power.macro_mw = 0 stops the drop analysis; the project's estimate stands in (make check-drop, scripts/ir_whatif.tcl: the sign-off feed points, layer resistances and workload power, macros at their Liberty power), 2.47 % on VDD and 2.70 % on VSS against 3 % on the release run's final database (runs/08-release.rst)
