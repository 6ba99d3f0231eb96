Release 1.0: one build from an empty folder, sign-off, hand-off views
=====================================================================

The release run builds the block once from a fresh clone with an empty ``build/`` folder, with
no stage carried over, runs the sign-off command and every own check (``make signoff``), then
builds and checks the hand-off views (``make views``, ``make views-test-checks``) and runs the
sign-off command with ``--release``. Eight threads for the flow, 14 jobs for the sign-off command,
four threads for the views.

Commits. ``make signoff`` ran at commit 74f2549. The clone was then brought to commit 49d2311,
which changes only the views scripts, the drop estimate's optional current output, the
``views``, ``views-test-checks`` and ``check-drop`` recipes, the test cases of the views and the
reason text of the two pending rows; no stage's inputs changed, so ``make views`` found every
stage up to date, and ``--release`` ran at 49d2311.

Times
-----

``make signoff`` took 2 h 55 min 48 s of wall clock (peak memory 11.8 GB), from 14:11:33 to
17:07:21 UTC. Each stage ended when its stamp was written:

====================================  ========  ==========
stage                                 ended     minutes
====================================  ========  ==========
platform                              14:11:34  0
synthesis                             14:13:16  1.7
floorplan, grid, scan flops           14:15:23  2.1
global placement, scan stitching      14:23:49  8.4
resizing, detailed placement          14:29:59  6.2
clock tree and tree balance           14:36:05  6.1
global and detailed route, fill       15:44:35  68.5
ECO (swaps, port round, hold)         16:16:38  32.1
final stage and GDS                   16:28:47  12.2
sign-off command                      16:51:23  22.6
own checks                            17:07:21  16.0
====================================  ========  ==========

``make views`` took 17 min 14 s (from 17:08:32 UTC): the drop estimate again, with the grid
currents that the feed point table needs (8.3 min for both nets, which ``make signoff`` at
74f2549 had run without them), then the views and their checks (8.9 min). ``make
views-test-checks`` followed; both ended at 17:26:42 UTC.

Sign-off
--------

``make signoff`` ended::

    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  placement    4 of 4 items passed, 98 s
    PASS  bench        14 of 14 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  crossings    6 of 6 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 166 s
    PASS  parasitics   3 of 3 items passed, 170 s
    PASS  slack        36 of 36 items passed, 175 s
    PASS  corners      11 of 11 items passed, 178 s
    PASS  grid         7 of 7 items passed, 216 s
    PASS  macros       11 of 11 items passed, 317 s
    PASS  exceptions   3 of 3 items passed, 364 s
    PASS  constrained  19 of 19 items passed, 364 s
    PASS  clocks       16 of 16 items passed, 364 s
    PASS  sdc          21 of 21 items passed, 366 s
    PASS  gatesim      20 of 20 items passed, 391 s
    OPEN  power        0 of 1 items passed, 437 s
            error run: power.macro_mw: fakeram7_2048x39 must be a macro of the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed, 437 s
            error run: power.macro_mw: fakeram7_2048x39 must be a macro of the layout, with a power above zero [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 449 s
    PASS  lvs          7 of 7 items passed, 499 s
    PASS  routing      7 of 7 items passed, 835 s
    PASS  rtl          6 of 6 items passed, 1157 s
    PASS  drc          3 of 3 items passed, 1355 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN remosaic (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(``lock`` is not applicable in a clone without the customer's lock beside it; ``frozen``,
``antenna``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge on this block.)

Figures of the sign-off report: setup +52.7 ps at SS, +222.3 ps at TT and +299.5 ps at FF in
``func``, +4.93 ns, +5.02 ns and +5.07 ns in ``shift``; hold +31.1 ps at SS, +21.0 ps at TT and
+9.0 ps at FF in both modes; ``clk_pix`` port register skew 29.2 ps (limit 45.5 ps); clock slew
33.1 ps; latest ``clk_pix`` arrival 643 ps at SS; cell area 5,457 um², 37,656 placed cells, 29,339
cells at synthesis, 6,613 registers, utilization 53.7 %; wire length 307,815 um and 341,992 vias;
no router marker; DRC on 255 of 1,274 windows with no marker beyond the 16 rules that stock blocks
break (418,617 such markers); LVS traced with no open or short and all 112 ports labelled. The
macros are black boxes in DRC and LVS, taken as their LEF pins.

Own checks of the same ``make signoff``::

    check_platform: 87 files, routing layers M1 to M7, nothing names M8, M9, V7, V8, V9 or Pad
    check_floorplan: all targets held
    check_vt: SLVT 7.3 % of 37656 instances (RVT 33874, LVT 1049, SLVT 2733)
    check_gds_layers: no shape on M8, M9, V7, V8, V9 or Pad, and none in the TSV field
    test-xprop: PASS, the check passes after reset and fails without it
    test-scan: PASS, every chain shifts and the cut chain 7 is found
    test-checks: every own check failed on its broken input
    check-drop: VDD 2.47 %
    check-drop: VSS 2.70 %
    test-drop: fails as it must
    signoff: not signed off: signoff(SIGNOFF OPEN)

The target fails (exit 2), as it must while the command's verdict is not SIGNOFF PASS.

Against the closure run
-----------------------

The release run reproduced the closure run's database (runs/07-closure.rst), which had been built
stage by stage over several commits: the final netlist and DEF are the same byte for byte, the GDS
differs only in the dates of its library and structure records (6,776,353 records compared, 206
date records differ, no other), the ECO stage's swap list is the same, and 80 of the sign-off
report's 81 figures are the same (the other is the RTL simulation's run time). The sign-off
figures written by ``--record`` equal the committed ``runs/signoff.csv``.

Hand-off views
--------------

``make views`` ended::

    check-drop: VDD 2.47 %
    check-drop: VSS 2.70 %
    views_calibrate: 206 port figures moved, largest 77.24 ps (scan_out[8] hold); build/views/remosaic_SS.lib and build/views/remosaic_SS_early.lib
    views_calibrate: 206 port figures moved, largest 45.02 ps (scan_out[8] hold); build/views/remosaic_FF.lib and build/views/remosaic_FF_early.lib
    views_calibrate: 206 port figures moved, largest 56.73 ps (scan_out[8] hold); build/views/remosaic_TT.lib and build/views/remosaic_TT_early.lib
    views_figures: build/views/figures.rst
    views: gds: check_gds_layers: no shape on M8, M9, V7, V8, V9 or Pad, and none in the TSV field
    views: lef: views_check_lef: every port on its edge and layer, obstructions on M1 to M7, TSV field closed on every layer
    views: liberty: views_check_liberty: every port with its clock and arcs in every model
    views: model-SS: views_check_model: SS: every port group and data port within 3.0 ps of the flat timing
    views: model-FF: views_check_model: FF: every port group and data port within 3.0 ps of the flat timing
    views: model-TT: views_check_model: TT: every port group and data port within 3.0 ps of the flat timing
    views: sdc: views_check_sdc: the standalone constraints give every worst slack within 3.0 ps of the project's constraints and of the sign-off run
    views: every check passed

The raw models of ``write_timing_model`` read each data port's slack 2.9 to 77.2 ps too well (3.1 to
77.2 ps at SS, 2.9 to 45.0 ps at FF, 3.0 to 56.7 ps at TT; 206 setup and hold figures of 105 data
ports, four without a path), the largest on the hold of the scan outputs, since the raw model
keeps the late clock-to-output delay for hold. After the arcs are moved, the model checks find
the largest difference of a data port 0.00 ps at SS and FF and 0.01 ps at TT: the check confirms
that the moved models reproduce the flat timing they were moved to, and that OpenSTA reads the
late and early models as intended; it is not an independent estimate of the chip's timing.

