Release 1.5: the pixel clock on a shared trunk
==============================================

Release 1.5 is commit 58060c1, signed off on the release run (run 60): a fresh clone, an empty
``build/`` and the lock beside it, where ``make signoff`` ended ``SIGNOFF PASS remosaic: 28
passed`` with every own check passing, and ``--release``, ``make views`` and ``make
views-test-checks`` passed on the same build. This record holds the RTL gate copies, the trunk in
the flow, the tree-step runs that set its cells and clusters, the full builds that led to the
release (runs 54 to 59), the release run and the trial change.

Cause
-----

In release 1.4 every register tree parts from the others at the ``clk_pix`` port, because the
clock gates stand at the roots of their trees and the tree builder pads every other branch toward
the slowest one, the raw buffer's gated tree across the whole block width (Runs, release 1.4).
Insertion was 652.3 ps at SS with the driving cell, the pin drove 137 um of wire with no buffer
beside it, and hold repair added 5,324 buffers (4,099 after the tree, 1,111 after global route,
114 in the ECO stage), since two neighbouring registers behind different gates shared no clock
path and the derate fell on their whole insertion.

Structure built
---------------

- RTL (commits 94e9161, 9c902d9; Remosaic engine specification, Clock gate copies): each raw bank
  pair has its own copy of the raw gate, enabled from its group's reset stage; the raw writer and
  readers keep the raw gate; refine's output stages have a second copy. Thirteen register gates
  and the twenty SRAM gates, with the unit gates' enables, so no cycle changes. The bench (ten
  runs), coverage (100 %) and the SRAM clock test (raw 12.43 %, guide 3.38 % of ``workload``
  cycles, as release 1.4) pass on the new RTL. The mutant draw gives 28 of 30 killed and 17 of
  20 control mutants, against 18 of 20 before. The new survivors are ``refine.v:106`` (the output
  gate's enable term stuck at 1) and ``raw_bank_group.v:135`` (a read tag bit stuck at 1). They
  are listed misses, since the bench is locked.
- Root (``flow/pins.tcl``): a ``BUFx16f`` beside the ``clk_pix`` pin, FIRM before global
  placement, the pin net's only load.
- Trunk (``flow/trunk.tcl``, sourced before the tree builder): an H-tree of ``BUFx16f`` cells
  along the row 4 um below the raw macros' south edge, with hops of 81.0, 142.0, 49.7 and 24.8 um
  from the root to the eight channel taps ``clk_tap_m0`` to ``m7``. The centre column, guide area
  and south band east taps (``c``, ``s``, ``se``) are fed by matched branches, four hops of the
  same lengths found on a 2 um grid of free sites, within 0.3 um. No tap was made in the south
  band west, which holds 8 registers. All trunk cells are FIRM and ``dont_touch``, and the ECO
  stage's port round and swaps stop at names of the trunk and the taps.
- Each gate copy is placed at the tap that holds most of its registers. The ungated registers go
  to their region's tap, behind a ``BUFx4f`` branch buffer.
- Local trees are built by ``clock_tree_synthesis -clk_nets`` on the ungated branches and the
  gated nets, so the builder balances none against another.
- The SRAM gates are taken off before the tree. Each then joins its registers' tree on the
  branch to its nearest leaf buffer, starting one level above the leaves and going higher until
  the macro clock leads the tree's registers by 45 ps at FF. One level above gave leads of
  -18 to -46 ps at FF on the first trunk database (run 46).
- The balance step (``flow/cts.tcl``) first delays a tap's ungated branch toward its latest gate
  copy. It then delays each tap's shared branch, below the tap buffer, toward the latest tap,
  reading SS and FF.
- Spare flops keep their master through placement resizing (``flow/resize_post.tcl``). On the
  new RTL's placement the resizer widened ``spare_g35_dff_free_1`` over its FIRM neighbour, and
  detailed placement stopped with DPL-0033.

Attempts
--------

Run 46 built the trunk on the release 1.4 RTL (``build/flow-trunk``, 8 threads) to the tree step.
There all four unit gates stood at tap ``c``. The raw tree, across the block, set the balance
target, and every channel tap carried five to eight delay buffers for two to four registers.
The tree step held 6,801 hold buffers.

Run 47 built commit 5734071's flow on the release 1.5 RTL (``build/flow-t2``, 8 threads) to the
tree step. The figures below come from ``make clock-taps`` and ``make clock-parting`` with
``CLOCK_DB`` on its ``4_cts.odb``, with estimated parasitics and an ideal edge at the pin.

==============  ===========  ==========================  ==========================
tap             registers    tap buffer out, SS / FF     register mean, SS / FF
==============  ===========  ==========================  ==========================
``c``           2,965        223.3 / 135.4 ps            see gates below
``m0`` to m7    153 to 210   261.2 to 267.4 / 153.5 to   600.8 to 617.2 / 324.7 to
                             156.1 ps                    335.0 ps
``s``           1,152        224.6 / 136.1 ps            614.7 / 336.2 ps
``se``          973          225.0 / 136.3 ps            599.8 / 337.0 ps
==============  ===========  ==========================  ==========================

Under ``c`` the gate means at SS are 585.0 ps (window), 594.6 (row_select), 639.8 (refine) and
647.5 (ungated). The tap means span 599.8 to 617.2 ps at SS (17.4 ps) and 324.7 to 340.2 ps at
FF (15.5 ps).

- The tap check passes. No cell other than trunk buffers stands between the root and a tap, and
  the pin net has one load.
- The parting probe fails, with 5,381 registers beyond 150 ps. The worst within a tap is 374.1
  ps, at ``m6``, whose pair-0 registers spread into the centre column and ``m7``; the others are
  250 to 280 ps. The worst between sibling taps is 383 to 410 ps.
- 431,948 register pairs within 40 um straddle a higher branch, nearly all at ``clk_pix_root``.
  516 of them have a path between them, and the least hold slack among those is +20.2 ps at FF.
- The SRAM lead at FF is 49.7 to 50.9 ps on the guide macros and 17.6 to 33.3 ps on the raw
  macros. The lead loop stopped on the raw gates' tree roots, three levels up, so the raw macros
  cannot reach 45 ps from their own local trees.
- The step inserted 3,744 hold buffers (release 1.4: 4,099), 82 delay buffers on the taps'
  branches and 376 dummy loads, with 647 clock buffers in all.

The trunk itself costs 223 to 267 ps at SS before any local tree. The local trees then add 340
to 420 ps, and the balance step raises every tap to the latest. Insertion therefore stays near
610 ps from an ideal edge, against the 500 ps target with the driving cell. The next attempt
must shorten the local trees and the trunk. The builder's ``BUFx24``-only trees with sink
clustering went 3 to 4 levels deep. A second tap for the centre column (2,965 registers) and
gate copies placed at their registers' centroid, as ``m6`` shows, are also needed.

Run 47 continued to global route (``do-5_1_grt``, 525 s). The route had no overflow and used
4.86 % of the resources (M7 0.09 %). Setup repair at a 50 ps margin went from -111.3 ps to
+51.9 ps, and hold repair at a 20 ps margin inserted 616 buffers and ended at +20.0 ps. That
makes 4,360 hold buffers through global route, against 5,210 for release 1.4 at the same point.
The database was built with the trunk nets named as their cells. Commit 2b15587 renamed them
``<cell>_net``, since a net and a cell of one name stop the scan netlist from building.

Run 47 was then routed (``do-5_2_route``, 0 violations after 17 iterations) and put through the
ECO stage's commands (15:45 to 15:56), but not finished or signed off. On the ECO stage's
extraction:

- The stage began at setup WNS 17.0 ps at SS and hold WNS -43.2 ps, with 198 slew misses.
- The port round (9 clock buffers one flavour faster, none above a tap) left port register
  skew within -48.1 ps, against the 41.65 ps limit. The 48.1 ps is a capture register early
  against the mean, so it is open.
- The hold step inserted 184 buffers and 196 slew buffers, and left 0 router markers.
- Before the new nets had parasitics, it read setup +25.7 ps and hold -5.3 ps at FF.

The slew buffers stand on the ``clk_reg`` registers' clock pins. ``clk_reg`` was not in the tree
builder's net list, so its 196 registers got no tree. Commit 765df83 adds it. A tree step
on the same placement then built the ``clk_reg`` tree and gave the same tap figures. Hold buffers
through the ECO stage come to 4,544 (3,744 + 616 + 184), against 5,324 for release 1.4 and the
2,700 target.

CI (``.ci/run`` on a clean clone with an empty HOME) passed at 2b15587 in 811 s and at 8316001
in 801 s. It failed at
5734071 in the scan SRAM test, on the net named as its cell.

Hold buffers by stage and kind on release 1.4 (``make hold-buffers HOLD_RESULTS=`` on the
release build), by what each chain of hold buffers ends on:

=============================  ==============  ===================  =========  =======
chain ends on                  after the tree  after global route   ECO stage  total
=============================  ==============  ===================  =========  =======
SRAM data pins only            605             32                   43         680
SRAM data pins and logic       255             0                    0          255
scan inputs only               1,213           322                  12         1,547
scan inputs and logic          206             65                   0          271
flop data pins                 64              10                   59         133
logic cells only               1,756           682                  0          2,438
total                          4,099           1,111                114        5,324
=============================  ==============  ===================  =========  =======

The stage totals equal the release 1.4 record. By this count, 1,806 of the 5,210 tree and
global-route buffers reach a scan input (315 at spare flops). The release 1.4 record gives 1,607
(309), and the script behind that figure was not kept, so the two counts are not comparable.

Runs 48 to 53 rebuilt the tree step on run 47's placement (4 threads each, side by side), to find
where the 600 ps went. The clock path of run 47's latest ``refine`` register read, at SS::

    clk_pix_root/Y       (BUFx16f_ASAP7_75t_R)    31.0
    clk_trunk_c_0/Y      (BUFx16f_ASAP7_75t_R)    58.3
    clk_trunk_c_1/Y      (BUFx16f_ASAP7_75t_R)    61.8
    clk_trunk_c_2/Y      (BUFx16f_ASAP7_75t_R)    32.5
    clk_tap_c/Y          (BUFx16f_ASAP7_75t_R)    25.0
    clk_tap_c_delay_5..0 (BUFx4f_ASAP7_75t_R)    165.4   six balance buffers
    u_refine.u_clock_gate.u_icg/GCLK (ICGx2)      52.2
    four BUFx24 levels of the local tree         171.8   fanouts 2, 4, 10, 7

and an ungated register under tap ``s`` passed a ``BUFx4f`` branch buffer driving 35 fF at 143 ps
of slew. Each run changed one cause:

===  ==========================================================  ================  =============  ===========
run  change                                                      tap means, SS     SRAM lead, SS  hold bufs
===  ==========================================================  ================  =============  ===========
47   first trunk, all RVT, builder defaults                      599.8 to 617.2    (FF 17.6)      3,744
48   trunk SLVT, ungated branch buffers ``BUFx16f`` LVT          507.9 to 523.8    17.6 to 60.7   2,217
49   and gate copies ``ICGx4`` LVT, tree buffers LVT             ..                ..             2,779
50   and clusters of up to 30 sinks within 60 um                 ..                ..             2,670
51   and clusters of up to 40 sinks within 80 um                 387.0 to 419.4    -21.5 to 2.9   2,553
52   and SRAM gates ``ICGx4`` LVT, joining up to their tree's    344.8 to 387.0    66.9 to 108.4  992
     gate input
53   as 52, clusters of up to 30 sinks within 60 um              347.4 to 388.7    67.0 to 113.5  1,011
===  ==========================================================  ================  =============  ===========

(".." where the probes were not run; the flow log gave the hold buffer count.) The faster gates and
trees of runs 49 to 51 left the RVT SRAM gates behind their registers, and run 51 put 511 hold
buffers on SRAM data pins. In run 52 the SRAM gates are LVT too and may join the net that feeds
their tree's gate copy, beside it, which gave leads of 40 to 76 ps at FF and no hold buffer on an
SRAM pin. Its 992 tree-step hold buffers end on scan inputs (744 alone, 41 with logic), flop data
pins (50) and logic (157). The taps' shared branches took 9 delay buffers (run 47: 82) and the
builder 124 dummy loads (376). Run 52 is the flow at a7d29ea. Its parting probe still fails: 153
to 198 ps within a tap and 225 to 243 ps between sibling taps, with 3,913 registers beyond 150 ps.
From a tap, a register's clock passes the balance buffers, a gate copy or the ungated branch
buffer and at least two tree levels, about 40 to 50 ps each at SS, and between sibling taps the
tap buffer as well. The pixel output launch registers stood 21 ps after the mean at SS and the
capture registers up to 30 ps after it (``scripts/port_skew.tcl`` on the tree database).

Run 54 was the first release run: a fresh clone of fcbcb88 with an empty ``build/`` and the lock
beside it (``make signoff``, 8 threads for the flow, 14 sign-off jobs). Its first attempt at
a7d29ea had stopped in the ECO stage: detailed routing in the hold step found no access point
for ``u_refine.far_magnitude[3][1]$_DFF_P_/SE`` (DRT-1231), and the retry could not find that
instance, because ``flow/access_rip.tcl`` read the router's pin names as a Tcl list and dropped
their escaped brackets (fixed at 6fbf242). At fcbcb88 the hold step routed on its third try, with
the nets of two such ``SE`` pins ripped up, and left no marker. The sign-off command ended::

    FAIL  equiv        4 of 6 items passed
    FAIL  clocks       14 of 16 items passed
    FAIL  rtl          4 of 6 items passed
    SIGNOFF FAIL remosaic (not signed off): 25 passed; failed: equiv, rtl, clocks; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

- ``equiv`` and ``rtl``: "16 of 1404 macro inputs differ", the raw macros' ``clk`` pins. The
  SRAM gate join had taken the raw SRAM gates above their pair gate copy, onto the tap's net, so
  the macros' clocks no longer carried the pair gate's enable. That is a change of function, and
  the raw SRAM gates now stop at their pair gate's output (878978b).
- ``clocks``: "71.894 ps (at most 60), spare_r08_dff_free/CLK; 15 of 6729 pins over" at TT. Two
  ungated registers of tap ``m3`` stood 110 um and 100 um from the tree buffer that drove them
  (the channel taps' few ungated registers are spread along the channel), and a raw leaf of 40
  sinks reached 65.2 ps. A tree buffer is now copied beside sinks over 40 um from it, and the
  clusters are held to 30 sinks within 60 um (878978b).

Everything else passed, with setup +72.7 ps at SS and hold +8.2 ps at FF, port register skew 34.2
ps, ``clk_pix`` insertion 369.3 ps at SS with the driving cell (release 1.4: 652.3), clock power
7.6 mW (9.58) of 68.4 mW, and 1,748 hold buffers (992 after the tree, 715 after global route, 41
in the ECO stage). The writer-to-bank hold at FF (``scripts/writer_bank_hold.tcl``) was +9.6 ps
at worst over 657 endpoints, median +60.0 ps. The run was stopped during its own checks.

Run 55 built the tree step of 878978b on run 47's placement. The raw SRAM gates lead their
registers by 12.1 to 35.4 ps at FF from their pair gate's output, the guide gates by 42.4 to 46.3
ps, 19 tree buffers were copied beside far sinks, no clock pin was over 60 ps at TT on estimated
wires, and the tree step inserted 1,294 hold buffers.

Run 56 was the second release run, a fresh clone of 878978b. The tree step inserted 1,294 hold
buffers, global route 665 and the ECO stage 27, whose hold step again met DRT-1231 on two ``SE``
pins and routed on its third try. The sign-off command passed ``equiv``, ``rtl`` and the clock
slew this time, but not the port skew::

    FAIL  clocks       15 of 16 items passed, 117 s
            fail port_skew/func/SS/clk_pix: 0.04182 ns (at most 0.04165),
            u_sync_rst_pix.sync_first$_DFF_P_/CLK at 0.4305, mean 0.3887; 1 of 60 port registers over

The reset synchronizer's first flop is a port register for the sign-off command, but the ECO
stage's port round left out the reset pins, so nothing moved it. It hangs on tap ``m1``'s ungated
branch, delayed to meet that tap's gate copy. The run was stopped after 28 checks. At 3acf331 the
port round counts the synchronizers' first flops as capture registers, and the access-fault retry
allows five tries, since both builds needed three.

Run 57 continued run 56's clone, fast-forwarded to 3acf331, so that ``make signoff`` rebuilt the
ECO stage and everything after it (the stages before had the same inputs). The hold step again
routed on its third try. The port round now looked for the reset pins' registers, but it still
counted 30 capture registers, and the synchronizer's flop did not move::

    FAIL  clocks       15 of 16 items passed, 121 s
            fail port_skew/func/SS/clk_pix: 0.04182 ns (at most 0.04165),
            u_sync_rst_pix.sync_first$_DFF_P_/CLK at 0.4305, mean 0.3887; 1 of 60 port registers over
    SIGNOFF FAIL remosaic (not signed off): 27 passed; failed: clocks; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Why the round missed that flop was not found in this session. The flop hangs on tap ``m1``'s
ungated branch, below the branch buffer and the balance buffers that the round may not change.
Every other check passed, ``equiv`` and ``rtl`` included. The own checks were stopped when a
mistaken kill took down the ``make signoff`` shell during the full-frame scan run, so they did not
finish on this build, and ``make views`` did not run.

===================================================  =====================  ================
figure (sign-off, ``func``, 833 ps)                  release 1.4            run 57
===================================================  =====================  ================
``clk_pix`` insertion at SS / TT / FF, driving cell  652.3 / 467.0 / 361.2  388.7 / 300.9 /
                                                                            253.9 ps
clock pin slew at TT (at most 60 ps)                 27.6 ps                51.2 ps
port register skew (at most 41.65 ps)                22.7 ps                41.8 ps (FAIL)
setup at SS / TT / FF                                +55.3 / +165.9 /       +47.2 / +173.2 /
                                                     +208.2 ps              +214.9 ps
hold at SS / TT / FF                                 +27.2 / +18.4 / +8.4   +28.4 / +19.1 /
                                                                            +8.7 ps
power (workload, SS)                                 70.75 mW               69.8 mW
clock power                                          9.58 mW                8.8 mW
sequential / combinational / SRAM power              8.97 / 4.66 / 47.54    9.0 / 4.4 / 47.5
static drop                                          2.78 %                 2.3 %
hold buffers, tree / global route / ECO stage        4,099 / 1,111 / 114    1,294 / 665 / 27
placed cells                                         37,792                 34,405
synthesized cells (logic)                            29,465 (27,292)        29,321 (27,186)
wire length                                          309,429 um             279,110 um
===================================================  =====================  ================

The clock picture (``doc/clock.png``, ``make clock-picture``) is run 57's final database.

Run 58 rebuilt 35f9f8a's flow in the working checkout (8 threads, empty ``build/``), to read the
ECO stage's port round on run 57's inputs. The build repeated run 57 up to the ECO stage, whose
report gave, at SS on the stage's own extraction::

    port registers round 1, mean arrival 423.9 ps at the slow corner: 30 capture registers,
        worst +53.4 ps, 5 over 36 ps late; 30 launch registers, worst +50.2 ps, 18 over 30 ps late
    port registers round 2, mean arrival 422.8 ps at the slow corner: 30 capture registers,
        worst +42.8 ps, 1 over 36 ps late; 30 launch registers, worst +35.9 ps, 16 over 30 ps late
    port registers round 2: no clock buffer above the late registers can be made faster
        (clkbuf_far_9, clkbuf_0_clk_tap_m1_free_net, ...)

The worst capture register is ``u_sync_rst_pix.sync_first``. The timing search had found it in
run 57 too, and the round had made its two tree buffers SLVT, from +53.4 to +42.8 ps, so the run 57
reading above that the round did not move it was wrong: the round moved it and could go no
further. The flop stands beside ``rst_pix_n`` at (83.1, 0.3) um, in the south band west, which
has no tap, so it hangs on tap ``m1``'s ungated tree through a copy of a tree buffer
(``clkbuf_far_9``, beside it) at the end of 115 um of wire from ``clkbuf_0_clk_tap_m1_free_net``
(76.2, 115.8 um), below the four balance buffers of ``m1``'s ungated branch. Its input path is
bounded with ``-ignore_clock_latency`` and has no hold relation, so an earlier clock costs it
nothing. At 01163b4 the ECO stage makes that flop's own clock path faster, one buffer and one
flavour at a time, nearest first, up to the tap's ungated branch buffer, until the flop is within
30 ps of the mean. Rebuilt from the routed database of run 58, three swaps (``m1``'s first ungated
delay buffer to SLVT, its second to LVT) took it to +28.1 ps, and setup (+42.9 ps) and hold at
the stage were unchanged::

    reset register u_sync_rst_pix.sync_first$_DFF_P_/CLK: +28.1 ps from the mean at the slow corner
    reset registers: 3 clock buffers one flavour faster

``signoff run --only clocks`` on run 58's final database then passed (16 of 16 items). Port
register skew was 38.23 ps at SS (``g_group_reset[0].u_reset_stage.reset_out``), 36.46 at TT and
38.46 at FF (``u_pix_output.pix_out_frame_start``), against 41.65 ps. Clock pin slew was 51.2 ps at
TT and ``clk_pix`` insertion 388.7 ps at SS with the driving cell, as in run 57.

Run 59, a fresh clone of fd0dec1 (the reset register held to 20 ps by the round's own reach), was
stopped in its tree step once run 58 showed that the round could not reach further.

Release run
-----------

Run 60 is the release run: a fresh clone of commit 58060c1 with an empty ``build/`` and a copy of
the customer's lock beside it (23:59:52). At that one commit, on that one build: ``make signoff``
(8 threads for the flow, 14 jobs for the sign-off command, with ``--record``), then ``signoff run
signoff/remosaic.toml --release`` beside ``make views``, then ``make views-test-checks``, ``make
picture`` and ``make clock-picture``. Once the final database stood, ``make base-digest`` wrote
the release 1.5 digest, which was copied to ``eco/base_layers.digest`` of that clone, and the trial
change was copied into ``eco/trial/`` there (untracked) and built and signed off with ``make
change-signoff CHANGE=trial`` beside the own checks (Trial change, below). Run 58, in the working
checkout, had run 60's flow inputs and gave the same ECO report, clock figures, tap table and
parting figures. Stages overlapped with run 58's ECO stage and with the trial change, so the
times below are longer than on an idle machine.

====================================  ========  ==========
stage                                 ended     minutes
====================================  ========  ==========
start (58060c1)                       23:59:52  0
synthesis                             00:00:36  0.7
floorplan, grid, scan flops           00:01:45  1.2
global placement, scan stitching,     00:06:59  5.2
spare groups
resizing, detailed placement          00:10:22  3.4
trunk, clock tree, balance, repair    00:19:46  9.4
global route, detailed route, fill    00:49:49  30.1
ECO (swaps, port round, reset         01:12:35  22.8
register, hold; routed on the third
try)
final stage and GDS                   01:17:35  5.0
sign-off command                      01:31:48  14.2
own checks, full-frame scan run       02:14:40  42.9 (scan run 3,416 s)
``make views``                        02:17:54  3.2
``make views-test-checks``            02:18:20  0.4
``--release``, beside the views       02:34:33  19.9
====================================  ========  ==========

The verdict block of ``make signoff`` (notes left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  bench        14 of 14 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  crossings    6 of 6 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  parasitics   3 of 3 items passed, 93 s
    PASS  electrical   13 of 13 items passed, 95 s
    PASS  slack        36 of 36 items passed, 96 s
    PASS  corners      11 of 11 items passed, 96 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  macros       11 of 11 items passed, 159 s
    PASS  constrained  19 of 19 items passed, 180 s
    PASS  clocks       16 of 16 items passed, 180 s
    PASS  exceptions   3 of 3 items passed, 180 s
    PASS  sdc          21 of 21 items passed, 180 s
    PASS  power        4 of 4 items passed, 253 s
    PASS  gatesim      20 of 20 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 277 s
    PASS  routing      7 of 7 items passed, 552 s
    PASS  ir           2 of 2 items passed, 605 s
    PASS  mutants      2 of 2 items passed, 637 s
    PASS  rtl          6 of 6 items passed, 802 s
    PASS  drc          3 of 3 items passed, 849 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS remosaic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks all passed: ``signoff: SIGNOFF PASS and every own check passed``. Among them: floorplan (utilization 52.5 %, M6 and
M7 grid shares 17.8 % and 24.4 %, 16 chains over 6,729 scan flops), Vt (SLVT 8.1 % of 34,405),
GDS layers and TSV field, four-state (6,989 ``clk_pix`` and 636 ``clk_reg`` edges), scan shift
(and the cut chain 7 found), the SRAM clock watch, the gate watch, spare reach (51 groups, at most
34.0 um), spare map, base-layer digest, the tap table at SS and FF, hold buffers (2,351 against at
most 2,700), every check on its broken input, and the full-frame scan run:

    test-scan-sram-full: PASS in 3416 s, seed 1: 16 chains shifted for 2500 clk_pix edges, 9389 raw
    and 2349 guide macro writes in the shift, 6 and 0 in 100 capture cycles, then reset at cycle 2700

The parting probe ran as a listed target and printed ``clock-parting: TARGET MISSED (listed, not a
pass): 3945 registers part beyond 150 ps``. ``--release`` on the same build ended ``SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
``make views`` passed every check, and ``make views-test-checks`` saw every views check fail on
its broken copy. The base-layer digest of this build is committed as ``eco/base_layers.digest``,
and the sign-off rows of ``remosaic`` and ``remosaic-trial`` in ``runs/signoff.csv``.

Release 1.5 against release 1.4, from the two release runs (sign-off, mode ``func``, 833 ps,
unless noted):

===================================================  ========================  ========================
figure                                               release 1.4 (8798dac)     release 1.5 (58060c1)
===================================================  ========================  ========================
``clk_pix`` pin transition at SS, driving cell       155.0 ps                  23.6 ps (views)
``clk_pix`` insertion at SS / TT / FF, driving cell  652.3 / 467.0 / 361.2 ps  388.7 / 300.9 / 253.9 ps
delay cells between the root and a tap               (no trunk)                none
parting under one tap or sibling taps, at most 150   (no taps)                 3,945 registers beyond,
ps                                                                             up to 226.2 ps in a tap,
                                                                               248.4 ps between
                                                                               siblings (missed)
hold buffers, tree / global route / ECO stage        4,099 / 1,111 / 114       1,294 / 1,030 / 27
(``make hold-buffers``; flow logs for 1.4)           (5,324)                   (2,351; flow logs
                                                                               1,294 / 665 / 27)
clock power (workload)                               9.58 mW                   8.83 mW
tree levels, pin to register clock pin               (not counted)             9 to 13 cells
clock tree cells                                     (not counted)             root, 16 trunk, 11
                                                                               tap, 11 ungated branch,
                                                                               403 tree buffers, 33
                                                                               ICG
balance delay buffers and dummy loads                43 and 365 at the tree    17 on taps' shared
                                                     step (specification,      branches, 28 on ungated
                                                     Clock gate copies)        branches, 139 dummy
                                                                               loads
setup at SS / TT / FF                                +55.3 / +165.9 / +208.2   +47.2 / +173.2 / +214.9
                                                     ps                        ps
hold at SS / TT / FF                                 +27.2 / +18.4 / +8.4 ps   +28.4 / +19.1 / +8.7 ps
worst setup path, SS                                 (Runs, release 1.4)       ``u_guide_interp.middle_
                                                                               record[1]`` to
                                                                               ``row_sum[13]``
worst hold path, FF                                  (Runs, release 1.4)       raw group 1 input
                                                                               register to the bank 0
                                                                               macro's ``wd_in[35]``
port register skew (at most 41.65 ps)                22.7 ps                   38.5 ps (FF)
clock pin slew at TT (at most 60 ps)                 27.6 ps                   51.2 ps
power, workload at SS (at most 78 mW)                70.75 mW                  69.76 mW
sequential / combinational / SRAM power              8.97 / 4.66 / 47.54 mW    8.98 / 4.42 / 47.53 mW
static drop, VDD / VSS (at most 3 %)                 2.44 / 2.78 %             2.21 / 2.31 %
SLVT share (at most 35 %)                            7.3 % of 37,792           8.1 % of 34,405
synthesized cells (logic)                            29,465 (27,292)           29,321 (27,186)
placed cells                                         37,792                    34,405
spare groups, cells, reach                           49, 656, 34.1 um          51, 688, 34.0 um
scan flops in 16 chains, chain lengths               6,711; 430 to 449, 196    6,729; 429 to 451, 196
wire length                                          309,429 um                279,110 um
===================================================  ========================  ========================

The tap table on the final extraction (``make clock-taps``, ideal edge at the pin, midway between
early and late arrival):

====  =========  ======================  ======================  ===================
tap   registers  tap buffer, SS / FF     register mean, SS / FF  registers at SS
====  =========  ======================  ======================  ===================
c     2,965      147.5 / 111.4 ps        367.7 / 240.7 ps        341.7 to 404.1 ps
m0    154        189.6 / 144.7 ps        410.5 / 275.7 ps        407.9 to 417.3 ps
m1    207        189.6 / 144.7 ps        405.8 / 273.8 ps        393.4 to 419.1 ps
m2    155        193.0 / 147.3 ps        415.7 / 279.7 ps        413.4 to 421.2 ps
m3    210        191.6 / 146.1 ps        394.6 / 265.2 ps        373.6 to 401.1 ps
m4    206        183.5 / 138.4 ps        381.1 / 255.9 ps        346.2 to 404.8 ps
m5    153        182.4 / 137.3 ps        391.8 / 260.5 ps        389.4 to 403.9 ps
m6    204        182.5 / 136.7 ps        385.0 / 269.1 ps        366.5 to 408.7 ps
m7    154        179.3 / 134.9 ps        397.9 / 263.9 ps        394.7 to 407.1 ps
s     1,152      139.3 / 103.5 ps        365.3 / 228.5 ps        355.7 to 374.4 ps
se    973        170.7 / 131.5 ps        402.8 / 273.9 ps        379.0 to 420.9 ps
====  =========  ======================  ======================  ===================

Only trunk buffers stand above each tap, and the pin net has one load (``clk_pix_root/A``). The
SRAM clocks lead their trees' registers at FF by 15.0 to 39.9 ps over the 20 macros, the raw
macros the least, since their gates stop at the pair gate copy's output.

The parting probe (``make clock-parting``) on the final extraction: the worst parting within a tap
is 96.6 ps (``s``) to 226.2 ps (``m6``, at the tap buffer), and between sibling channel taps 243.5
to 248.4 ps, with 3,945 registers beyond 150 ps. Of the 432,142 register pairs within 40 um under
taps that are not siblings, 517 have a timing path between them, and none has negative hold slack
at FF.

Hold buffers by stage and by what each chain ends on (``make hold-buffers``)::

    chain ends on             after the tree  after global route  ECO stage   total
    SRAM data pins only                    0                   0          1       1
    SRAM data pins and logic               0                   0          0       0
    scan inputs only                     801                 332          6   1,139
    scan inputs and logic                 59                  97          0     156
    flip-flop data pins                   44                  98         20     162
    logic cells only                     390                 503          0     893
    total                              1,294               1,030         27   2,351

The script counts 1,030 buffers from global route, where the flow log reports 665 hold buffers
for that stage. The difference was not analysed, and the target is judged on the script's larger
count. Release 1.4's stage totals by the same script equal its record (4,099, 1,111 and 114).

Trial change
------------

Carried from release 1.4 (Runs, release 1.4, Trial change) and signed off once in full on the
release run's database. Specification (T1): a valid gap (``STATUS`` bit 1, ``VALID_GAP``) is
reported for full-resolution frames only. The RTL and bench patches are release 1.4's and applied
unchanged to the release 1.5 sources. The spares come from the release 1.5 spare map: group g14,
whose gated flop is behind ``row_select``'s gate copy, is the nearer of the two groups with such a
flop, 98.6 um from ``valid_gap`` and 117.8 um from the status register, beyond the groups' 40 um
reach of one register (the change joins two units), with its delay cell and inverter.

The RTL patch (``eco/trial/rtl.patch``)::

    diff -ru a/rtl/remosaic.v b/rtl/remosaic.v
    --- a/rtl/remosaic.v
    +++ b/rtl/remosaic.v
    @@ -89,6 +89,7 @@
     wire begin_flush_line;
     wire short_line;
     wire valid_gap;
    +wire valid_gap_full;
     wire long_line;
     wire stream_valid;
     wire stream_write;
    @@ -164,7 +165,7 @@
         .first_line_done(first_line_done),
         .first_line_fault(first_line_fault),
         .short_line(short_line),
    -    .valid_gap(valid_gap),
    +    .valid_gap(valid_gap_full),
         .long_line(long_line),
         .begin_line(begin_line),
         .begin_first_line(begin_first_line),
    @@ -234,8 +235,10 @@
         .frame_rows(frame_rows),
         .frame_ended(frame_ended),
         .slot_pixels(slot_pixels),
    +    .gap_in(valid_gap),
         .slot_needed(slot_needed),
    -    .row_pixels(row_pixels)
    +    .row_pixels(row_pixels),
    +    .gap_full(valid_gap_full)
     );

     window #(
    diff -ru a/rtl/row_select.v b/rtl/row_select.v
    --- a/rtl/row_select.v
    +++ b/rtl/row_select.v
    @@ -9,8 +9,10 @@
         input      [13:0] frame_rows,
         input             frame_ended,
         input      [119:0] slot_pixels,
    +    input             gap_in,
         output reg [11:0] slot_needed,
    -    output reg [89:0] row_pixels
    +    output reg [89:0] row_pixels,
    +    output reg        gap_full
     );

         function [1:0] residue3;
    @@ -43,6 +45,12 @@
             .gated_clk(gated_clk)
         );

    +    // A valid gap is reported for full-resolution frames only: the event passes a register behind
    +    // this unit's clock gate, which is shut for binned frames and open through reset.
    +    always @(posedge gated_clk) begin
    +        gap_full <= gap_in;
    +    end
    +
         // row div 4 mod 3, one residue per nibble
         wire [5:0] row_residue = {residue3(stream_row[13:10]), residue3(stream_row[9:6]), residue3(stream_row[5:2])};

The bench patch (``eco/trial/tb.patch``)::

    diff -ru a/model/remosaic.py b/model/remosaic.py
    --- a/model/remosaic.py
    +++ b/model/remosaic.py
    @@ -606,6 +606,7 @@
         def __init__(self, case):
             self.case = case
             self.events = []
    +        self.gap_events = []
             self.frames = []
             self.drops = []
             self.frame_counts = []
    @@ -826,7 +827,8 @@
                 self.drop(cycle, "FIRST_LINE", frame)
                 return
             if frame.column < frame.length:
    -            self.event(cycle, "VALID_GAP")
    +            # reported for full-resolution frames only, once the frame's settings are known
    +            self.gap_events.append((cycle, frame))
                 self.complete_line(frame)

         def frame_end(self, cycle):
    @@ -985,6 +987,12 @@
             for frame in self.pixels.frames:
                 frame.options, frame.numbers = self.options_at(staging, frame.start)

    +        for cycle, frame in self.pixels.gap_events:
    +            binned = {settings.binned for settings, _ in frame.options}
    +            if len(binned) != 1:
    +                raise CaseError("%s: a valid gap at cycle %d in a frame whose binning is not known" % (case.name, cycle))
    +            if not binned.pop():
    +                self.pixels.events.append((cycle, STATUS_BITS.index("VALID_GAP")))
             for cycle, bit in self.pixels.events:
                 status[bit].change(cycle, cycle + STATUS_LATENCY, 1)
             reset_windows = [(op["low"], op["high"], op) for op in reg_resets]
    diff -ru a/tests/cases/runs/binning.run b/tests/cases/runs/binning.run
    --- a/tests/cases/runs/binning.run
    +++ b/tests/cases/runs/binning.run
    @@ -14,7 +14,9 @@

     write CONTROL 0x3 at=+7000
     commit
    +# a valid gap in a binned frame, which is not reported
     frame at=+(spacing-7000) lines=16 length=256 period=period key=2
    +  row 5 count=100 gap=10:156
     end

     write CONTROL 0x5 at=+7000

The edit script (``eco/trial/edits.tcl``)::

    # Trial change T1: a valid gap is reported for full-resolution frames only. The valid_gap event of
    # pix_input reaches row_sequencer's STATUS bit 1 register through a spare flop behind row_select's
    # clock gate, which is shut for binned frames (rtl.patch: row_select.gap_full).
    set source [cell {u_pix_input.valid_gap$_SDFF_PP0_}]
    set event [cell {u_row_sequencer.status_events\[1\]$_SDFF_PP0_}]
    # the gate in front of the event register that reads the inverted valid_gap
    set gap_inverted [pin_net $source QN]
    set reader [driver [pin_net $event D]]
    set reader_pin [pin_on $reader $gap_inverted]

    # Group g14's gated flop is behind row_select's clock gate: of the two groups whose gated flop is,
    # g14 is the nearer, 98.6 um from valid_gap and 117.8 um from the status register, beyond the
    # groups' 40 um reach of a register. The reach serves a change beside one register; this one joins
    # two units, and the new wires' timing is read after routing.
    set flop [spare g14 dff_gated]
    set invert [spare g14 inv_0]
    set delay [spare g14 hb_0]

    # valid_gap, true, through a delay cell (hold from the ungated tree into the gated one) to the flop
    attach $invert A $gap_inverted
    attach $invert Y [new_net gap]
    attach $delay A [net change_gap]
    attach $delay Y [new_net gap_delayed]
    attach $flop D [net change_gap_delayed]
    # the flop's inverted output takes the place of valid_gap's at the event register's gate; it
    # keeps driving the next scan stage
    attach $reader $reader_pin [pin_net $flop QN]

Build, in the release run's clone at 58060c1 once its final database was written (01:17:39):
``make base-digest``, its digest copied to ``eco/base_layers.digest`` there, and ``make
change-signoff CHANGE=trial``. The patched RTL synthesized to 29,332 cells (the release's RTL to
29,321). The rebuilt base matched the digest (``PASS: the base layers of ... match
eco/base_layers.digest (253790 instances)``). The edits, as ``flow/change.tcl`` logged them::

    change: spare_g14_inv_0/A from spare_g14_lo to _01331_
    change: spare_g14_inv_0/Y from no net to change_gap
    change: spare_g14_hb_0/A from spare_g14_lo to change_gap
    change: spare_g14_hb_0/Y from no net to change_gap_delayed
    change: spare_g14_dff_gated/D from spare_g14_lo to change_gap_delayed
    change: _42666_/A from _01331_ to spare_g14_dff_gated_scan
    change: spares taken: spare_g14_dff_gated spare_g14_hb_0 spare_g14_inv_0
    change: cells: 253790, as in the base

The 5 changed nets and the 230 nets with a non-default rule or a port were routed again, the
router left no marker, and every changed net has wires. The new paths after routing, extracted:

====================================  ========================  =================================
nets                                  SS setup                  FF hold
====================================  ========================  =================================
``_01331_``, ``change_gap``,          +366.4 ps (spare flop D)  +57.9 ps (scan SI), +99.8 ps
``change_gap_delayed``                                          (spare flop D)
``spare_g14_dff_gated_scan``          +491.9 ps (``STATUS`` 1)  +57.2 ps (``STATUS`` 1)
====================================  ========================  =================================

Sign-off (``signoff run signoff/change.toml -D change=trial``, 14 jobs, ``--record``): ``SIGNOFF
PASS remosaic-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, with
``frozen`` passing (base layers, pins and outline: 0 changes), setup +47.3 ps at SS and hold +8.7
ps at FF, as in the release, and 69.76 mW. The trial stays a record and is not in ``eco/``.

CI
--

``.ci/run`` on a clean clone with HOME an empty folder and a bare ``PATH`` passed on 6b06e01, the
release 1.5 documents after the release commit, in 991 s (02:43:16 to 02:59:47), beside no other
run, and on f87a230, which records it, in 939 s (03:04:45 to 03:20:24). It now includes the gate
watch and its broken copy.

Open and listed
---------------

- The parting target is missed and listed (above). Three arrangements of the trunk's cells and
  clusters missed it (runs 47, 52 and 54); what limits it is the clock path below a tap: the
  balance buffers, a gate copy or the ungated branch buffer and at least two tree levels, about
  40 to 50 ps each at SS, and between sibling taps the tap buffer as well.
- The raw SRAM clocks lead their registers by less than 45 ps at FF (15.0 ps at least), since a
  raw gate may not join above its pair gate copy. Hold on the macro inputs is met (one hold
  buffer on an SRAM data pin).
- The ECO stage's hold step met DRT-1231 on ``SE`` pins in every release 1.5 build (runs 54, 56,
  57, 58 and 60) and routed on its third try. Why those pins lose their access point was not
  found.
- ``make sim-icarus`` reports every run as failed, although each log ends ``BENCH PASS``: the
  installed Icarus prints ``$finish called`` after it, and the locked bench make file reads the
  last line. A listed miss.
- Five mutants of the sign-off draw survive the locked bench (``tests/cases/README.rst``).
  ``refine.v:106`` is caught by the own gate watch; ``raw_bank_group.v:135`` shows at no port and
  no clock.
