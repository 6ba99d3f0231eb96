Release 1.7: the seven-layer set-up of the statement of work
=============================================================

Release 1.7 is the block, level ``remosaic``, laid out again on the seven-layer set-up that the
statement of work describes: the kit with M8, M9, V7, V8 and V9 taken out of every file, and
nothing else changed. Release 1.6 also took the pad layer out of the files that OpenROAD reads.
The GDS check of the TSV field now looks at every layer of the file. The RTL, the bench, the
constraints and the floorplan are those of release 1.6. The compact derivative stays deferred.

Seven-layer derivation
----------------------

``scripts/derive_platform.tcl`` takes M8, M9, V7, V8, V9 and every block, line and table that
names them out of the kit, as its first version for release 1.6 (9579835) did. The pad layer stays
in the technology LEF and the tracks, and its extraction tables become level 8, since OpenRCX
counts levels over the routing layers. ``scripts/check_platform.tcl`` holds every derived file to
the kit's with only that change. It passes on the new derivation (197 files) and fails on release
1.6's with 32 faults, for example::

    FAIL: routing layers are 'M1 M2 M3 M4 M5 M6 M7', not 'M1 M2 M3 M4 M5 M6 M7 Pad'
    FAIL: lef/asap7_tech_1x_201209.lef line 627: removes LAYER Pad, naming none of M8, M9, V7, V8, V9
    FAIL: openRoad/make_tracks.tcl line 1: removes make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080, naming none of M8, M9, V7, V8, V9
    FAIL: rcx_patterns.rules line 5: changes LayerCount Pad into LayerCount M7

``tests/cases/platform_pad_openroad.tcl`` rebuilds release 1.6's files from the new derivation,
byte for byte (``diff -r`` against run 70's platform shows no difference in ``lef``, ``openRoad``,
``setRC.tcl`` and ``rcx_patterns.rules``), and ``make test-checks`` requires the check to fail on it.

Router crash
------------

Run 65 (9579835) had stopped in detailed routing on this set-up, in track assignment, and so had
the same step with the pad layer's tracks removed. Both were reproduced here on the flow's small
``gcd`` design, routed on the derived set-up with global routing pushed onto M7 (M2 to M6 at 90 %
adjustment), which gave 197 M7 guides::

    [INFO DRT-0036] M7 guide region query size = 197.
    [INFO DRT-0181] Start track assignment.
    Signal 11 received
     2# drt::FlexTAWorker::assignIroute_availTracks(drt::taPin*, int&, int&, int&) in /usr/local/bin/openroad.bin

The same crash follows with the pad layer's track grid destroyed before global routing
(``pad track grid: NULL``). The ``gcd`` flow's own route, which leaves M7 empty, completed on the
same set-up, as did ``drt::check_drc`` and OpenRCX extraction with the level-8 rules.

The cause is in the router's source. For an iroute on a layer that the router treats as
unidirectional (M7 is ``RECTONLY``), ``assignIroute_availTracks`` reads the default via of the
next layer up, ``getLayer(lNum + 1)->getDefaultViaDef()``, whenever the layer is not the
technology's top one, and takes its shapes without a null check. In the kit that layer is V7. On
the seven-layer set-up it is the pad layer, a routing layer, which has no default via, so the
router dereferences a null pointer on the first M7 guide. Neither the tracks nor the routing
layer settings change that test, which uses the technology's top layer.

Mend. The block routes its signals and clocks on M2 to M6 (``MAX_ROUTING_LAYER`` M6, the trunk rule
on M5 and M6), and M7 carries the grid alone. Release 1.6 put little on M7: 2,313 of 1,766,926
global route resources (0.13 %), and 83 nets with any M7 segment in its final DEF, the longest
13 segments. Clock wires are estimated with the mean of M5 and M6. The floorplan check holds the
flow to M2 to M6 and the technology's metals to M7 under the pad layer. Run 70's clock tree
database, read into the new technology and routed on M2 to M6, passed track assignment::

    [INFO DRT-0181] Start track assignment.
    [INFO DRT-0182] Complete track assignment.

On the full block the cost shows in detailed routing. The route stage's detailed route took
48.5 min and 35.9 GB at its peak (run 70: 19.4 min, 9.8 GB), and the ECO stage's hold route
30.8 min (run 70: 9.5 min), with violation counts per pass close to run 70's. A CI run shared the
machine during the route stage's first 17 minutes, which explains part of the time but not the
memory. The cause was not analysed.

TSV field check
---------------

