Release 1.6: the compact derivative
===================================

Release 1.6 adds a second product, the compact derivative (level ``remosaic_compact``), beside the
block of the specification (level ``remosaic``), which stays as released in release 1.5. This
record holds the cause, the derivative's floorplan and clock geometry as built, its attempts in
the working build (run 61), its judgement at placement and global route, and the release run
(run 62), where both levels were built side by side from one fresh clone at one commit.

Release 1.6 is not released yet. The block rebuilt in the first release 1.6 run (run 62, a
fresh clone of a50e0d5) ended ``SIGNOFF PASS remosaic: 28 passed`` with every own check passing
and its base layers matching the release 1.5 digest; the derivative in the same run routed and
stopped in the ECO stage on five router markers at the guide macros' top pins under the TSV field.
The guide macros now stand 1 um below the field (cc52e55), a spare group's place in the gap between
a raw half and a guide pair is moved off it (abb4d8c), and the derivative is being built again in
the working checkout (run 63). The release run of release 1.6 is still to be made.

Cause
-----

The block's area is set by its macros, not its logic. Of release 1.5's 122,591 um² outline the
macros take 59,810 um² and the synthesized logic about 3,988 um² (Remosaic engine specification,
RTL freeze). The height is a raw macro over a guide macro at the centre, and release 1.5's layout
picture shows the south band's west and east thirds almost empty. The logic die carries two
engines, so every square micron counts twice. The derivative keeps the RTL, bench, constraints,
memories, pin edges and layers, grade (833 ps) and every target of release 1.5 except the outline,
whose goal becomes a die area of at most 100,000 um² (``signoff/remosaic_compact.limits.toml``,
locked before the work started).

The block's masks are the ones that a later metal-only change must match, so its base may not
move: the derivative's outline, floorplan, macro, pin and trunk steps (``flow/compact.mk``,
``flow/compact/``) are read only by the flow variant ``compact``. The make targets take
``VARIANT=compact`` (or ``make compact-TARGET``) and give the derivative its own stamps, reports,
tests, sign-off folder and thread count (6, against the block's 8). Every command line of the
block's stages is as it was in release 1.5, so their stamps hold (compared by running the
Makefile of 1840099 and of c9a1e29 with ``SHELL=/bin/echo``: the only difference was the layout
of one line continuation).

Floorplan as built
------------------

The floorplan follows the plan (Remosaic engine specification, Compact derivative): the raw halves
of release 1.5 along the north edge, the guide macros as two facing pairs directly under the TSV
field, a centre column of 101.032 um, a south band of 28.064 um. Every coordinate is derived in
the scripts from the outline, the macro sizes and the field. From the floorplan database of run
63, with the guide macros 1 um below the field (Fixes since run 62):

=================================  ================================================================
item                               size and place (x, y from the south-west corner)
=================================  ================================================================
outline                            498.312 x 194.67 um, 97,006 um² (block: 486.648 x 251.91 um,
                                   122,591 um²)
raw macro halves                   198.64 um each, x 0 to 198.64 and 299.672 to 498.312
raw macros                         y 28.064 to 194.664
centre column                      101.032 um, x 198.64 to 299.672
guide pairs                        49.44 um each, x 199.357 to 248.797 and 249.515 to 298.955
guide macros                       y 84.456 to 168.456, R180 west and MX east in each pair
guide pin channels                 16 um, x 216.077 to 232.077 and 266.235 to 282.235
TSV field                          81.108 x 25.191 um, x 208.602 to 289.710, y 169.479 to 194.670
keep-out below the field           3 um, y 166.479 to 169.479, rows cut
pocket                             101.032 x 56.392 um, x 198.64 to 299.672, y 28.064 to 84.456
south band                         y 0 to 28.064
=================================  ================================================================

