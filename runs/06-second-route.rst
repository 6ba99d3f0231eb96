Second route: grid, trunk rule, chain ends, clock tree and ECO stage
====================================================================

The first routed database (``runs/05-first-signoff.rst``) failed routing, drop, setup, hold, port
skew and slew at sign-off. This run changes the grid, the trunk rule, the scan chain ends and the
clock tree step, adds an ECO stage on the routed database, and runs the flow again from synthesis
(the platform changed too).

Changes and their causes
------------------------

Routing markers. 238 of the 271 markers were M3 shorts and spacing between signals and the M3
pads of the rail-to-M5 via stacks. ``pdngen`` made each stack as wide as the 0.984 um M5 strap
(27 cuts on V2), so every rail put an M3 pad across the strap and no M3 track under an M5 strap
was free for more than 0.5 um. The stacks are now at most eight cuts wide
(``add_pdn_connect -max_columns 8``); a stack carries one rail's current over 2.88 um of rail,
a few microamperes.

Rect-only markers. The 33 markers were on the doubled M5 width of the ``clk_pix`` trunk. Double
width (0.048 um) is not in the M5 to M7 width tables, so the trunk rule now doubles the spacing
only.

TSV marker. The stream-out wrote the TSV field's placement blockage as a shape on layer 26/0.
``scripts/derive_platform.tcl`` now turns off the writing of placement blockages in the derived
KLayout technology.

Drop. The drop check failed at 3.08 % (VDD) and 3.46 % (VSS) in the centre column below the TSV
field, where the straps are fed from the south edge only. M6 carries the column's current
sideways to the straps fed at both edges; it is widened from 0.288 um to 0.416 um, the widest
width in its table that stays under the 20 % track share (17.8 % measured by
``make check-floorplan``; 0.544 um would take about 22 %). M7 is already at the widest width of
its table (0.544 um). The drop check's power explains most of the miss: see Macro power below.

Port skew. 16 of the 60 ``clk_pix`` port registers were over the 5 % window. Both ends of every
scan chain are port registers in mode ``func``, and the chain ends were wherever the geometric
order put them, on any of the five ``clk_pix`` trees. The trees' arrivals on the first routed
database (``scripts/clock_arrivals.tcl`` with its SPEF, SS, mode ``func``):

==================================  =====  ======  =====  ========
tree                                sinks  mean    least  greatest
==================================  =====  ======  =====  ========
``clk_pix_regs`` (ungated)          1998   722.9   702.9  760.2
``u_raw_buffer.gated_clk_regs``     1631   620.1   582.1  672.8
``u_refine.gated_clk``              1619   686.6   660.5  723.3
``u_row_select.gated_clk``          395    708.2   681.3  728.7
``u_window.gated_clk``              780    717.8   710.0  725.8
raw macros                          16     606.5   586.7  626.0
==================================  =====  ======  =====  ========

The pixel ports' registers are all on the ungated tree. ``flow/scan_stitch.tcl`` now starts and
ends each chain on the ungated flop nearest its geometric ends; the two outer strips hold only the
raw buffer's gated flops and take the two nearest ungated flops of the next strip inwards. The
stitching log of this run::

    scan_stitch: strip 0 takes two ungated flops from strip 1
    scan_stitch: strip 14 takes two ungated flops from strip 13
    scan_stitch: chain 0 starts and ends on ungated and ungated flops
    ...
    scan_stitch: chain 14 starts and ends on ungated and ungated flops

Setup and slew. The first database's final report (extracted, SS) read -50.2 ps where the repair
after global route had ended at +1.6 ps in its own view, and twelve slews that view had passed
were up to 5.6 % over the limit. ``flow/grt_pre.tcl`` gives that repair margins of 50 ps of setup
and 15 % of slew (10 % of capacitance). A hold margin of 30 ps was tried first: the repair then
worked through 5,496 endpoints at about one a second and was stopped after 1,000; hold keeps the
20 ps margin, and the ECO stage takes the rest.

Clock tree of the new placement
-------------------------------

