Release 1.1: the release 1.0 layout signed off under the corrected limits
=========================================================================

Release 1.0 (runs/08-release.rst) ended ``SIGNOFF OPEN`` on power and ``ir``: its limits set the
power added to each SRAM (``power.macro_mw``) to 0, and the sign-off command, which requires a
power above zero for every macro that ``macro_mw`` names ('signoff help layout', power), stopped
both analyses there. The limits now name no SRAM power, so the workload counts each SRAM at its
Liberty power (about 3.1 mW, above the requirement's 2.0 and 1.5 mW); nothing else in them
changed. This record holds the checks made on the release 1.0 database before the release run,
and the release run itself.

Before the release run
----------------------

Sign-off on the release 1.0 database. In a scratch clone whose ``build/flow`` and
``build/platform`` were links to the release 1.0 build, with the corrected limits and no pending
row, ``signoff run signoff/remosaic.toml -j 14 --record`` ran once whole (it was started by a
``make -n signoff``, which runs the signoff recipe's command line since that line calls
``$(MAKE)``; its own checks were only printed). It ended::

    PASS  power        4 of 4 items passed, 445 s
    PASS  ir           2 of 2 items passed, 993 s
    ...
    SIGNOFF PASS remosaic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with ``lock`` not applicable there (no lock beside the scratch clone). Power: 82.56 mW on the
run test=workload, mode ``func``, SS (clock 8.24, sequential 8.11, combinational 4.32, SRAMs
61.89 mW), 100 % of 125,130 pins annotated. Drop: 2.4686 % (15.6 mV) on ``VDD`` at ``clkload86``
(242.946, 140.13 um) and 2.6916 % (17.0 mV) on ``VSS`` at ``clkbuf_2_3__f_u_window.gated_clk``
(262.17, 157.68 um), against 3 %. The project's drop estimate (``scripts/ir_whatif.tcl``) had read
2.47 % and 2.70 % on the same database. ``--record`` added ``power_mw`` to the recorded figures.

The ECO swap session's setup figure. On the release 1.0 build, ``flow/eco.tcl`` reported::

    before: setup WNS 30.6 ps, TNS 0.0 ps, hold WNS -8.1 ps, 5 slew misses
    ...
    hold round 1: 17 endpoints under 5 ps, 1 cells one flavour slower
    hold round 2: 16 endpoints under 5 ps, 0 cells one flavour slower
    after: setup WNS -1083.3 ps, TNS -1083.3 ps, hold WNS -8.1 ps, 2 slew misses

while ``report_checks`` printed right after it gave +50.49 ps as the worst setup slack of
``clk_pix`` and no path below it in any group. The session was run again on the same
``5_3_fillcell.odb`` with the stage's SPEF and probes between its steps (a scratch copy of the
script, 4 threads). ``worst_slack -max`` read +30.6 ps before the swaps, +50.5 ps after the port
round's clock buffer swaps, after the setup round and after the slew round, and -1,083.3 ps only
after the hold round, which swapped one cell one flavour slower with ``replace_cell`` and read
``slack_max`` of the candidates' pins. At that point every pin's ``slack_max`` (all pins of the
design and all outputs) was at least +50.5 ps (``_44291_/A``). After ``sta::arrivals_invalid``,
which makes OpenSTA compute every arrival and required time again, ``worst_slack -max`` read
+50.5 ps, and after ``sta::delays_invalid`` as well. So the -1,083.3 ps was the incremental worst
slack of this OpenSTA left stale by the hold round's swap, not a path of the design: the swap
decisions rest on path enumeration and pin slacks, which were right. The script's ``figures``
step now calls ``sta::arrivals_invalid`` first. The stage run with the changed script (8 threads,
its own extraction) reported::

    after: setup WNS 50.5 ps, TNS 0.0 ps, hold WNS -8.1 ps, 2 slew misses

in agreement with ``report_checks`` (+50.49 ps), and wrote the same swap list as release 1.0's
stage, so the database does not change.

Clock insertion delay. Three figures of the same database disagreed at SS for ``clk_pix``: the
closure record's tree means of 679 to 704 ps (runs/07-closure.rst), the hand-off figures' mean of
558.3 ps, and the sign-off command's ``clock_arrival_clk_pix_func_SS_ns`` of 643.3 ps. Each was
measured again on the release 1.0 database with the views' SPEF (equal to the sign-off SPEF):

