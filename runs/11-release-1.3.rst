Release 1.3: the 1.2 GHz grade
==============================

Release 1.3 closes ``clk_pix`` at 833 ps (1.2 GHz) at SS with OCV, with the function, cycle
behaviour, outline, pins and every other target of release 1.2. The limits changed the clock's
period to 0.833 ns and its setup uncertainty to 25 ps. Against 909 ps and 27.3 ps, a path loses
73.7 ps of setup slack.

The period's copies
-------------------

The files that held 909 ps, 27.3 ps or 0.2727 ns, and what became of each:

==================================  ============================================================
file                                change
==================================  ============================================================
``flow/remosaic.sdc``               ``pix_period 833``, ``pix_uncertainty 25``
``design.json``                     ``period_ns`` and ``target_ns`` 0.833
``flow/synth.mk``                   ``ABC_CLOCK_PERIOD_IN_PS = 833``
``signoff/remosaic.toml``           the scan ports' ``func`` budget is ``input_pct``/``output_pct``
                                    ``[0, 30]`` of the period, as the SDC derives it
``Makefile``                        ``sram-activity`` reads the period from ``design.json``
``signoff/remosaic.limits.toml``    copied from the customer's lock
``tb/bench.mk``, ``tb/xcheck_tb.sv``,  locked testbench files, unchanged: ``make sim`` and the
``tb/remosaic_tb.sv``               four-state run keep 0.909 ns, which sets only the simulated
                                    time of a cycle; the sign-off runs the bench at
                                    ``design.json``'s period
``tests/cases/unmatched_port.sdc``  a broken input for the SDC check, whose period is not read
``runs/``, ``doc/``                 records of earlier runs keep their figures; the documents
                                    are those of this release (below)
==================================  ============================================================

Causes, read on the release 1.2 database
-----------------------------------------

The release 1.2 database was built again in a scratch clone of commit b994f1a (flow inputs equal
to release 1.2's) at 8 threads. It repeated release 1.2's figures (tree means 724.8 ps slow and
336.7 ps fast, 3,855 hold buffers after the tree, the ECO stage's ``before: setup WNS 57.9 ps``).
The ECO stage ran with two report lines added after each step, which change no cell.

Timed at 833 ps with the sign-off command (``signoff run --only timing``, the 1.2 GHz constraints on
that database), setup fails at SS by 58.5 ps, and only on the pixel inputs::

    fail setup/func/SS: -0.058465 ns (at least 0), pix_in_data[7] to u_pix_input.pin_data[7]$_DFF_P_/D; 15 of 14490 endpoints miss, by 0.5861 ns in all

The 15 failing endpoints are the 15 pixel inputs. Sorted by kind with ``scripts/path_kinds.tcl`` on
the sign-off command's SS parasitics, the next kinds are the paths between gated trees (+12.4 ps,
``u_row_sequencer.stream_row[1]`` to ``u_row_select``) and the synchronous reset fanout (+14.9 ps,
``g_group_reset[1]`` to the raw slots); no pin output, SRAM read, SRAM input, clock gate enable or
refinement path is within 30 ps. Hold at FF is +8.3 ps (SRAM inputs), with every kind above
+8 ps.

Where the pins' slack went. ``pix_in_data[7]`` at each step in the flow's own views, at 909 ps
with each release's constraints, on the release 1.2 database and on release 1.1's (built again in
a scratch clone of 04eb248, 8 threads, with the same two report lines added to its ECO stage):

=====================================  ==============  ==============  ==============
step                                   release 1.1     release 1.2     release 1.2,
                                       input setup     input setup     worst output
=====================================  ==============  ==============  ==============
after the tree (placement estimate)    +113.7          +117.3          \
after global route (estimate)          +113.7          +76.8           \
ECO, before the swaps                  +72.3           +57.9           +180.2
ECO, after the port round              +63.3           +48.6           +180.1
ECO, hold step, before its buffers     +88.1           +18.4           +210.2
sign-off (extracted), worst input    +61.2           +15.2           \
=====================================  ==============  ==============  ==============

The first two rows are ``scripts/path_kinds.tcl`` at SS alone on ``4_cts.odb`` and ``5_1_grt.odb``,
the next three the ECO stage's report lines (worst pixel input and output over both corners).
Release 1.1's database repeated its sign-off figures (``signoff run --only timing``: setup
+52.7 ps, hold +9.0 ps), with ``pix_in_frame_end`` the worst pixel input.
Three causes stand out.