The outline is 2.56 times as wide as tall at 66.3 % starting utilization (the floorplan check on
the legalized placement of run 61), so it does not hold the outline that the specification sets
for the block (about twice as wide as tall at 52 %). The derivative is a second product beside the
block, not a change to it. The south band and the centre column were not grown: no path or
congestion figure at global route called for it (Judgement at placement and global route).

Clock geometry
--------------

The release 1.5 structure is kept: root buffer beside the ``clk_pix`` pin at the centre of the
south edge, an H-tree along the row 4 um below the raw mouths to the eight channel taps, matched
branches of the same hops and buffers to the near taps, gate copies at their taps, SRAM gates
leading their registers. Derived again for the lower mouths, the hops are 23.8, 150.6, 49.7 and
24.8 um (block: 81.0, 142.0, 49.7, 24.8 um). Two changes came from the tree builder:

- The split is two buffers side by side, one for each half, and every 151 um hop has a buffer at
  its middle, in the H-tree and in every matched branch alike. The builder's wire repair took a
  trunk net of one buffer over about 145 um for a long wire and, since trunk nets are
  ``dont_touch``, stopped with ``RSZ-3006``: first on a split net driving both 151 um halves
  (301 um), then on a split net driving one half.
- A matched branch of four hops ends at least 150.6 - 23.8 - 49.7 - 24.8 = 52.3 um from the root.
  The pocket is fed by one such branch ending in the split buffer ``clk_trunk_p`` inside it, at
  (241.0, 59.0) um, 67.7 um from the root, matched within 0.2 um; its taps ``cw``, ``ce`` (the
  pocket's west and east halves with the guide channels) and ``s`` (the south band's middle) stand
  32.5 to 33.2 um below it. So neighbours across the pocket part inside it, at ``clk_trunk_p``,
  not at the root.

The south band's west and east logic hold 5 and 18 clock sinks, under the 24 for which a tap is
built, so they have no branches of their own and go to the nearest taps (the pixel output
registers to ``m7``). That departs from the plan's own branches for those regions, since no
register needs them; the port register skew target covers those registers. No cell other than
trunk buffers stands between the root and a tap (``make clock-taps``).

Attempts
--------

Run 61 is the derivative's working build in the working checkout, from c9a1e29's flow onward,
judged at placement, tree and global route. Each attempt changed one cause:

=======  ======================================  =============================================================
attempt  change                                  result
=======  ======================================  =============================================================
1        the plan's floorplan; pocket split at   detailed placement setup -8.6 ps (ideal clocks); 8 cells of
         the end of three hops, taps ``c``,      the guide read logic up to 2.75 um inside the TSV field at
         ``s`` a fourth hop below                global placement (legalized out later); the pocket's
                                                 three-hop branch missed its hops by 37.4 um, since such a
                                                 branch cannot end nearer than 77 um; tree step stopped
                                                 with ``RSZ-3006`` on the 301 um split net
2        split as two buffers; the pocket's      pocket split at 55.8 um from the root, matched within 0.6
         branch of four hops                     um; tree step stopped with ``RSZ-3006`` on one 151 um half
3        middle buffers on the 151 um hops; a    detailed placement stopped (``DPL-0033``): the rows under
         3 um placement keep-out under the       the keep-out kept their end caps inside it
         field
4        keep-out rows cut                       global placement still left 16 cells overlapping the field
                                                 by up to 4 um (legalized out; the derivative's floorplan
                                                 check holds the legalized placement); one pocket tap ``c``
                                                 with 1,955 ungated registers took four to five tree levels,
                                                 its mean 484.8 ps at SS against its gate copies' 360.8 to
                                                 409.3 ps
5        the pocket split into ``cw`` and        11 taps; tap means 378.0 to 400.6 ps at SS and 233.2 to
         ``ce``                                  261.9 ps at FF after the tree (``make clock-taps`` on the
                                                 tree database); 1,714 hold buffers after the tree; global
                                                 route with no overflow; the release run's flow
=======  ======================================  =============================================================

Judgement at placement and global route
---------------------------------------