- ``scripts/clock_arrivals.tcl`` (the closure record's script) with the sign-off SPEF gave the
  same tree means, 683.2 to 704.0 ps, and a least and greatest arrival of 648.3 and 768.0 ps over
  the register trees. Those equal the late arrival range of the standalone session, which has the
  1.05 derate and ``BUFx2_ASAP7_75t_R`` at the clock pin. The script reads the project's
  constraints with their derates and driving cells: the record's words 'no derate' were wrong,
  and are corrected there.
- The standalone session (hand-off SDC, with the driving cell) gives a mean of the midpoint of
  early and late arrival of 643.3 ps over all 6,423 ``clk_pix`` flip-flops, the command's figure
  to 0.1 ps; at FF 353.6 ps, the command's 353.6 ps. The command averages the same midpoint: the
  helper that the constraints source for their port budgets (``/opt/signoff/sdc.tcl``) states each
  register's latency as midway between early and late, SRAMs and clock gates left out.
- The model session (model SDC, no driving cell, an ideal edge at the pin) gives the same midpoint
  mean as 558.3 ps. The 85.0 ps between the two is the driving cell: ``BUFx2_ASAP7_75t_R`` gives a
  152.8 ps transition at the ``clk_pix`` pin at SS (67.7 ps at FF), and its delay and the slower
  edge at the first tree buffer add to every arrival.

Over all flip-flops the late arrival with the driving cell averages 689.7 ps, within the closure
record's tree means. ``scripts/views_timing.tcl`` now writes the late and early means and the pin
transition as well, and the hand-off figures give one insertion delay per clock and corner from an
ideal edge, with its late and early means, and a table with the driving cell that ``make views``
checks against the command's ``clock_arrival`` figures (within 0.5 ps).

Release run
-----------

A fresh clone of commit 04eb248 with an empty ``build/`` and a copy of the customer's lock beside
it, so that the ``lock`` check is judged. ``make signoff`` ran at 8 threads for the flow and 14
jobs for the sign-off command; then, on the same build and at the same commit, ``signoff run
signoff/remosaic.toml --release -j 10``, ``make views`` (four threads), ``make views-test-checks``
and ``make picture`` ran one after another.

Times
~~~~~

``make signoff`` took 2 h 17 min 32 s of wall clock (peak memory 11.4 GB), from 00:40:57 to
02:58:29 UTC. Each stage ended when its stamp was written:

====================================  ========  ==========
stage                                 ended     minutes
====================================  ========  ==========
platform                              00:40:59  0
synthesis                             00:42:47  1.8
floorplan, grid, scan flops           00:45:41  2.9
global placement, scan stitching      00:53:06  7.4
resizing, detailed placement          00:58:54  5.8
clock tree and tree balance           01:04:44  5.8
global and detailed route, fill       01:56:38  51.9
ECO (swaps, port round, hold)         02:18:08  21.5
final stage and GDS                   02:29:33  11.4
sign-off command                      02:52:25  22.9
own checks                            02:58:29  6.1
====================================  ========  ==========

The own checks took 6.1 minutes where release 1.0's took 16.0: the drop estimate is no longer
part of them. The flow stages ran faster than release 1.0's (1 h 49 min to the final GDS
against 2 h 17 min) with the same thread count, on a machine that had been replaced since, and
gave the same results (below).

Sign-off
~~~~~~~~