``scripts/check_gds_layers.py`` looked at the TSV field only on the GDS numbers that the layer map
names, and listed shapes on any other number as not checked. The kit's front-end layers (well 1/0,
fin 2/0, gate cut 10/0, active 11/0, select 12/0 and 13/0, LIG 16/0, LISD 17/0, SDT 88/0, SLVT
97/0, LVT 98/0) are among those numbers, and the standard cells draw on most of them. The check now
fails on a shape on any layer in the field, except the die outline (a box equal to the die on the
number that the map names DIEAREA) and the field's placement blockage marker (one box exactly
equal to the field on a number that the map leaves free). Each of those is printed as left out.
The new case ``gds_field_well.gds`` (a 1 x 1 um shape on 1/0 at the field's centre) fails::

    FAIL: tests/cases/gds_field_well.gds shape on 1/0 in the TSV field: (242.824,238.815;243.824,239.815)

A shape on 2/0, a second marker and a marker 1 um smaller than the field also failed in trials
that are not kept. On run 70's GDS the check passed, with the outline on 235/0 and the marker on
26/0 left out.

Open clock net after the ECO stage
----------------------------------

The ECO stage's port round moved two launch leaves of tap ``se`` onto copies of the tap's ungated
root buffer (run 70 moved one)::

    eco: launch leaf clknet_leaf_21_clk_tap_se_free_net: clkbuf_leaf_21_clk_tap_se_free_net moved from clknet_1_0_0_clk_tap_se_free_net to clkbuf_copy_eco_0, a copy of clkbuf_0_clk_tap_se_free_net beside it, predicted 9.9 ps at worst (39.1 before)
    eco: launch leaf clknet_leaf_20_clk_tap_se_free_net: clkbuf_leaf_20_clk_tap_se_free_net moved from clknet_1_1_0_clk_tap_se_free_net to clkbuf_copy_eco_1, a copy of clkbuf_0_clk_tap_se_free_net beside it, predicted 15.8 ps at worst (51.7 before)

The hold step's detailed route ended with no marker, but the sign-off command found the second
copy's net open::

    FAIL  parasitics   0 of 3 items passed, 81 s
            fail SS: 1 of 34793 loaded nets have no or partial parasitics (unrouted or open?): clkbuf_copy_eco_1_net
    FAIL  lvs          6 of 7 items passed, 279 s
            fail opens: 1 of 34958 nets open: clkbuf_copy_eco_1_net (clkbuf_copy_eco_1/Y on M1 at 395.264 42.966 um does not reach clkbuf_leaf_20_clk_tap_se_free_net/A)
    FAIL  routing      6 of 7 items passed, 682 s
            fail opens: 1 of 34956 signal nets open: clkbuf_copy_eco_1_net (clkbuf_copy_eco_1/Y on M1 at 395.264 43.164 um does not reach clkbuf_leaf_20_clk_tap_se_free_net/A)

Every other item of the sign-off command had passed when it was stopped. In the ECO database the
net had neither a wire nor a guide. The copies' output nets are made by ``flow/eco_apply.tcl``,
in the session before the hold step, and the hold step's incremental global route gave them no
guide. On a copy of the database before the hold step, an incremental route left both copies'
nets without a guide, with or without their pins connected again or the copies moved, while a
global route of the block gave them 11 and 10 guides. The detailed router leaves a net without a
guide unrouted and reports no marker for it. In run 70 the single copy's net had been routed.

A first mend (ba94035) connected the copies' pins again after the incremental route started,
and routed any net left without a wire again after an incremental route. The hold step's log
still showed the net bare after the detailed route, and the stage was stopped during its second
route. A second mend (6ecb95e) gave the block a global route before the first detailed route
whenever a net had neither a wire nor a guide. The ECO stage then routed with no marker and no
bare net, but the nets that the hold step routes afresh (every port net and every net with a
rule) took the new guides, and the sign-off command failed hold at FF::

    FAIL  slack        34 of 36 items passed, 75 s
            fail hold/func/FF: -0.005558 ns (at least 0), scan_in[14] to g_group_reset[2].u_reset_stage.reset_out$_DFF_P_/SI; 41 of 14448 endpoints miss, by 0.1149 ns in all

The mend that stands (ca9708a) keeps the first detailed route on the incremental route's guides,
as in release 1.6. A net that it leaves without a wire then gets the guides of a global route of
the block and a second detailed route, which keeps every other net's wires, and the stage stops
if a signal net of two or more pins is still without a wire. That test, run on this run's first
ECO database, lists ``clkbuf_copy_eco_1_net`` and nothing else, and on run 70's final database
nothing. The ECO stage ran again from the routed database.

Release run
-----------

Run 71 is the release run of release 1.7: a fresh clone of commit e08e9ab with an empty
``build/`` and the customer's lock beside it, built stage by stage to GDS (8 threads). The
clone was fast-forwarded to each mend of the ECO stage in turn, and the ECO and final stages ran
again from the routed database; no earlier stage's inputs changed. ``make signoff`` (14 sign-off
jobs) ran on the build of ca9708a. A CI run of 1e0a749 shared the machine from 07:43 to 08:00,
and one of ca9708a from 12:04.