1. Hold buffers on the input paths. The capture registers stood at the west edge
   (``flow/port_registers.tcl``), and their leaf buffer ``clkbuf_leaf_4_clk_pix_regs`` at x = 1.9 um
   hung from ``clkbuf_3_0_1_clk_pix_regs`` at x = 207.7 um through 206 um of wire and two SLVT
   repeaters that repair had put on it. That wire made the stretch from the branch to the
   registers 121 ps long at SS and 97 ps at FF, so the capture clock came 111 ps after the
   reference register's early arrival at FF, but 11 ps before its late arrival at SS. The
   hold repair after the tree then put eleven ``BUFx2`` on ``pix_in_data[7]`` (twelve after global
   route), 363 ps of the 448 ps that the path has at SS. A delay of a cell costs about twice
   as much at SS as at FF, a wire the same at both. Port paths get no reconvergence credit
   (``clock reconvergence pessimism 0.0`` in every report), so the 5 % derates are paid on the
   whole of both clock paths, about 70 ps at SS and 38 ps at FF.
2. The port round. It made the clock buffers above the registers more than 30 ps late one
   flavour faster, capture registers included, after their hold buffers had been sized:
   9.3 ps of setup lost on ``pix_in_data[7]``.
3. The budgets' reference. The two ECO sessions read the SDC before the parasitics, so the
   register nearest the mean, from which the port budgets count, was chosen on unloaded wires.
   On the same database and parasitics the inputs read 30 ps better in the swap session than in
   the hold step's session of release 1.2, after the port round's six swaps had moved the choice
   to another register, and 25 ps worse in release 1.1's. The sign-off command extracts first and
   reads the SDC after.

The internal paths are not the limit at 833 ps. Timed with the 1.2 GHz constraints after the tree
(placement estimate, before any repair at 833 ps), 30 endpoints failed, led by the synchronous
reset fanout (-65.8 ps, ``g_group_reset[1]`` to ``u_raw_buffer.u_group1.slot_pixels[3]``) and the raw
buffer's gate enable (-64.5 ps); both launch on the ungated tree and capture behind the raw
buffer's gate, and the two trees part at the ``clk_pix`` port, where the tree builder puts its six
delay buffers in front of the ungated tree, so no clock path is shared. The flow's repair at
833 ps closes them (below). A change of the clock structure would shorten the insertion by at
most about 130 ps (release 1.2's trial without the builder's balancing), worth about 13 ps on
those paths at 10 % of the unshared insertion; it was not built, since after repair at 833 ps no
internal path fails (attempts below).

Attempts
--------

Attempt 0: the period alone. The design was built from scratch with only the period's copies
changed (commit 5f88bb0, 8 threads). Repair at 833 ps closed every internal path: global route
repaired setup to its 50 ps margin, and the ECO stage's swap session read ``before: setup WNS
53.6 ps``. Global route's hold repair stopped at +2.6 ps of its 20 ps margin on
``u_pix_input.pin_data[8]``, since each further buffer there cost setup, so the pixel inputs carried
fewer hold buffers than at 909 ps. The hold step of this build was first run by a script that was
replaced while it ran and stopped after its routing; it was run a second time on the same database
with the constraints read after the parasitics (below), which added 1 buffer. ``signoff run
--only timing`` on the result passed every timing check at 833 ps: setup +14.7 ps at SS
(``pix_in_data[7]``), +161.2 ps at TT, +242.9 ps at FF, hold +24.5, +17.4 and +8.6 ps, port register
skew 28.9 ps, clock pin slew 44.3 ps. ``signoff run --only power,ir`` gave 69.96 mW and a drop of
2.65 %. The pixel inputs remained the worst paths, with 15 ps of margin.