The new placement's stock tree (``clock_tree_synthesis`` as before) left the ``refine`` tree
spread over 156 ps at FF and hold repair stopped at -107 ps on scan inputs from ``window`` into
``refine``, after 3,418 buffers and 5,000 iterations::

    final |  0 | 3418 |  0 | +1.1% | -107.230 | -7827.709 | u_refine.far_difference[1][6]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The late leaves hung on ``clkbuf_3_3_0_u_refine.gated_clk``, which the builder had left at
(310.3, 125.7) um, 79 um from the centre of the 17 leaf buffers it drives; its net alone added
190 ps at FF. Three more ``refine`` buffers stood 51 to 66 um from their loads. A run with
``CTS_BUF_DISTANCE = 40`` kept the spread (407.5 to 588.2 ps). ``flow/cts.tcl`` now moves every
tree buffer that drives four or more standard cells to their centre when it stands over 20 um
away, and legalizes; it moved 30. Arrivals at FF (``scripts/clock_arrivals.tcl``, placement
estimate):

==================================  ====================  ====================
tree                                stock tree            buffers moved
==================================  ====================  ====================
``clk_pix_regs``                    396.4 to 463.1 ps     396.4 to 432.8 ps
``u_raw_buffer.gated_clk_regs``     372.4 to 491.6 ps     366.5 to 486.8 ps
``u_refine.gated_clk``              393.0 to 549.0 ps     391.5 to 426.1 ps
``u_row_select.gated_clk``          425.6 to 460.7 ps     422.2 to 453.0 ps
``u_window.gated_clk``              420.4 to 431.2 ps     420.4 to 431.2 ps
raw macros                          398.5 to 437.0 ps     398.5 to 437.0 ps
==================================  ====================  ====================

Moving the raw macros' own leaf buffers as well (their loads are the four macros of a group)
made the macros 265 ps later, so buffers that drive macros stay. With the moved buffers the
repair after the tree met setup (+0.6 ps) and hold with its 20 ps margin, with 8,356 hold buffers.
The repair after global route, with the new margins, ended at +35.4 ps of setup in its view and
met hold with 372 more buffers; global route left no overflow (5.2 % of the resources used).

ECO stage
---------

The first version of the stage added buffers (23 for slew, 63 for hold) and sized one cell on the
first routed database, destroyed the wires of the 174 nets it had touched and ran the router.
The router routed the whole block again from its first pass::

    eco: repairs: 86 cells added, 3 cells resized or moved, 174 nets to route again
    [INFO DRT-0199]   Number of violations = 890417.

With the guides of the 40,300 untouched nets removed first, it did the same (890,554 markers).
Both runs were stopped. The stage now changes only threshold-voltage flavours, whose cells have
the same outline and pins, so that no wire moves: each cell of a failing setup path and each
driver of a slew miss one flavour faster, and on each failing hold path the cells with 40 ps of
setup slack one flavour slower. Parasitics are extracted once from the routed database. On the
first routed database (``make eco`` stage script, run by hand on ``5_3_fillcell.odb`` of commit
68c0294, flow mode with ``scan_en`` free)::

    before: setup WNS -50.2 ps, TNS -104.9 ps, hold WNS -10.9 ps, 12 slew misses
    setup round 1: 4 endpoints under 5 ps, 12 cells one flavour faster
    slew round 1: 2 of 2 drivers one flavour faster
    hold round 1: 9 endpoints under 5 ps, 7 cells one flavour slower
    hold round 2: 7 endpoints under 5 ps, 0 cells one flavour slower
    after: setup WNS 15.2 ps, TNS 0.0 ps, hold WNS -8.3 ps, 0 slew misses

The hold misses left are scan inputs whose paths hold only the input buffer and the slowest
flavour already (that run used a 60 ps threshold; it is 40 ps now).

Row segments without a VDD stack. The grid generator dropped every rail-to-M5 stack of the VDD
strap at x = 286.56 um above the raw macros' bottom edge (``PDN-0195``, 309 warnings from
y = 85.05 to 251.37 um), for the macros' halo, which starts 0.05 um inside that strap. The short
rows between the TSV field and the macros (x = 283.878 to 286.956 um, y = 226.26 to 251.64 um)
have no other VDD strap, and the flow's final drop analysis stopped on their cells::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_931_east_1_Right_8270/VDD at location (286.902um, 251.370um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Those 94 rows held only fillers and end caps (658 cells). The ECO stage now takes out every row
whose rails reach no stack of each supply, with its cells and rail pieces, and stops if such a row
holds any other cell; on this database it took out exactly those 94 rows, 658 cells and 429 rail
pieces. The halo conflict itself is a grid matter for the next floorplan: the strap, or the
halo, should move by 0.05 um.