=====================================  ========  ==========
stage (run 71)                         ended     minutes
=====================================  ========  ==========
start (e08e9ab)                        07:24:41  0
synthesis                              07:25:29  0.8
floorplan                              07:26:41  1.2
global placement                       07:30:36  3.9
detailed placement                     07:33:39  3.1
clock tree                             07:42:04  8.4
routing                                08:41:19  59.3
ECO (e08e9ab)                          09:16:18  35.0
final stage and GDS (e08e9ab)          09:22:13  5.9
sign-off command, stopped on the open  09:37     13
ECO (ba94035), stopped                 10:21     43
ECO (6ecb95e)                          10:57:20  34.8
final stage and GDS (6ecb95e)          11:02:42  5.4
sign-off command, stopped on hold      11:12     8
ECO (ca9708a)                          12:09:14  57.0
final stage and GDS (ca9708a)          12:16:24  7.2
=====================================  ========  ==========

The ECO stage of ca9708a made the same port round and hold step as before; its two routes
ended with no marker::

    nets without a wire after routing: clkbuf_copy_eco_1_net; global route of the block, routed again
    nets without a wire after routing: 0
    router markers after the hold buffers: 0

The sign-off command's verdict in ``make signoff``::

    PASS  clocks       16 of 16 items passed, 205 s
    PASS  routing      7 of 7 items passed, 739 s
    SIGNOFF PASS remosaic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ============================  ============================
figure                                  run 70 (release 1.6)          run 71 (release 1.7)
======================================  ============================  ============================
cells at synthesis                      28,950                        28,950
placed cells                            34,067                        34,399
global route usage, overflow            4.72 %, 0                     5.75 %, 0
wire on M5, M6, M7                      15,098, 74,995, 860 um        14,792, 74,447, 0 um
wire length                             273,835 um                    275,548 um
setup at SS, TT, FF (``func``)          +74.1, +161.8, +205.3 ps      +89.9, +186.0, +227.1 ps
hold at SS, TT, FF (``func``)           +27.0, +14.8, +3.3 ps         +32.1, +17.3, +7.5 ps
port register skew, ``clk_pix``         25.9 SS, 33.4 TT, 39.0 FF ps  28.8 SS, 31.6 TT, 34.2 FF ps
clock pin slew at TT                    39.2 ps                       36.3 ps
drop on VDD, VSS                        2.25, 2.35 %                  2.24, 2.35 %
workload power                          69.64 mW                      69.69 mW
hold buffers (``make hold-buffers``)    1,321, 1,006, 39 (2,366)      1,712, 928, 25 (2,665)
router markers after detailed routing   0                             0
======================================  ============================  ============================

The worst ``clk_pix`` port register at every corner is now ``u_guide_interp.column_sum[5]``, 7.5 ps
inside the limit at FF. The hold buffers rose by 299 to 2,665, 35 under the limit of 2,700: 1,712
after the tree (1,321 in run 70) and 928 after global route. The clock tree step's estimate of the
clock wires moved from M6 and M7 to M5 and M6, whose resistance is higher, and the routes changed;
which of the two added the buffers was not analysed.

CI
--

``.ci/run`` on clean clones, with HOME an empty folder and only ``PATH`` in the environment, at the
lowest priority beside the release run's stages: 1e0a749 (the derivation, the flow's routing
layers and the platform check) passed in 17 min 20 s (07:43 to 08:00), and ca9708a (the last ECO
stage mend) in 24 min 14 s (12:04 to 12:28), each with the platform check failing on release 1.6's
derivation (``platform_pad_openroad: fails as it must``), the GDS check failing on the well shape
(``gds_field_well: fails as it must``) and the floorplan check's line ``ok: signals on M2 to M6,
metals end on M7 under the pad layer``.

Own checks
----------

Own checks of ``make signoff`` on run 71, all passed: the four-state check, ``make sim-long``, the
platform check (197 files against the kit, routing layers M1 to M7 and Pad), the floorplan check
(``ok: signals on M2 to M6, metals end on M7 under the pad layer``), SLVT 8.0 % of 34,399
instances, the GDS layers and the TSV field on every layer (the die outline on 235/0 and the
blockage marker on 26/0 left out), scan shift through all 16 chains, the SRAM clock watch, the
gate watch, spare reach (largest 34.2 um), the spare map (52 groups, 696 cells), the base-layer
digest (254,141 instances in 932 rows), the tap table (tap means 376.4 to 416.5 ps at SS, 243.9
to 284.7 ps at FF), 2,665 hold buffers against at most 2,700, and every check on its broken input,
``platform_pad_openroad`` and ``gds_field_well`` among them. The full-frame scan run into the
SRAMs passed::

    test-scan-sram-full: PASS in 4839 s, seed 1: 16 chains shifted for 2500 clk_pix edges, 9144 raw and 2492 guide macro writes in the shift, 8 and 2 in 100 capture cycles, then reset at cycle 2700 (from build/flow/results/asap7/remosaic/base/6_final.odb)
    signoff: SIGNOFF PASS and every own check passed (remosaic)

The parting probe printed ``TARGET MISSED (listed, not a pass): 4049 registers part beyond 150
ps``, up to 225.8 ps within a tap and 249.4 ps between sibling taps. ``signoff run --release``
ended ``SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, and ``make views``, ``make views-test-checks``, ``make picture`` and ``make
clock-picture`` passed on the same build. The committed ``eco/base_layers.digest`` is the one that
``make base-digest`` wrote from the final database.