Attempt 1: the pixel inputs. Three changes, each from the causes above.

- ``flow/port_registers.tcl`` moves only the launch registers of the pixel outputs to the east edge.
  The capture registers of the pixel inputs stay beside the logic that they feed, on ordinary
  leaves of the tree, and the wire from each pin, whose delay is the same at SS and FF, takes the
  place of hold buffers. With the west-edge leaf gone, the tree builder's balance target fell from
  724.5 ps to 677.7 ps at SS, and the hold buffers after the tree from 3,857 to 3,579.
- ``flow/cts.tcl`` puts ``BUFx2`` delay buffers in front of each leaf's group of capture registers
  until the group's mean is within 15 ps of the clock's mean at SS (6 buffers for 15 registers on
  7 leaves). Without them the capture registers came up to 34 ps before the mean at SS after
  global route (``scripts/port_skew.tcl``), close to the 41.65 ps that sign-off allows; a later
  capture clock is also setup gained on the input path, which had 97 ps of hold to spare at FF.
- The ECO stage reads the constraints after the parasitics in both of its sessions, and the tree
  step after its wire estimate, so that the port budgets' reference register is chosen on the same
  arrivals as the timing. The port round leaves capture registers up to 36 ps late and speeds only
  launch registers over 30 ps late.

Judged after global route (``5_1_grt.odb``, SS and FF alone, placement estimate):

===============================  ==============  ==============  ==============
figure                           release 1.2     attempt 0       attempt 1
                                 (909 ps)        (833 ps)        (833 ps)
===============================  ==============  ==============  ==============
``pix_in_data[7]`` setup at SS   +76.8 ps        +70.2 ps        +111.5 ps
its hold buffers                 12              11              0
``pix_in_data[7]`` hold at FF    \               \               +85.9 ps
capture registers from mean, SS  \               \               -7.3 to +4.6 ps
launch registers from mean, SS   \               \               +13.1 ps
overflow                         0               0               0
===============================  ==============  ==============  ==============

The build went on to detailed route, the ECO stage and the final stage (at 8 threads, in a
scratch build folder; the ECO and final stages were started by hand with the Makefile's
settings, since only a comment of ``flow/cts.tcl`` had changed since its tree step). The two ECO
sessions now agree on the pins::

    before: pixel pins, setup +56.3 ps in, +122.7 ps out, hold +25.2 ps in, +72.6 ps out
    port registers round 1, mean arrival 667.7 ps at the slow corner: 30 capture registers, worst +31.7 ps, 0 over 36 ps late; 30 launch registers, worst -32.4 ps, 1 over 30 ps late
    after: pixel pins, setup +56.2 ps in, +122.8 ps out, hold +28.4 ps in, +72.5 ps out
    hold step, before: pixel pins, setup +57.8 ps in, +121.2 ps out, hold at the fast corner +27.2 ps in, +73.7 ps out
    hold round 1: 105 endpoints under 10 ps, 105 buffers
    hold round 2: 12 endpoints under 10 ps, 12 buffers

``signoff run --only timing`` on its final database passed every timing check:

==============================  ==================  ==================  ==================
figure                          release 1.2         attempt 0           attempt 1
                                (909 ps, release)   (833 ps)            (833 ps)
==============================  ==================  ==================  ==================
setup at SS, TT, FF (``func``)  +15.2, +192.2,      +14.7, +161.2,      +59.8, +135.7,
                                +287.7 ps           +242.9 ps           +183.4 ps
hold at SS, TT, FF              +24.4, +16.6,       +24.5, +17.4,       +29.9, +18.8,
                                +8.3 ps             +8.6 ps             +8.5 ps