Detailed route
--------------

Global route left no overflow (5.2 % of the resources used). The router, with at most twenty
iterations, ended clean in its nineteenth (43 minutes at eight threads)::

    iteration   0      1      2     3    4   5   6   7  8 to 18   19
    markers     11479  2506   2010  142  21  10  10  2  1         0

The one marker of iterations 8 to 18 was M3 spacing between ``VSS`` and a signal at the pad of a
rail-to-M5 stack (329.76, 76.65 um). The ECO stage's stack removal, kept for such a marker, had
nothing to do.

ECO stage on the routed database (extracted, flow mode with ``scan_en`` free, both corners)::

    router markers: 0 supply via stacks taken out, 0 markers left
    before: setup WNS 43.0 ps, TNS 0.0 ps, hold WNS -24.4 ps, 0 slew misses
    hold round 1: 19 endpoints under 5 ps, 6 cells one flavour slower
    hold round 2: 17 endpoints under 5 ps, 0 cells one flavour slower
    after: setup WNS 43.0 ps, TNS 0.0 ps, hold WNS -17.2 ps, 0 slew misses

The hold misses left are on scan inputs, whose paths hold only buffers of the slowest flavour; the
worst runs from a raw buffer flop on the gated tree (316 ps at FF) to ``u_guide_buffer.bank_data0[36]``
on the ungated tree (414 ps). They need hold buffers, which the stage does not add.

Sign-off of the second routed database
--------------------------------------

``make signoff`` of commit 75517e4 ran the stages from the ECO stage on (the earlier ones were up
to date), then ``signoff run signoff/remosaic.toml -j 14 --record``. It was stopped at 26 minutes,
with DRC still running, once the routing check had shown its cause (below); the figures of the
checks that had ended:

=============  ======  ==========================================================================
check          result  figure
=============  ======  ==========================================================================
setup          pass    every mode and corner; +48.0 ps at SS
hold           fail    -17.6 ps at SS (2 endpoints), -12.2 ps at TT (3), -12.4 ps at FF (9); all
                       scan inputs, the same in ``shift``
port skew      fail    ``clk_pix`` at SS: 56.3 ps against 45.5 ps, 13 of 60 port registers over
electrical     pass    no slew, capacitance or fanout miss (the pending slew rows were removed)
ir             fail    3.26 % on VDD (20.5 mV at 286.0, 104.0 um), 3.38 % on VSS (21.3 mV at
                       251.2, 177.7 um)
routing        fail    24,240 ``Min_Area`` markers on M2 and about 4,200 more on M3 to M6, 58
                       ``Corner_Spacing``
lvs            fail    ``gds/wires``: three M2 pieces of the database missing from the GDS
power          pass    121.6 mW in the workload
others         pass    lock, design, bench, coverage, mutants, gatesim, size, structure,
                       placement, equiv, rtl, crossings, grid, macros, parasitics, corners,
                       sdc, constrained, exceptions
=============  ======  ==========================================================================

The router had ended with no marker, and the ``Min_Area`` markers are the router's patches, which
are missing: the ECO stage had written its database after ``extract_parasitics``, which drops
them from the wires in memory. Commit 895fc17 writes the database before extraction and applies
the swaps to it in a second session (``flow/eco_apply.tcl``).

Port skew is still over: the chain ends moved to the ungated tree, but that tree's guide-buffer
registers at the south edge, beside the clock root, arrive 56 ps after the ports' mean. Hold
fails only on scan inputs, whose paths need buffers that the ECO stage cannot add.

The VDD drop moved from the centre column to the VDD strap at x = 286.56 um, where the grid
generator dropped the rail stacks for the macros' halo (above); the VSS drop fell from 3.46 % to
3.38 % with the wider M6.

Sign-off after the ECO fix
--------------------------