Run 61's attempt 5, read at placement, tree and global route against release 1.5's build (scripts
and heat maps were run in the working build and are not committed). Global route, before its
repair:

=====  =============  ==================
layer  run 61 use %   release 1.5 use %
=====  =============  ==================
M2     11.91          7.04
M3     15.19          8.26
M4     4.80           3.38
M5     3.06           2.35
M6     7.28           6.94
M7     0.15           0.12
total  6.76           4.81
=====  =============  ==================

Wire length at global route 321,491 um (release 1.5: 337,811 um), overflow 0 in the final pass
(seven gcells overflowed at guide bank 0's north-west corner against the field in an intermediate
pass). Demand by region, from the stored guides against the router's own grid:

- The pocket is the densest region: its M2 signal demand is 39 % of the free tracks, and 4,094 of
  its 17,978 gcells exceed 70 % on M2; the block's centre column reads 13 % and 7 %. The guide
  channels reach 43 to 44 % of their free M3 tracks (block 21 to 30 %).
- The south band's west and east parts stay nearly empty (3 % and 7 % of free M2 tracks).
- West-east crossings at the column's edges: 82 and 79 nets over the macros (M6, 8 % of the free
  M6 tracks at the cut), 109 and 105 through the pocket band (M6, 20 %), 26 and 79 in the south
  band.

Setup at SS at global route (``func``, wires estimated from global routing), worst path of each
class: raw read streams to ``row_select`` +400.1 ps (block +255.3), ``row_select`` to ``window``
+520.7, guide macro reads +419.0 (+489.6), guide buffer registers out +56.7 (+127.8), writes into
the guide buffer +51.7 (+62.6), pixel inputs +80.5 (+39.9), pixel outputs +122.1 (+116.8), scan
outputs +38.7 (+275.2: chain 6 starts and ends at the pixel output registers on the east edge,
about 414 um from its pins at x = 104 um). The repair at global route started from 32 violating
endpoints at its 50 ps margin (block 177) and inserted 784 hold buffers. The hold buffers by
``scripts/hold_buffers.tcl`` on the tree and global route databases: 1,714 and 784, 2,498 in all
(1,359 on chains that end on scan inputs only).

Detailed routing was started, on the release run, with no overflow and setup met at global route.

First release 1.6 run (run 62)
------------------------------

A fresh clone of a50e0d5 with an empty ``build/`` and the lock beside it (05:03:15): ``make
platform``, then both levels side by side, each ``make VARIANT=LEVEL SIGNOFF_JOBS=7 signoff``,
then, for the block, ``make check-base-digest``, ``signoff run --release`` beside ``make views``,
``make views-test-checks``, ``make picture`` and ``make clock-picture``, and the same for the
derivative.

The block (level ``remosaic``):

- ``make signoff`` ended ``SIGNOFF PASS remosaic: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record`` with the lock compared, and ``signoff: SIGNOFF PASS and every
  own check passed (remosaic)`` (07:12:52). The own checks printed what release 1.5's did: the
  floorplan held, SLVT 8.1 % of 34,405 instances, 2,351 hold buffers, every register within 40 um
  of a spare group, the parting probe's listed miss (3,945 registers beyond 150 ps), 19 broken
  inputs failing as they must, and the full-frame scan run (``PASS in 3200 s``).
- ``signoff run signoff/remosaic.toml --release`` on the same build: ``SIGNOFF PASS remosaic:
  29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
- ``make check-base-digest``: ``PASS: the base layers of build/flow/results/asap7/remosaic/base/
  6_final.odb match eco/base_layers.digest (253790 instances)``. The derivative's steps left the
  block as released (review case D1) at that commit.
- ``make views`` passed every check, the name check included (``every view names remosaic, none
  another level``), and ``make views-test-checks`` saw every views check fail on its broken copy,
  the six views under the derivative's name included.
- ``make picture`` and ``make clock-picture`` wrote pictures equal in content to release 1.5's
  (not committed again).