worst setup path                ``pix_in_data[7]``  ``pix_in_data[7]``  ``pix_in_line_end``
``clk_pix`` insertion at SS     650.4 ps            652.1 ps            619.2 ps
port register skew              28.8 ps             28.9 ps             27.6 ps
clock pin slew at TT            45.2 ps             44.3 ps             27.0 ps
==============================  ==================  ==================  ==================

With attempt 1 the pins are no longer alone at the limit: the next setup paths at SS are the
guide buffer's record into ``u_guide_builder`` (+60.7 ps) and the reset fanout into the raw
slots (+71.6 ps). It was taken to the release run.

Scan shift into the SRAMs
-------------------------

Review case P3 had been argued and not tested. ``make test-scan-sram`` (CI) and ``make
test-scan-sram-full`` (``make signoff``) shift random bits through all 16 chains of the scan
netlist with the SRAM gates open, drop ``scan_en`` with the gates open, reset both domains and then
compare a frame with the model. On the release 1.2 database (scratch clone)::

    test-scan-sram: PASS in 152 s, seed 1: 16 chains shifted for 2434 clk_pix edges, 9154 raw and 2363 guide macro writes in the shift, 7 and 2 in 166 capture cycles, then reset at cycle 2700 (from .../6_final.odb)
    test-scan-sram-full: PASS in 2104 s, seed 1: 16 chains shifted for 2434 clk_pix edges, 9154 raw and 2363 guide macro writes in the shift, 7 and 2 in 166 capture cycles, then reset at cycle 2700 (from .../4_cts.odb)
    test-scan-sram-bad: PASS, the shifted GUIDE_WEIGHT reached the frame in 114 s:
    BENCH FAIL test=short cycle=5665: output data expected 250, got 239 (frame 0, output line 2, pixel 1)

The broken input keeps ``GUIDE_WEIGHT``'s programmed flops through ``rst_reg_n``. A missing reset
in the row buffers could not serve: a probe netlist that held about 1,100 of the raw and guide
buffers' pointer, enable and valid flops through reset still passed the short run, because each
is recomputed every cycle or loaded again at each line start. The short run also passes with
seeds 2 and 3. Not covered: one capture length (166 cycles), no binned frame after the shift, one
seed in CI, and the pixel chains shift at the bench's 0.909 ns period in a simulation without
cell delays beyond a 20 ps flop output delay, so the fall of ``scan_en`` is judged by timing
alone.

Release run
-----------

A fresh clone of commit 475bb6d with an empty ``build/`` and a copy of the customer's lock beside
it. ``make signoff`` ran at 8 threads for the flow and 14 jobs for the sign-off command, with
``--record``; the full-frame scan run ran beside the sign-off command. Then, on the same build and
commit, ``signoff run signoff/remosaic.toml --release``, ``make views``, ``make views-test-checks``
and ``make picture``. The flow repeated attempt 1 exactly (same tree step, repair and ECO lines).

====================================  ========  ==========
stage                                 ended     minutes
====================================  ========  ==========
start                                 22:05:21  0
synthesis                             22:05:49  0.5
floorplan, grid, scan flops           22:06:49  1.0
global placement, scan stitching      22:10:07  3.3
resizing, detailed placement          22:12:20  2.2
clock tree, tree balance, capture     22:14:53  2.6
delays and repair
global route and repair               22:23:15  8.4
detailed route, fill                  22:39:57  16.7
ECO (swaps, port round, hold)         22:49:34  9.6
final stage and GDS                   22:53:54  4.3
sign-off command and own checks       23:31:39  37.8
====================================  ========  ==========