``make signoff`` of commit 895fc17 (with the ``signoff/pending`` rows of the next commit) ran the
ECO stage again (the same six swaps, now applied by ``flow/eco_apply.tcl``), the final stage and
the GDS, then the sign-off command with ``--record`` (``runs/signoff.csv``) and the project's own
checks. The command ended::

    SIGNOFF OPEN remosaic (not signed off): 25 passed; open: ir, slack, clocks; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Routing (no marker, no open, no short), LVS (7 of 7) and DRC (3 of 3, the flow's KLayout deck on
255 of the 1,274 windows that the command samples) now pass, as do setup in every mode and corner
(+48.0 ps at SS), electrical, power (121.6 mW), gate-level runs on the final netlist and the
netlist against the RTL. The open checks fail only on the rows of ``signoff/pending``::

    fail hold/func/SS: -0.017593 ns ... u_raw_buffer.u_group0.bank_address[3][9]$_DFF_P_/QN to
         u_guide_buffer.bank_data0[36]$_DFFE_PP_/SI; 2 of 14463 endpoints miss
    fail hold/func/FF: -0.01238 ns ... u_raw_buffer.read_banks[6]$_SDFF_PP0_/QN to
         u_row_sequencer.drop_carry$_SDFF_PP0_/SI; 9 of 14463 endpoints miss
    fail port_skew/func/SS/clk_pix: 0.056328 ns (at most 0.04545),
         u_guide_buffer.bank_data0[41]$_DFFE_PP_/CLK at 0.696, mean 0.6397; 13 of 60 port registers over
    fail drop/VDD: 3.2608 % (at most 3), 20.5 mV at clkbuf_4_8_0_u_raw_buffer.gated_clk_regs (286.038, 103.95)
    fail drop/VSS: 3.376 % (at most 3), 21.3 mV at clkbuf_2_2__f_u_window.gated_clk (251.208, 177.66)

Macro power in the drop check. The power check's instance report gives each 2048x39 macro
3.10 mW and each 256x128 macro 3.09 mW from their Liberty views, and the drop check adds the
limits' 2.0 and 1.5 mW to that: 121.6 mW for the block, of which 100 mW are macros. The requirement
counts the macros at 2.0 and 1.5 mW, 38 mW in all. ``scripts/ir_whatif.tcl`` (the sign-off run's
instance powers, the same feed points and layer resistances) gave, on VSS:

=======================================  ===========  ===========  ==================
database, macro power                    block power  VSS drop     VDD drop
=======================================  ===========  ===========  ==================
first routed, as the sign-off counts it  121.7 mW     21.8 mV      (not run)
first routed, the sign-off run's figure  121.6 mW     21.8 mV      19.4 mV
first routed, Liberty only               83.6 mW      18.6 mV      (not run)
first routed, the requirement's figures  59.7 mW      16.3 mV      14.8 mV
second routed, the requirement's figures 59.7 mW      15.8 mV      15.8 mV
=======================================  ===========  ===========  ==================

The estimate matches the sign-off figure where both count the same power, and with the
requirement's macro power the second database drops 2.51 % on each net, under the 3 % limit. The
sign-off figures stay open in ``signoff/pending``: the limits state the macro power in a form that
the command adds to Liberty's, which misstates the requirement.

The project's own checks in the same ``make signoff``: see the README's table.

Open from this run: hold on scan inputs (hold buffers, which need a router pass), the ungated
tree's spread at the port registers, the halo conflict that drops the VDD stacks at x = 286.56 um,
and the drop as counted by the sign-off command.

After the run. ``make check-placed``, which CI runs on the globally placed database, found the
same VDD rows broken there (``check_power_grid``, PSM-0069), since the ECO stage takes them out
only after routing. ``flow/pdn_post.tcl`` now takes out rows without a supply stack right after
the grid is built, with the same rule; the flow through global placement was run again with it
for ``make check-placed`` (below). The routed database and the sign-off figures above come from
the flow before this change, whose routed result had the rows taken out by the ECO stage instead.

With ``flow/pdn_post.tcl`` the grid step took out the 94 rows (188 end caps, 429 rail pieces), and
on the new global placement ``make check-placed`` passed (``All shapes on net VDD are connected``)
and ``make check-floorplan`` held every target. The layout stages after global placement were not
run again with it.