The derivative (level ``remosaic_compact``):

- The flow repeated run 61's attempt 5 to the tree exactly (the trunk and balance lines of the
  tree log are identical). Detailed routing ended with 6 markers and 262,627 um of wire (the
  block: 2 markers, 279,079 um).
- The ECO stage's first step left five of them: ``Metal Spacing`` between each guide macro's top
  read data pin (``u_guide_buffer.read_data0[0]`` to ``read_data3[0]``, at y = 169.416 um on M4,
  one also on M5) and the TSV field's obstruction, which began 0.015 um above the macros' top
  edge. The swaps and port round went through (setup +62.0 ps at SS; port registers within 27.7 ps
  of the mean; the reset synchronizer's first flop -7.4 ps), and the hold step put in 36 buffers,
  but it stops when router markers are left after it: ``eco_hold: 5 router markers left``. So
  ``make signoff`` of the derivative ended without a final database, and ``--release``, the views
  and the pictures had nothing to read (each rerun of the ECO stage by a later target stopped in
  the same place).

Fixes since run 62
------------------

- The guide macros stand 1 um below the field (``flow/compact/macros.tcl``), the floorplan check
  holds that gap (cc52e55).
- In the compact build at cc52e55, global placement left a register in the 0.717 um gap between
  the west raw half and guide bank 0, where no row stands, and the spare group placed at it found
  no free site within 20 um (``spares: no free sites for 16 cells near (199.06, 160.208)``).
  ``flow/spare_sites.py`` now counts a row halo around each macro as over it where
  ``SPARE_MACRO_HALO`` is set; the derivative sets 1 um (``flow/compact.mk``), and the block leaves
  it unset. Run on the block's placement input of runs 60 and 62, the script writes the same
  places as before (abb4d8c).

Run 63: the derivative to sign-off in the working checkout
----------------------------------------------------------

The derivative's working build at abb4d8c's flow (6 threads), from its floorplan: guide macros
1 um below the field (84.456 to 168.456 um), 37 spare groups (448 cells, 74 flops spliced into
the chains), 1,644 hold buffers after the tree. Final database at 08:11. Global route had no
overflow, and detailed routing left 6 markers; the ECO stage's first step left none (``0 markers
left``), its port round brought the port registers within +31.4 ps (capture) and +33.6 ps (launch)
of the mean (the reset synchronizer's first flop +31.0 ps), and its hold step routed 11 buffers
with ``router markers after the hold buffers: 0`` on the first try. Wire length 262,584 um.

The sign-off command, run alone on that final database (``signoff run
signoff/remosaic_compact.toml -j 10 --record --out build/flow-signoff-compact``; its rows in
``runs/signoff.csv`` were not kept, since they belong to the release run)::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 136.69 ps (at most 60), u_window.window_pixels[460]$_SDFF_PP0_/CLK; 1 of 6701 pins over
            fail slew/shift/TT: 136.69 ps (at most 60), u_window.window_pixels[460]$_SDFF_PP0_/CLK; 1 of 6701 pins over
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.1878 % (at most 3), 20.1 mV at clkbuf_2_3__f_clk_tap_cw_free_net (217.998, 151.74)
    SIGNOFF FAIL remosaic_compact (not signed off): 26 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed (lock, design, bench, coverage, mutants, size, structure, placement,
equiv, crossings, parasitics, electrical, slack, corners, grid, macros, constrained, exceptions,
sdc, power, gatesim, lvs, routing, rtl, drc, goals). The own checks run on the same database
(``make VARIANT=compact`` each, not ``make signoff``, and without the full-frame scan run, which
takes about an hour on one core): the floorplan check held every target; SLVT 8.2 % of 34,181
instances; the GDS has no shape on M8, M9 or their vias and none in the TSV field; every register
within 40 um of a spare group (at most 37.5 um, mean 14.1 um); the spare map; the base-layer
digest (166,376 instances, written, not committed); the tap table (11 taps, only trunk buffers
above them, one load on the pin net; SRAM lead at FF 19.1 to 64.5 ps); 2,291 hold buffers
(1,644 after the tree, 636 after global route, 11 in the ECO stage); scan shift through all 16
chains with the cut chain 7 found; and each of these checks failed on its broken input. The
parting probe printed its listed miss, ``6505 registers part beyond 150 ps``.

Against the targets of the derivative (release 1.5's figures in brackets):

===================================================  ================================  ==========================
target                                               run 63                            release 1.5 (run 60)
===================================================  ================================  ==========================
die area, at most 100,000 um²                        97,006 um²                        122,591 um²
setup at SS / TT / FF                                +57.9 / +191.0 / +231.2 ps        +47.2 / +173.2 / +214.9 ps
hold at SS / TT / FF                                 +28.0 / +25.5 / +10.3 ps          +28.4 / +19.1 / +8.7 ps
port register skew, at most 41.65 ps                 35.8 ps                           38.5 ps
clock pin slew at TT, at most 60 ps                  **136.7 ps** at one pin (missed)  51.2 ps
``clk_pix`` insertion at SS / TT / FF, driving cell  385.7 / 299.0 / 252.9 ps          388.7 / 300.9 / 253.9 ps
hold buffers, at most 2,700                          2,291                             2,351
clock power, at most 9.0 mW                          **9.90 mW** (missed)              8.83 mW
workload power, at most 78 mW                        70.68 mW                          69.76 mW
static drop VDD / VSS, at most 3 %                   2.95 / **3.19 %** (VSS missed)    2.21 / 2.31 %
SLVT share, at most 35 %                             8.2 % of 34,181                   8.1 % of 34,405
spare reach, at most 40 um                           37.5 um                           34.0 um
parting, at most 150 ps (listed for both)            6,505 beyond                      3,945 beyond
wire length                                          262,584 um                        279,110 um
===================================================  ================================  ==========================

Tap table on the final extraction (``make VARIANT=compact clock-taps``; register mean, SS / FF):
``ce`` 3,051 registers, 383.6 / 249.8 ps; ``cw`` 1,622, 370.3 / 259.3; ``s`` 385, 381.4 /
241.4; ``m0`` to ``m7`` 346.7 to 377.2 / 221.4 to 245.8 ps. The worst parting within a tap is
137.0 ps (``s``) to 225.3 ps (``ce``), between sibling channel taps 240.0 to 242.3 ps, and
between the pocket's taps under ``clk_trunk_p`` 298.4 ps. Of 21,226 register pairs within 40 um
under taps that are not siblings, 3 have a timing path between them and none has negative hold
slack at FF (release 1.5: 517 of 432,142): the pocket's neighbours part inside it (review case
D4).

``make VARIANT=compact views-only`` on run 63's final database and sign-off run (the views are
named ``remosaic_compact`` in ``build/views-compact``) first stopped in the LEF step, which took
the derivative's second placement blockage, the keep-out under the field, for a second field;
``scripts/views_lef.tcl`` now takes the blockage on the north edge (the block's LEF written by it
equals run 62's byte for byte). Then every views check passed (GDS layers and field, LEF pins and
obstructions, Liberty arcs, the models against the flat timing at SS, FF and TT, and the name
check: ``every view names remosaic_compact, none another level``) except the standalone SDC
check: ``shift SS hold  standalone 24.33  project 24.33  sign-off 28.02  FAIL: more than 3.0 ps
from sign-off``. The standalone and project timing find the worst shift-mode hold at SS on a
``scan_in`` input (24.33 ps), where the sign-off run reads 28.02 ps, as in ``func``; the block's
figures agree (28.43 ps in all three). Not yet analysed. ``make VARIANT=compact
views-test-checks`` saw every views check fail on its broken copy, the six views under the
block's name included (review case D3).

