Closure: tree balance, scan order, port registers, grid halo and hold buffers by ECO
===================================================================================

The second routed database (``runs/06-second-route.rst``) ended open on hold at scan inputs,
``clk_pix`` port register skew and the static drop. This run changes the grid's macro halo, the
clock wire model and the tree step, the scan chain order, the place of the pixel port
registers and the ECO stage, and builds the block from an empty ``build/`` folder of a fresh
clone.

The build ran in a fresh clone with an empty ``build/`` folder, started at commit 274a279. It was
stopped in global route when the tree step was changed (commit 1022918, balance toward the latest
tree) and continued from the tree step; ``make signoff`` at commit db83246 ran the ECO stage, the
final stage and the first sign-off; ``make eco`` at commit 474ae00 ran the ECO stage again; and
``make signoff`` at commit 4a4443b ran the final stage, the final sign-off and every own check.
Each stage was rebuilt only when the contents of its inputs changed. Eight threads throughout.

Limits
------

The specification's limits changed before this run: the drop check no longer adds macro power to
the macros' Liberty power (``[power].macro_mw`` is 0), the cell ceiling is 60,000, and a goal
fixes the outline at 122,591 to 122,592 um². The planned size is corrected to the first
synthesis, about 29,400 cells at ``WINDOW_COLS`` 11 (Remosaic engine specification, Floorplan).

Grid halo
---------

The macros' grid halo of 1.0 um reached 0.05 um into the VDD strap at x = 286.56 um, and the grid
generator dropped that strap's rail stacks over the raw macros' height (``PDN-0195``), which left
94 short rows between the TSV field and the macros without VDD. At 0.5 um the same floorplan
gives::

    pdn_post: every row reaches a rail-to-M5 stack of VDD and of VSS

``flow/pdn_post.tcl`` now stops the flow on such a row instead of removing it, and
``make test-checks`` shows it failing on a row whose VDD stacks were taken out
(``tests/cases/row_without_stack.tcl``). The feed points are unchanged (``make power-sources``
matches the committed list).

Clock wire model
----------------

The estimate after the tree used M5's resistance and capacitance for every clock wire. Against the
routed FF arrivals of the second routed database (``4_cts.odb`` with the placement estimate,
``6_final.odb`` with the sign-off SPEF, arrival at each leaf buffer's output), the mean error of
the leaves by tree was:

==============================  ==========  ===================  ==================
tree                            M5 model    mean of M4 to M7     mean of M6 and M7
==============================  ==========  ===================  ==================
ungated ``clk_pix_regs``        -17.8 ps    -8.8 ps              -3.7 ps
raw buffer (gated)              -55.5 ps    -33.4 ps             -11.8 ps
``refine``                      -32.8 ps    -16.8 ps             -3.6 ps
``row_select``                  -38.4 ps    -22.3 ps             -10.3 ps
``window``                      -32.8 ps    -19.3 ps             -10.0 ps
==============================  ==========  ===================  ==================

The raw buffer's tree has the longest nets (its registers and macros span the whole north band),
which the router puts on M6 and M7. With the M5 model that tree looked balanced after the tree
step (410 ps against 410 ps at FF) and arrived 38 ps early at FF and 95 ps early at SS after
routing. The flow now estimates clock wires with the mean of M6 and M7 (``flow/cts_pre.tcl``,
``scripts/report_timing.tcl``).

Tree balance
------------

The arrivals of the trees at sign-off on the second routed database (``scripts/clock_arrivals.tcl``
with the sign-off SPEF, mode ``func``):

==================================  =====  ===============  ===============
tree                                sinks  mean SS          mean FF
==================================  =====  ===============  ===============
``clk_pix_regs`` (ungated)          1998   716.5            392.9
``u_raw_buffer.gated_clk_regs``     1631   621.4            355.2
``u_refine.gated_clk``              1619   684.2            382.8
``u_row_select.gated_clk``          395    729.7            406.0
``u_window.gated_clk``              780    714.8            393.2
raw macros                          16     632.9            363.6
guide macros                        4      702.4, 763.5     388.6, 417.7
==================================  =====  ===============  ===============

Port skew. The port register check measures each port register's arrival from the mean arrival
of all the clock's registers (the sign-off reference register ``u_refine.far_difference[1][6]``
at 639.7 ps), not from the port registers' own mean. The port registers themselves were within
44 ps of one another at SS (699 to 743 ps, own probe on the same database), but the raw buffer's
1,631 early registers pulled the clock's mean 75 ps before them. Balancing the trees therefore
also closes the port skew.