The views' SPEF equals the sign-off run's SPEF (both extracted with the kit's rules). The
standalone SDC with the netlist and that SPEF against the project's constraints and the sign-off
report:

=============  ==========  ==========  ===========
mode, corner   check       standalone  sign-off
=============  ==========  ==========  ===========
func SS        setup       52.75       52.74
func SS        hold        31.07       31.08
func FF        setup       299.92      299.49
func FF        hold        9.04        9.04
shift SS       setup       4,931.17    4,931.11
shift SS       hold        31.07       31.08
shift FF       setup       5,073.71    5,073.81
shift FF       hold        9.43        9.04
=============  ==========  ==========  ===========

(ps; the project's constraints in the same session gave the standalone figures exactly.)

``make views-test-checks`` ended::

    views_pin_moved: fails as it must
    views_arc_missing: fails as it must
    views_outputs_unclocked: fails as it must
    views_model_raw: fails as it must
    views_no_hold_uncertainty: fails as it must
    views_feed_current: fails as it must
    views-test-checks: every views check failed on its broken input

The generated figures (``build/views/figures.rst``) are committed as doc/handoff_figures.rst, and
the integration notes (doc/integration.rst) take their figures from them and from the logs above.
``make picture`` on the release database gave the committed doc/layout.png unchanged.

Release check
-------------

``signoff run signoff/remosaic.toml --release -j 10 --out build/flow-signoff-release`` ran at
commit 49d2311 from 17:08:32 to 17:40:15 UTC, beside ``make views``, and ended::

    ERROR power        0 of 1 items passed, 499 s
    ERROR ir           0 of 1 items passed, 499 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL remosaic (not signed off): 26 passed; failed: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A release may leave nothing open, so the two pending rows count as failures there; every other
check passed as in ``make signoff``, and the figures recorded in ``runs/signoff.csv`` were
measured again within their tolerances. Release 1.0 therefore stands as built and checked, and
not signed off.

CI
--

``.ci/run`` on a fresh clone of commit 49d2311, with HOME an empty folder and a bare ``PATH``,
passed in 22 min 42 s (15:13:52 to 15:36:34 UTC, beside the release run's routing). The same on commit 7df0796, which adds the release
records and notes, passed in 21 min 45 s (17:44:28 to 18:06:13 UTC).