What the three misses point to, read but not yet acted on:

- Drop on VSS: the worst point is a tree buffer of ``cw``'s ungated tree at the top of the west
  guide channel, 150 um from the south edge, under straps that the field cuts off from the north
  feeds; VDD's worst (2.95 %) is in the pocket. The block's guide macros and their channel logic
  stood on the south edge, beside the feeds.
- Clock slew: the register ``u_window.window_pixels[460]`` (at 245.9, 46.3 um) hangs on a
  second-level net of ``window``'s gated tree, ``clknet_1_0__leaf_u_window.gated_clk``, driven by
  one ``BUFx24`` that also drives 16 leaf buffers and 11 of the tree step's far-sink copies
  (``clkbuf_far_20`` to ``32``, each a ``BUFx24`` input): 28 loads. The copies go on the input
  net of the leaf that they copy, so many copies load the level above. Fewer far sinks (next
  item) would take both this load and the slew away; no change was made in this session.
- Clock power: 1.07 mW over release 1.5. Split by cell from the sign-off run's instance power
  (``build/flow-signoff-compact/power/instances.tsv`` against run 62's block): the trunk, tap and
  balance cells take 0.69 mW (block 0.79), the clock gates 0.14 (0.14), the ungated local trees
  2.00 (2.31), the gated local trees 5.15 (5.10), and the copies of tree buffers put beside sinks
  more than 40 um from their leaf (the tree step's ``far`` copies) 1.75 mW in 96 cells (block
  0.27 mW in 19). The same step moved 1,197 sinks to a nearer leaf of their tree (block 32). So
  the excess lies in the leaves of the dense pocket and guide channels standing far from their
  sinks after the tree builder's placement, not in the trunk. The cause of the distance (the
  builder's clusters of 30 sinks within 60 um, or legalization of leaf buffers in the pocket at
  about 67 % utilization) is still to be read from the tree database. A first reading of the tree
  databases (after the regrouping and copies): 156 leaf buffers named by the builder in run 63
  against 211 in run 62's block, standing 5.7 um from their sinks' centroid on average against
  1.9 um.