After the tree is built, ``flow/cts.tcl`` takes the latest register tree's mean at the slow
corner as the target and gives every earlier tree delay buffers at its root, one at a time, until
its mean is within 10 ps: ``BUFx2`` in front of a clock gate's clock pin, or in front of the
buffer nearest the ungated registers that drives all of them, and ``BUFx12f`` in front of a guide
macro's clock pin (a ``BUFx2`` into the macro's 25 fF clock pin added 85 ps). The first version
balanced toward the ungated tree only; on this run's tree the ungated registers were the earliest
(684 ps against 724 ps for ``row_select``), so the target is now the latest tree. The tree step
of this run::

    cts: before   ungated clk_pix                       1998 sinks, mean 684.3 ps slow, 320.0 ps fast
    cts: before   u_raw_buffer.u_clock_gate.u_icg       1647 sinks, mean 656.4 ps slow, 312.2 ps fast
    cts: before   u_refine.u_clock_gate.u_icg           1619 sinks, mean 719.8 ps slow, 333.5 ps fast
    cts: before   u_row_select.u_clock_gate.u_icg        395 sinks, mean 723.9 ps slow, 341.9 ps fast
    cts: before   u_window.u_clock_gate.u_icg            780 sinks, mean 704.1 ps slow, 328.2 ps fast
    cts: before   u_guide_buffer.u_bank0.u_ram             1 sinks, mean 700.2 ps slow, 336.5 ps fast
    ...
    cts: after    ungated clk_pix                       1998 sinks, mean 718.7 ps slow, 334.0 ps fast
    cts: after    u_raw_buffer.u_clock_gate.u_icg       1647 sinks, mean 740.4 ps slow, 347.7 ps fast
    cts: after    u_refine.u_clock_gate.u_icg           1619 sinks, mean 719.8 ps slow, 333.5 ps fast
    cts: after    u_row_select.u_clock_gate.u_icg        395 sinks, mean 723.9 ps slow, 341.9 ps fast
    cts: after    u_window.u_clock_gate.u_icg            780 sinks, mean 736.8 ps slow, 341.4 ps fast
    cts: after    u_guide_buffer.u_bank0.u_ram             1 sinks, mean 711.4 ps slow, 335.5 ps fast
    ...
    cts: 8 delay buffers in front of clock gates and macros, toward 723.9 ps at the slow corner