The verdict block of ``make signoff`` (notes left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 20 s
    PASS  placement    4 of 4 items passed, 24 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  bench        14 of 14 items passed, 47 s
    PASS  crossings    6 of 6 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  parasitics   3 of 3 items passed, 61 s
    PASS  electrical   13 of 13 items passed, 61 s
    PASS  slack        36 of 36 items passed, 62 s
    PASS  corners      11 of 11 items passed, 62 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  macros       11 of 11 items passed, 129 s
    PASS  clocks       16 of 16 items passed, 138 s
    PASS  exceptions   3 of 3 items passed, 138 s
    PASS  constrained  19 of 19 items passed, 138 s
    PASS  sdc          21 of 21 items passed, 138 s
    PASS  gatesim      20 of 20 items passed, 155 s
    PASS  power        4 of 4 items passed, 171 s
    PASS  lvs          7 of 7 items passed, 196 s
    PASS  routing      7 of 7 items passed, 364 s
    PASS  mutants      2 of 2 items passed, 383 s
    PASS  ir           2 of 2 items passed, 404 s
    PASS  rtl          6 of 6 items passed, 525 s
    PASS  drc          3 of 3 items passed, 583 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS remosaic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS and every own check passed

Flow figures. Global route had no overflow (5.2 % of the resources used). Hold repair inserted
3,579 buffers after the tree and 16 after global route; the router left 1 marker, against a
``VSS`` stack of a full row, which the ECO stage took out. The ECO stage's swap session::

    before: setup WNS 56.3 ps, TNS 0.0 ps, hold WNS -1.9 ps, 1 slew misses
    before: pixel pins, setup +56.3 ps in, +122.7 ps out, hold +25.2 ps in, +72.6 ps out
    port registers after: capture worst -25.3 ps, launch worst -30.6 ps from the mean, 3 clock buffers one flavour faster
    swaps: 2 cells to a faster flavour, 0 to a slower one

and its hold step added 117 buffers and 1 slew buffer, leaving no router marker.

``make signoff`` took 1 h 26 min 18 s. The sign-off command took 12.9 min of its last stage, and
the full-frame scan run beside it 37.7 min::

    test-scan-sram-full: PASS in 2261 s, seed 1: 16 chains shifted for 2434 clk_pix edges, 9154 raw and 2363 guide macro writes in the shift, 7 and 2 in 166 capture cycles, then reset at cycle 2700 (from build/flow/results/asap7/remosaic/base/6_final.odb)

``signoff run --release`` on the same build ended ``SIGNOFF PASS remosaic: 29 passed`` at 23:43:04
(11.4 min), with ``record`` 18 of 18 (the figures that ``--record`` had just written, measured
again).

Timing, at 833 ps against release 1.2 at 909 ps:

===========  ====================  ====================  ===================  ===================
corner       setup ``func``        hold ``func``         setup ``shift``      hold ``shift``
===========  ====================  ====================  ===================  ===================
SS           +59.8 ps (+15.2)      +29.9 ps (+24.4)      +4.93 ns (+4.93)     +29.9 ps (+24.4)
TT           +135.7 ps (+192.2)    +18.8 ps (+16.6)      +5.03 ns             +18.8 ps (+16.6)
FF           +183.4 ps (+287.7)    +8.5 ps (+8.3)        +5.07 ns             +8.5 ps (+8.3)
===========  ====================  ====================  ===================  ===================

Worst path of each kind at SS (setup) and FF (hold), ``scripts/path_kinds.tcl`` with the sign-off
command's parasitics; before is the release 1.2 database timed at 833 ps, after the release run:

=======================  ================  ================  ================  ================
kind                     setup before      setup after       hold before       hold after
=======================  ================  ================  ================  ================
pixel inputs             -58.5 ps          +59.8 ps          +11.3 ps (scan)   over +15 ps
between gated trees      +12.4 ps          +81.3 ps          +9.6 ps           +8.5 ps
synchronous reset        +14.9 ps          +71.6 ps          over +15 ps       over +15 ps
other (guide builder)    over +30 ps       +60.7 ps          +10.7 ps          +8.5 ps
clock gate enables       over +30 ps       +89.7 ps          over +15 ps       over +15 ps
SRAM inputs              over +30 ps       over +100 ps      +8.3 ps           +9.7 ps
pixel outputs, SRAM      over +30 ps       over +100 ps      over +15 ps       over +15 ps
reads, refinement
=======================  ================  ================  ================  ================

Clock tree. ``clock_arrival_clk_pix_func_SS_ns`` is 619.2 ps (650.4 ps in release 1.2), with the
tree step's balance target at 677.7 ps (724.5 ps) now that no leaf hangs at the west edge. The
builder added 34 delay buffers (29) and 359 dummy loads (343); the tree step added 9 balance
buffers and 6 delay buffers in front of the pixel capture registers. Port register skew 27.6 ps
against 41.65 ps; clock pin slew 27.0 ps at TT. Hold buffers after the tree 3,579 (3,855), after
global route 16 (309), in the ECO stage 117 (73): the data paths pay for them, none sits on a pixel
input.

Power. ``power`` 69.85 mW on the run test=workload at 833 ps, mode ``func``, SS, 100 % of 123,177
pins annotated; goal 78 mW met.

===============  ===========================  ===========================
kind (mW)        release 1.2 (1.1 GHz)        release 1.3 (1.2 GHz)
===============  ===========================  ===========================
SRAMs            46.96                        47.54
clock            8.11                         8.82
sequential       8.13                         8.87
combinational    4.33                         4.62
total            67.53                        69.85
===============  ===========================  ===========================

By unit (``make power-by-unit``, Liberty power only, the 38 mW aside; 31.85 mW in all):

=================  ===========  ===========
unit (mW)          release 1.2  release 1.3
=================  ===========  ===========
``u_raw_buffer``   11.65        12.52
clock tree         7.96         8.65
``u_refine``       3.42         3.73
``u_guide_buffer`` 2.21         2.35
``u_window``       1.31         1.42
=================  ===========  ===========

The SRAMs' clocked share of cycles (``make sram-activity``) is within 0.2 points of the RTL's
access rates, as in release 1.2: raw macros 10.13 to 15.19 % (12.56 % on average), guide macros
3.43 %.

Drop. 2.39 % (15.1 mV) on ``VDD``, worst at ``clkbuf_leaf_36_u_refine.gated_clk`` (260.9, 132.0 um),
and 2.73 % (17.2 mV) on ``VSS``, worst at ``clkbuf_2_3__f_u_window.gated_clk`` (263.1, 158.8 um),
both near the middle of the block's height, against 3 %. SLVT 7.5 % of 36,546 instances (RVT
32,737, LVT 1,070, SLVT 2,739).