CI
--

``.ci/run`` on a clean clone with an empty HOME and a bare ``PATH``, ``make ci`` with ``make
ci-compact`` beside it: passed in 772 s at b7e8721 and in 938 s at 2abf608 (the derivative's
floorplan, placement and early checks and its broken inputs included).

Listed misses and open items
----------------------------

- The derivative's standalone SDC check differs from sign-off by 3.7 ps on shift-mode hold at SS
  (Run 63).
- The derivative is not signed off: run 63 ends ``SIGNOFF FAIL remosaic_compact: 26 passed;
  failed: ir, clocks`` (VSS drop 3.19 %, one clock pin at 136.7 ps of slew at TT), and its clock
  power, 9.90 mW, is over the 9.0 mW target. Release 1.6's release run (both levels at one commit,
  ``SIGNOFF PASS`` for each with the lock compared, ``--release``, views, the derivative's
  base-layer digest and spare map committed, ``--record``) is still to be made.
- The derivative's south band west and east hold 5 and 18 clock sinks, under the 24 for which a
  tap is built, so they have no branches of their own (Clock geometry).
- Global placement of the derivative leaves cells overlapping the TSV field (up to 16, by up to
  4 um), which legalization moves out; its floorplan check therefore holds the legalized
  placement, not the globally placed one as the block's does.
- ``duplicates --change --base 1840099`` lists five pairs: the derivative's trunk, pin, macro and
  floorplan steps against the block's (``flow/compact/*.tcl`` against ``flow/*.tcl``, 30 to 148
  lines each), and two runs inside the floorplan check's compact mode against its block mode.
  They were left: the block's steps are release 1.5's inputs, which the plan keeps apart from the
  derivative's (review case D1), and a shared procedure would change them.
- The block's listed misses of release 1.5 stand unchanged (README, Status).