(the slow figures are the latest arrival over both corners, the fast ones the earliest, both with
the constraints' 5 % derates).

Arrivals after the tree (placement estimate with the new wire model):

==================================  =====  ===============  ===============
tree                                sinks  mean SS (ps)     mean FF (ps)
==================================  =====  ===============  ===============
``clk_pix_regs`` (ungated)          1998   718.7            382.7
``u_raw_buffer.gated_clk_regs``     1631   740.6            401.4
``u_refine.gated_clk``              1619   719.8            382.6
``u_row_select.gated_clk``          395    723.9            391.8
``u_window.gated_clk``              780    736.8            392.2
raw macros                          16     727.8            403.9
guide macros                        4      711.4 to 732.8   379.7 to 391.1
==================================  =====  ===============  ===============

(``scripts/clock_arrivals.tcl`` on the tree database, one corner at a time; late arrivals with the
constraints' 1.05 derate and ``BUFx2_ASAP7_75t_R`` at the clock pin. This record first said 'no
derate', which was wrong: the script reads the constraints with their derates, runs/09-release-1.1.rst.) The
register trees' means lie within 22 ps of one another at SS and 19 ps at FF, the macros within
29 and 24 ps of them; before, they spread over 108 ps at SS and 51 ps at FF on the routed
database. The spread inside the raw buffer's tree (708 to 805 ps at SS) is the builder's.

Hold buffers. The repair after the tree inserted 5,280 hold buffers, against 8,356 on the
second routed database, and took 6 minutes instead of 27 minutes. Of them, about 1,200 feed macro
inputs (the macros' 50 ps hold requirement), about 940 scan inputs and about 200 data inputs of
registers; the rest end on logic gates (own count on ``4_cts.odb``).

Scan chain order
----------------

``flow/scan_stitch.tcl`` now groups each strip's flops by the clock gate that they sit behind,
each group in a serpentine, so that a chain changes tree only between groups; both ends stay on
the southernmost ungated flops. The stitching log::

    scan_stitch: chain 0 starts and ends on ungated and ungated flops, 2 changes of clock tree
    scan_stitch: chain 1 starts and ends on ungated and ungated flops, 5 changes of clock tree
    ...
    scan_stitch: chain 14 starts and ends on ungated and ungated flops, 2 changes of clock tree

Pixel port registers
--------------------

``flow/port_registers.tcl`` moves the pixel capture registers and their port buffers to the west
edge and the launch registers with the buffers to their pins to the east edge, at each pin's
height, after global placement (75 cells)::

    port_registers: 75 pixel port registers and the buffers between them and their pins moved beside the pins

Route and ECO stage
-------------------

Global route repaired setup with the 50 ps margin (view +50.2 ps) and hold with the 20 ps margin,
with 711 hold buffers (372 on the second routed database), in 17 minutes instead of 55; no
overflow on any layer (5.3 % of the resources used). The router stopped after its twentieth
iteration, 51 minutes at eight threads, with 5 markers: three M3 spacings between ``VSS`` and a
signal at the pads of rail-to-M5 stacks near (260.5, 156 um), and two ``Recheck`` markers on the
same signal.

``flow/eco_hold.tcl`` adds the hold buffers that the swaps cannot give. On the second routed
database, a first version (hold buffers, their nets' wires taken off, incremental global route,
detailed route) kept the other routes (186 markers in the first pass, against 890,000 when the
router was run on the loaded database before) but stopped in the fourth iteration, twice::

    Error: clk_reg 1 pin not visited #guides = 18
    [ERROR DRT-0206] checkConnectivity error.

``clk_reg`` is the root net of its tree, with a non-default rule and a port, and was not touched;
holding the clock nets FIXED changed nothing. With the nets that have a rule or a port routed
afresh as well (152 nets), the same database routed clean in five iterations (63 buffers), and a
fresh extraction then gave hold +19.5 ps at SS, +16.2 ps at TT and +10.6 ps at FF, setup +43.0 ps.

On this run's routed database the stage took out the three ``VSS`` stacks at the markers, then::

    before: setup WNS 30.6 ps, TNS 0.0 ps, hold WNS -8.1 ps, 5 slew misses
    slew round 1: 4 of 4 drivers one flavour faster
    slew round 2: 1 of 1 drivers one flavour faster
    slew round 3: 0 of 1 drivers one flavour faster
    hold round 1: 19 endpoints under 5 ps, 2 cells one flavour slower
    hold step, before: setup WNS 30.6 ps, hold WNS 8.4 ps at the slow corner, -8.1 ps at the fast one
    hold round 1: 64 endpoints under 10 ps, 64 buffers
    hold round 2: 15 endpoints under 10 ps, 15 buffers
    hold round 3: 1 endpoints under 10 ps, 1 buffers
    router markers after the hold buffers: 0

The route of the 144 touched and 152 fresh nets took 21.5 minutes. A fresh extraction of the
result, timed with the flow's constraints (``scan_en`` free) at each corner alone, gave setup
+30.4 ps at SS, hold +12.9 ps at SS, +12.9 ps at TT and +9.4 ps at FF. The swap session's own
figure after its swaps read -1,115.9 ps of setup while its ``report_checks`` in the same session
and every later session showed no path under +30 ps; that figure is not used.

The sign-off command on that database (first sign-off below) passed hold in every mode and
corner, and failed port skew and slew. Port skew: the pixel launch registers, now at the east
edge, hang on the tree's last leaves there and came 61.1 ps after the clock's mean at SS
(``u_pix_output.pix_out_data[9]``, 15 of 60 over). Slew: ``scan_in[5]``'s port buffer stood 150 um
from its pin (355 ps against 320 ps at its input), and ``pix_out_data[0]``'s register input came at
324 ps through a long wire from a driver already at its fastest flavour. The ECO stage now makes
the leaf buffer and two buffers above each ``clk_pix`` port register more than 30 ps after the mean
one flavour faster, in up to two rounds (the port registers are those on paths from and to the data
ports), and puts a ``BUFx4`` halfway between the driver and each pin still over its slew limit,
routed with the hold buffers' nets. Its second pass on the same routed database::

    port registers round 1: 60 of clk_pix, mean arrival 695.4 ps at the slow corner, worst +61.7 ps, 28 over 30 ps late
    port registers round 2: 60 of clk_pix, mean arrival 694.4 ps at the slow corner, worst -32.6 ps, 0 over 30 ps late
    port registers after: worst -32.6 ps from the mean, 0 over 30 ps late, 4 clock buffers one flavour faster
    hold step, before: setup WNS 50.5 ps, hold WNS -14.5 ps at the slow corner, -8.1 ps at the fast one
    slew: input214/A gets a buffer halfway from its driver
    slew: u_pix_output.pix_out_data[0]$_SDFF_PP0_/D gets a buffer halfway from its driver
    hold round 1: 70 endpoints under 10 ps, 70 buffers
    hold round 2: 16 endpoints under 10 ps, 16 buffers
    hold round 3: 2 endpoints under 10 ps, 2 buffers
    router markers after the hold buffers: 0

(A first version of the port round also counted the registers that the scan enable and the resets
reach, 161 in all, and was stopped; the port registers are now those of the data ports, 60, as
sign-off counts them.) A fresh extraction of the result, timed with the flow's constraints
(``scan_en`` free) at each corner alone, gave setup +50.3 ps at SS and hold +31.6 ps at SS,
+21.4 ps at TT and +9.4 ps at FF.

Sign-off
--------

First sign-off. ``make signoff`` on the first ECO database (commit db83246) ended::

    SIGNOFF FAIL remosaic (not signed off): 22 passed; failed: power, ir, slack, clocks, electrical

Hold passed in every mode and corner (+8.5 ps at FF, +11.0 ps at SS, +9.0 ps at TT; the pending
hold rows then failed as stale), setup too (+32.9 ps at SS). Port skew failed at 61.1 ps (SS),
54.0 ps (TT) and 46.5 ps (FF), and slew on two pins, as described above. Power and drop stopped
with an error before judging anything::

    error run: power.macro_mw: fakeram7_2048x39 must be a macro of the layout, with a power above zero

The specification's limits set ``power.macro_mw`` to 0 for both macros, and ``signoff validate``
accepts that file ("The keys, types and limits are valid"), but the run refuses it. That is a
fault of the command, so both items are pending rows that begin with ``tool:``. The workload
analysis itself ran (``power/instances.tsv``: 82.6 mW, 61.9 mW of it in the 20 macros at their
Liberty power). The project's drop estimate stands in (``make check-drop``, ``scripts/ir_whatif.tcl``
with the sign-off run's feed points, layer resistances and workload power, macros at their Liberty
power, which reproduced the sign-off figure on the first routed database), and fails above 3 %
(``make test-drop`` shows it failing with 30 mW macros). On the first ECO database it gave
2.47 % on VDD and 2.70 % on VSS. Routing, LVS and DRC passed.

Final sign-off. ``make signoff`` after the second ECO stage (commit 4a4443b) ended::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  power        0 of 1 items passed
            error run: power.macro_mw: fakeram7_2048x39 must be a macro of the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF OPEN remosaic (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +52.7 ps at SS, +222.3 ps at TT and +299.5 ps at FF in ``func`` (+4.9 ns in ``shift``);
hold +31.1 ps at SS, +21.0 ps at TT and +9.0 ps at FF in both modes; port register skew 29.2 ps at
worst against 45.5 ps; no slew, capacitance or fanout miss; no router marker, open or short; DRC on
255 of 1,274 windows with no marker beyond the 16 rules that stock blocks break; LVS traced.

The arrivals of the trees on the final database (``scripts/clock_arrivals.tcl`` with the sign-off
SPEF, mode ``func``, one corner at a time, late arrivals with the 1.05 derate and ``BUFx2_ASAP7_75t_R``
at the clock pin; first written as 'no derate', corrected in runs/09-release-1.1.rst), against the
second routed database:

==================================  =====  ================  ================
tree                                sinks  mean SS (ps)      mean FF (ps)
==================================  =====  ================  ================
``clk_pix_regs`` (ungated)          1998   683.2 (716.5)     372.3 (392.9)
``u_raw_buffer.gated_clk_regs``     1631   695.0 (621.4)     387.0 (355.2)
``u_refine.gated_clk``              1619   683.9 (684.2)     375.6 (382.8)
``u_row_select.gated_clk``          395    696.0 (729.7)     387.1 (406.0)
``u_window.gated_clk``              780    704.0 (714.8)     382.4 (393.2)
raw macros                          16     686.8 (632.9)     388.0 (363.6)
guide macros                        4      679.1 to 700.3    369.8 to 380.9
                                           (702.4, 763.5)    (388.6, 417.7)
==================================  =====  ================  ================

The register trees' means now lie within 20.8 ps of one another at SS and 14.8 ps at FF (108.3 and
50.8 ps before), and with the macros within 24.9 and 18.2 ps (142.1 and 62.5 ps before).

==================================  =========================  =========================
figure                              second routed database     closure run
==================================  =========================  =========================
hold buffers                        8,356 tree, 372 global     5,280 tree, 711 global
                                    route, 0 ECO               route, 88 ECO
instances after global route        58,188                     55,016
placed instances, fill and taps     40,738                     37,656
aside (``check_vt``)
cell area (sign-off)                5,689 um²                  5,457 um²
tree step, global route             27 and 55 minutes          6 and 17 minutes
sign-off setup, SS                  +48.0 ps                   +52.7 ps
sign-off hold, worst                -17.6 ps (SS)              +9.0 ps (FF)
port skew, SS                       56.3 ps                    29.2 ps (worst corner)
drop, own estimate                  2.51 % on each net with    2.47 % VDD, 2.70 % VSS with
                                    the specification's macro  the workload power, macros
                                    power (59.7 mW)            at Liberty power (82.6 mW)
==================================  =========================  =========================

The flow's last view of the same database (own extraction, ``scan_en`` free) against sign-off's
(one mode at a time): setup +50.3 ps against +52.7 ps at SS; hold +31.6, +21.4 and +9.4 ps at
SS, TT and FF against +31.1, +21.0 and +9.0 ps.

Own checks of the same ``make signoff``::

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

The target fails, as it must while the command's verdict is not SIGNOFF PASS.

Weaknesses. The ECO port round speeds clock buffers shared with other registers, and the
session's own setup figure after its swaps reads about -1,100 ps though ``report_checks`` in the
same session and every later session show no path under +30 ps; the cause was not found here
(it was found for release 1.1: OpenSTA's incremental worst slack left stale by the hold round's
swap, runs/09-release-1.1.rst). The guide macros hang on their own delay buffers, balanced one buffer at a time, so their arrivals
step by about 20 ps. The timing model of the hand-off views misses flat timing at the ports
(``make views``, listed in the README). The drop is judged by the project's estimate, not by the
command.