``make signoff`` ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 51 s
            note: the design has 27182 of the 60000 cells planned
    PASS  structure    7 of 7 items passed, 62 s
            note: unread inputs that are listed: 2
    PASS  design       14 of 14 items passed, 66 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  bench        14 of 14 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 120 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  coverage     3 of 3 items passed, 131 s
            note: 2 points in constant functions, or in code that constants switch off, are not counted
    PASS  crossings    6 of 6 items passed, 134 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  parasitics   3 of 3 items passed, 187 s
    PASS  electrical   13 of 13 items passed, 187 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 191 s
            note: paths that touch fakeram7_2048x39, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 191 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  grid         7 of 7 items passed, 240 s
    PASS  macros       11 of 11 items passed, 360 s
    PASS  exceptions   3 of 3 items passed, 365 s
    PASS  constrained  19 of 19 items passed, 365 s
            note: timed by set_max_delay alone, with no port budget: rst_pix_n, rst_reg_n
    PASS  clocks       16 of 16 items passed, 366 s
    PASS  sdc          21 of 21 items passed, 366 s
    PASS  gatesim      20 of 20 items passed, 458 s
    PASS  lvs          7 of 7 items passed, 464 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  power        4 of 4 items passed, 494 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128, fakeram7_2048x39 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  mutants      2 of 2 items passed, 512 s
            note: survivor 8 (all): rtl/reset_stage.v:10: g_group_reset[0].u_reset_stage.reset_n_in stuck at 1 in '~reset_n_in', in the logic of g_group_reset[1].u_reset_stage.reset_out
            note: survivor 26 (all): rtl/raw_buffer.v:130: '!word_full' stuck at 1, in the logic of u_raw_buffer.hold
            note: control: set aside by rule, without proof, and redrawn: 96. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 108 (control): rtl/raw_buffer.v:125: u_raw_buffer.line_start_2 stuck at 1 as the condition of 'line_start_2 ? group_2 : line_group', in the logic of u_raw_buffer.group
            note: survivor 111 (control): rtl/cfg_transfer.v:148: u_cfg_transfer.status_capture inverted in 'status_capture & status_request_seen_low', in the logic of u_cfg_transfer.status_fresh
    PASS  routing      7 of 7 items passed, 838 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 1075 s
            note: static, with ideal supplies: VDD at the 154 points of power.sources; VSS at the 155 points of power.sources
    PASS  rtl          6 of 6 items passed, 1244 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  drc          3 of 3 items passed, 1369 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram_256x128
            note: the deck ran on 255 of the die's 1274 windows; --seed draws others
            note: 418617 markers lie in 16 rules that stock blocks break too, and are not judged
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS remosaic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power: 82.56 mW on the run test=workload, mode ``func``, SS (clock 8.24, sequential 8.11,
combinational 4.32, SRAMs 61.89 mW; internal 73.52, switching 6.20, leakage 2.84 mW), 100 % of
125,130 pins annotated. Static drop, with ideal supplies at the 154 ``VDD`` and 155 ``VSS`` feed
points of ``power.sources``: 2.4686 % (15.6 mV) on ``VDD`` at ``clkload86`` (242.946, 140.13 um)
and 2.6916 % (17.0 mV) on ``VSS`` at ``clkbuf_2_3__f_u_window.gated_clk`` (262.17, 157.68 um),
against at most 3 %. These equal the figures of the run on the release 1.0 database above.

Other figures of the sign-off report: setup +52.7 ps at SS, +222.3 ps at TT and +299.5 ps at FF
in ``func``, +4.93 ns, +5.02 ns and +5.07 ns in ``shift``; hold +31.1 ps at SS, +21.0 ps at TT and
+9.0 ps at FF in both modes; ``clk_pix`` port register skew 29.2 ps (limit 45.5 ps); clock slew
33.1 ps; ``clock_arrival`` of ``clk_pix`` 643.3 ps at SS, 458.6 ps at TT, 353.6 ps at FF, of
``clk_reg`` 162.9, 118.1 and 92.5 ps; cell area 5,457 um², 37,656 placed cells, 29,339 cells at
synthesis, 6,613 registers, utilization 53.7 %; wire length 307,815 um and 341,992 vias; no router
marker; DRC on 255 of 1,274 windows with no marker beyond the 16 rules that stock blocks break
(418,617 such markers); LVS traced with no open or short.

Own checks of the same ``make signoff``::

    check_platform: 87 files, routing layers M1 to M7, nothing names M8, M9, V7, V8, V9 or Pad
    check_floorplan: all targets held
    check_vt: SLVT 7.3 % of 37656 instances (RVT 33874, LVT 1049, SLVT 2733)
    check_gds_layers: no shape on M8, M9, V7, V8, V9 or Pad, and none in the TSV field
    test-xprop: PASS, the check passes after reset and fails without it
    test-scan: PASS, every chain shifts and the cut chain 7 is found
    test-checks: every own check failed on its broken input
    signoff: SIGNOFF PASS and every own check passed

The ECO stage reported ``before: setup WNS 30.6 ps`` and ``after: setup WNS 50.5 ps, TNS 0.0 ps,
hold WNS -8.1 ps, 2 slew misses`` (``build/flow/reports/eco.txt``): the figure now agrees with
``report_checks``. Its swap list (four clock buffers to ``BUFx24_ASAP7_75t_L``, five cells one
flavour faster in all, one slower) and its 88 hold buffers are those of release 1.0.

Tree means. ``scripts/clock_arrivals.tcl`` (late arrivals, the constraints' 1.05 derate and
driving cell) on the final database with the sign-off run's SPEF, at SS and FF in ``func``, run
after the release run:

======================================  =====  ========  ========
tree                                    sinks  SS mean   FF mean
======================================  =====  ========  ========
clk_pix_regs                            1998   683.2     372.3
u_raw_buffer.gated_clk_regs             1631   695.0     387.0
u_refine.gated_clk                      1619   683.9     375.6
u_row_select.gated_clk                  395    696.0     387.1
u_window.gated_clk                      780    704.0     382.4
macros on u_raw_buffer.gated_clk        16     686.8     388.0
macros on clock_balance_net_11306       1      679.1     369.8
macros on clock_balance_net_31308       1      700.3     380.9
macros on delaynet_4_clk_pix            2      691.0     378.1
leaf_clk_reg                            190    176.5     100.5
======================================  =====  ========  ========

(ps) The ``clk_pix`` register trees lie within 20.8 ps of each other at SS and 14.8 ps at FF, 24.9
and 18.2 ps with the macros, as on the closure run's database.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

``--record`` wrote ``runs/signoff.csv``; against the committed file its one change is the new
``power_mw`` row (82.5625), which the corrected limits record. Every other recorded figure, and
every figure of the sign-off report quoted above, equals release 1.0's (runs/08-release.rst). The
release 1.0 build was not on this machine, so the netlist and GDS were not compared byte for byte
with it.

Release check
~~~~~~~~~~~~~

``signoff run signoff/remosaic.toml --release -j 10 --out build/flow-signoff-release`` ran at
commit 04eb248 on the same build from 02:58:29 to 03:29:43 UTC (31.2 min) and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed again as in ``make signoff`` (``lock`` among them; DRC on the same 255 of 1,274
windows), and ``record`` measured every figure of ``runs/signoff.csv`` again within its tolerance:
the file that ``make signoff``'s ``--record`` had just written in the clone, ``power_mw``
included, which is the file committed with this record.

Hand-off views
~~~~~~~~~~~~~~

``make views`` took 8 min 37 s (03:29:43 to 03:38:20 UTC; peak memory 1.2 GB) and ended::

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

After the arcs are moved, the model checks find the largest difference of a data port 0.00 ps at
SS and FF and 0.01 ps at TT (105 data ports); as in release 1.0, this shows that the moved models
reproduce the flat timing they were moved to, not an independent estimate. The standalone SDC with
the netlist and the views' SPEF, against the project's constraints in the same session and the
sign-off report (``build/views/work/check_sdc.log``):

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

(ps; the project's constraints gave the standalone figures exactly.)

The clock insertion figures of the hand-off figures, with ``BUFx2_ASAP7_75t_R`` at the clock pin,
equal the command's ``clock_arrival`` to 0.1 ps: ``clk_pix`` 643.3 ps at SS and 353.6 ps at FF,
``clk_reg`` 162.9 and 92.5 ps (``views_figures.py`` fails above 0.5 ps). From an ideal edge the
``clk_pix`` insertion is 558.3 ps at SS, 412.2 ps at TT and 325.9 ps at FF, and ``clk_reg`` 122.4,
94.1 and 77.8 ps. The supply currents of the feed points, summed from the sign-off run's
``ir/VDD.current.csv`` and ``ir/VSS.current.csv``: ``VDD`` 91.49 mA north and 39.56 mA south,
``VSS`` 80.54 mA north and 50.51 mA south, 131.1 mA for each net, the 82.56 mW workload power at
0.63 V.

``make views-test-checks`` ended at 03:39:40 UTC::

    views_pin_moved: fails as it must
    views_arc_missing: fails as it must
    views_outputs_unclocked: fails as it must
    views_model_raw: fails as it must
    views_no_hold_uncertainty: fails as it must
    views_feed_current: fails as it must
    views_arrival_moved: fails as it must
    views-test-checks: every views check failed on its broken input

The generated figures (``build/views/figures.rst``) are committed as doc/handoff_figures.rst.
``make picture`` on the release database gave the committed doc/layout.png unchanged, byte for
byte.

CI
--

``.ci/run`` on a fresh clone of commit 04eb248, with HOME an empty folder and a bare ``PATH``,
passed in 17 min 48 s (00:41:45 to 00:59:33 UTC, beside the release run's first stages). The same
on commit a6f0e5b, which adds this record and the release 1.1 documents, passed in 19 min 3 s
(03:47:59 to 04:07:02 UTC).

``make ir-whatif`` (four threads) on the release run's final database, after the release run, gave
2.47 % on ``VDD`` and 2.70 % on ``VSS``, against the sign-off command's 2.47 % and 2.69 %.