Views. ``make views`` on the same build passed every check in 2.9 min (23:43:04 to 23:45:58): the
models within 3 ps of the flat timing at SS, FF and TT, the standalone constraints within 0.32 ps
of the project's constraints and of the sign-off run, the clock insertion with the driving cell
equal to the command's ``clock_arrival`` (619.2 ps at SS, 356.1 ps at FF), and the feed currents
(110.9 mA on each net) against the workload power of 69.85 mW. ``make views-test-checks`` failed
every views check on its broken copy, and ``make picture`` drew ``doc/layout.png``. The port slack
table of the integration notes, which had still held release 1.0's figures, now holds this run's.

CI
--

``.ci/run`` in a clean clone, with ``HOME`` an empty folder and a bare ``PATH``, passed on the
release commit 475bb6d in 13 min 7 s (22:50:58 to 23:04:05, beside the release run's flow) and on
the records commit 8dea9d8 in 10 min 14 s (23:48:39 to 23:58:53). The short SRAM shift run and
its broken input take about 4 minutes of it.

Not done
--------

- No clock gate was split and no RTL changed: after repair at 833 ps no internal path failed, so
  no structural change had a gain to pay for it. The paths between the ungated and gated trees
  still share no clock path (+71.6 ps on the reset fanout at SS).
- Attempts 0 and 1 were built in scratch folders, and their ECO and final stages were started by
  hand (attempt 0's hold step twice); only the release run is a plain ``make signoff``.
- The SRAM shift test runs one seed and one capture length; see its section above.
