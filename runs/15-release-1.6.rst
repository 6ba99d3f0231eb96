Release 1.6: frames of any height
=================================

Release 1.6 is the block, level ``remosaic``, with two faults of release 1.5 mended and laid out
once in a new run: the frame's row counts wrapped at 16,384 lines, and the seven-layer derivation
changed the kit beyond M8, M9 and their vias. The GDS check now looks at the TSV field exactly, and
the interface document was corrected where it said what the block does not do. The compact
derivative's work (runs/14-release-1.6.rst, first planned as release 1.6) is deferred to a later
release and is not part of this one.

Row counts
----------

Release 1.5 counted the frame's lines in 14-bit registers (``line_count``, ``stream_row`` and
``frame_rows`` in ``row_sequencer``), which wrapped at 16,384 inside a frame. The interface sets no
largest frame. After the wrap the output tags of rows 0 to 6 were not made, the frame start tag
fired again at row 7, the raw line slot (row modulo 12) was wrong since 16,384 is 4 modulo 12, and
the bottom-row substitution took the wrapped count. A full-resolution frame of 16,384 lines lost
output lines 16,377 to 16,383 and its frame end marker, a binned one its last cluster row.

Each unit reads only part of the row, so the sequencer now sends that part and nothing wraps:

====================  ========================================  =====================================
signal                value                                     read by
====================  ========================================  =====================================
``stream_row_low``    row modulo 16                             guide banks and phases, refine's
                                                                position class, binner, tags
``stream_row_slot``   row modulo 12                             raw writer, row select
``stream_row_head``   row, held at 16                           the frame's top rows, line 7 reached
``frame_rows_low``    the frame's line count modulo 16          bottom rows in the flush
====================  ========================================  =====================================

Once a frame has ended, a line is streamed from one row before its line count (a frame end on the
first pixel of the last line) to six rows after it, so the bottom-row decisions in ``row_select``
and ``guide_interp`` are exact from the count modulo 16 (and the cluster row modulo 4). The line
count is four bits with the sticky eight-line flag. The change removes the residue logic of row
select and the raw writer: 28,950 cells at synthesis against 29,321.

The bench gains two long runs in ``tests/cases/long/`` (``make sim-long``, outside the sign-off
bench's draw, with vectors from the model), run by ``make ci`` and ``make signoff``:

================  ==========================================  ===================================
run               release 1.5 RTL                             release 1.6 RTL
================  ==========================================  ===================================
``tall_full``     ``BENCH FAIL`` at cycle 2,099,216, output   ``BENCH PASS``, 4,206,660 cycles,
                  line 16,377 not sent                        31 s
``tall_binned``   ``BENCH FAIL`` at cycle 2,099,600, cluster  ``BENCH PASS``, 2,106,564 cycles,
                  row 4,095 not sent                          11 s
================  ==========================================  ===================================

A frame of 16,376 lines passed on the release 1.5 RTL, as expected. The ten sign-off bench runs pass
on the new RTL. Dropping the guard for the row before the count in ``row_select`` makes
``faults_line`` fail (frame 5, output line 85), so the bench holds that case.

Seven-layer derivation
----------------------

``scripts/derive_platform.tcl`` also took out the pad layer and its GDS number, and switched the
KLayout technology's stream-out of placement blockages off, so that the GDS check would not find the
TSV field's blockage marker. It now takes out M8, M9, V7, V8 and V9 and what names them, and
nothing else in the KLayout files: the layer map keeps the pad layer, the DRC deck keeps its input,
and the stream-out writes placement blockages again.

The first derivation of this kind kept the pad layer in the files that OpenROAD reads as well,
with the extraction rules renumbered so that the pad layer became level 8. The release run on it
(run 65, commit 9579835) stopped in detailed routing, in track assignment, the first time the
router met the pad layer right above M7 with no cut between them::

    [INFO DRT-0181] Start track assignment.
     2# drt::FlexTAWorker::assignIroute_availTracks(drt::taPin*, int&, int&, int&) in /usr/local/bin/openroad.bin
    Command terminated by signal 11

The same routing step on the same database, with the pad layer's track grid removed, crashed at
the same place; the working build on the release 1.5 derivation (run 64) had passed track
assignment with the same RTL. So the pad layer also leaves the technology LEF, the tracks, the RC
set-up and the extraction rules, which then end on M7 as in release 1.5 (V9 is the pad layer's
only cut in the kit). These files are byte for byte those of release 1.5's derivation. This is a
departure from the statement of work's "changes nothing else", forced by the router, and is listed
in the README.

The platform check compares every derived file with the kit's. It allows only the removal of M8,
M9, V7, V8 and V9, and of the pad layer in the files that OpenROAD reads, and it holds the
extraction rules to the kit's up to M7. On the previous derivation it reports two faults::

    FAIL: KLayout/asap7.lyt line 32: changes <produce-placement-blockages>true</produce-placement-blockages> into <produce-placement-blockages>false</produce-placement-blockages>
    FAIL: drc/asap7.lydrc line 121: removes pad = input(96, 0), naming none of M8, M9, V7, V8, V9

The check now runs apart from the platform stage (``make check-platform``, in ``make ci`` and
``make signoff``), so that a change to the check alone does not rebuild every stage.

TSV field check
---------------

``scripts/check_gds_layers.py`` shrank the field by 0.5 um on every side, a slack from the time
when the field was computed from fractions of the die, and it passed any shape at least 90 % of the
die wide. It now checks the field as given (202.77 to 283.878 um by 226.719 to 251.91 um on the
block) on every layer that the platform's layer map names as a mask layer, and lists what it
leaves out: the die outline (235/0) and the placement blockage marker, which the stream-out puts
on a number that the map leaves free. A first version took the marker's number from a probe read
of a small DEF with the technology LEF; on the release run's GDS the probe gave 25/0, which is V2
in the map, while the stream-out had written 26/0, so the check failed on the blockage and would
have left V2 unchecked. A copy with a shape 0.1 um inside each edge of the field (M1 to M4) now
fails (``has 4 shapes in the TSV field``); the 0.5 um slack passed it. On the release run's final
GDS the field holds one shape on 235/0 and one on 26/0, both left out and listed, and nothing on a
mask layer.

Release run
-----------

Run 66 is the release run: a fresh clone of commit b7beef5 with an empty ``build/`` and the
customer's lock beside it, built stage by stage to GDS (8 threads). Before ``make signoff`` the
clone was fast-forwarded to 9d95f61, whose changes (the platform check, the GDS check and its
cases, documents) are inputs of no stage, so every stage stayed up to date. ``make signoff`` was
started first at 49d5576 and stopped in its sign-off command once the GDS check's marker number
was found wrong (TSV field check, above), then run again at 9d95f61 (14 jobs). ``make views``,
``make views-test-checks``, ``make picture`` and ``make clock-picture`` ran beside the own checks,
and ``signoff run --release`` beside those (8 jobs).

====================================  ========  ==========
stage                                 ended     minutes
====================================  ========  ==========
start (b7beef5)                       20:27:12  0
synthesis                             20:28:48  1.6
floorplan, grid, scan flops           20:30:44  1.9
global placement, scan stitching,     20:38:32  7.8
spare groups
resizing, detailed placement          20:44:40  6.1
trunk, clock tree, balance, repair    21:01:43  17.1
global route, detailed route, fill    21:55:40  54.0
ECO (swaps, port round, reset         22:22:48  27.1
register, hold; routed on its first
try)
final stage and GDS                   22:33:36  10.8
sign-off command (second start)       23:03:02  27.1
``make views``                        23:11:31  8.5
====================================  ========  ==========

The stages overlapped with a CI run of 426bf00 (20:34 to 21:07), so their times are longer than on
an idle machine. The sign-off command's verdict::

    FAIL  clocks       14 of 16 items passed, 378 s
            fail port_skew/func/TT/clk_pix: 0.04644 ns (at most 0.04165), u_pix_output.pix_out_data[0]$_SDFF_PP0_/CLK at 0.3528, mean 0.3064; 15 of 60 port registers over
            fail port_skew/func/FF/clk_pix: 0.051965 ns (at most 0.04165), u_pix_output.pix_out_data[0]$_SDFF_PP0_/CLK at 0.3104, mean 0.2584; 15 of 60 port registers over
    SIGNOFF FAIL remosaic (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ========================  ============================
figure                                  release 1.5 (run 60)      release 1.6 (run 66)
======================================  ========================  ============================
cells at synthesis                      29,321                    28,950
setup at SS, TT, FF (``func``)          +47.2, +173.2, +214.9 ps  +74.1, +161.7, +205.3 ps
hold at SS, TT, FF (``func``)           +28.4, +19.1, +8.7 ps     +29.0, +14.8, +3.3 ps
port register skew, ``clk_pix``         38.2 SS, 38.5 FF ps       38.8 SS, 46.4 TT, 52.0 FF ps
clock pin slew at TT                    51.2 ps                   39.2 ps
drop on VDD, VSS                        2.21, 2.31 %              2.25, 2.35 %
workload power                          69.76 mW                  69.62 mW
wire length                             279,110 um                273,845 um
hold buffers (tree, global route, ECO)  1,294, 1,030, 27          1,321, 691, 39
router markers after detailed routing   2                         0
mutants caught (all, control)           28 of 30, 17 of 20        28 of 30, 17 of 20
======================================  ========================  ============================

Port register skew. The ECO stage's port round measured the launch registers at SS only, and
stopped with the 15 ``pix_out_data`` registers +34.2 ps from the mean at SS, since no clock buffer
above them could be made faster (``clkbuf_leaf_20_clk_tap_se_free_net``,
``clkbuf_1_1_0_clk_tap_se_free_net``, ``clkbuf_0_clk_tap_se_free_net``). Sign-off reads them +38.8
ps at SS, which passes, but +46.4 ps at TT and +52.0 ps at FF. Read on run 66's database, the 15
registers are the whole of leaf 20 of tap ``se``'s ungated tree, whose leaf buffer at (483.5, 79.7)
um hangs from ``clkbuf_1_1_0`` at (350.7, 68.0) um by 144 um of wire. That wire takes about 28 ps
at SS and at FF alike, since the extraction has one process corner, while the mean insertion that
the offset is counted from falls at the faster corners; so the leaf's offset grows from SS to FF.
In release 1.5 the same registers passed at every corner. Both items stood in ``tb/pending``.

Hold at FF is +3.3 ps (release 1.5 +8.7 ps), on a path inside ``refine``'s divider, within the
margin that the flow's repair leaves (10 ps at the ECO stage before extraction).

Own checks of ``make signoff`` on run 66: the four-state check, ``make sim-long``, the platform
check, the floorplan check, SLVT 8.1 % of 34,066 instances, the GDS layers and exact TSV field
(nothing on a mask layer in the field), scan shift through all 16 chains (6,645 flops), the SRAM
clock watch, the gate watch, spare reach (largest 34.2 um, mean 14.3 um), the spare map, the
base-layer digest (253,644 instances), the tap table at SS and FF, 2,366 hold buffers against at
most 2,700, and every check on its broken input passed. The parting probe printed ``TARGET MISSED
(listed, not a pass): 3924 registers part beyond 150 ps``. The base-layer digest of run 66 is not
committed, since release 1.6 is not released: ``eco/base_layers.digest`` stays release 1.5's.

The full-frame scan run into the SRAMs (``make test-scan-sram-full``), started beside the sign-off
command at 22:36, had not ended when this record was written (80 minutes in, against 57 in run 60
on a quieter machine), so it is not counted as passed, and ``make signoff`` had not printed its
summary. ``signoff run --release`` on the same build ended ``SIGNOFF FAIL remosaic (not signed off):
28 passed; failed: clocks`` (23:40). ``make views`` and ``make views-test-checks`` passed, with every
views check within its 3 ps.

Port round
----------

Two trials of the ECO stage, each on run 66's routed database (a clone at the trial's commit whose
stages up to routing were up to date, so that only the ECO and final stages ran), followed by
``signoff run --only clocks,timing`` with its own output folder.

Run 67, commit 09fa146. The port round judged the slow and the fast corner, the fast one read
early and scaled to late by the derates, left the scan ports out, and moved a launch leaf over 30
ps late onto the parent net whose predicted offsets were nearest zero at both corners: leaf 20
went onto the root net of tap ``se``'s ungated tree. ``pix_out_data`` then read +3.0 ps at SS and
+20.0 ps at FF, but the port register skew failed at every corner (45.1 ps SS, 45.9 ps TT, 46.2 ps
FF) on four registers ``u_guide_buffer.bank_data3[*]`` of leaf 21, which the round had left out as
scan port registers: sign-off judges the ``func`` mode, where they are port registers too, and the
root net's other leaves came out about 8 ps later with the long wire added to it. Setup +74.1 ps at
SS, hold +2.9 ps at FF.

Run 68, commit d1da530. The port round reads each register's offset with the port budgets' own
measure (``::clock_arrival::measure`` of the constraints: at each corner, midway between early and
late arrival, mean over the port registers without macros and clock gates), which equals the
sign-off command's figure, and keeps the scan port registers. Two rounds of faster clock buffers
come first (for leaves over 30 ps late at either corner), and then a launch leaf still over 36 ps
late hangs on a copy of the chosen buffer higher up its tree, placed on that buffer and driven from
the same net, so that the leaf's long wire loads no branch of the tree
(``flow/eco_leaf_copy.tcl``). On run 66's database it swapped five clock buffers to faster ones
and hung leaf 20 on ``clkbuf_copy_eco_0``, a copy of ``clkbuf_0_clk_tap_se_free_net``, with 17.1 ps
predicted at worst; 39 hold buffers followed, and the ECO stage routed on its first try with no
marker. Sign-off (clocks and timing only):

==========================  =====================  =====================  =====================
figure                      SS                     TT                     FF
==========================  =====================  =====================  =====================
port register skew          25.9 ps                33.4 ps                39.0 ps
(at most 41.65)             (``column_sum[5]``)                           (``bank_data3[39]``)
``pix_out_data`` offsets    -22.7 to -21.8 ps      about -6 ps            +3.9 ps
==========================  =====================  =====================  =====================

Setup was +74.1 ps at SS and hold +3.29 ps at FF, as in run 66. No port register was over its
limit at any corner, and the only failures were the two rows of
``tb/pending``, which the command named as rows under which nothing fails; the list was emptied
(commit c6091b5). The FF figure leaves 2.65 ps of margin, on scan port registers of
``guide_buffer``'s bank 3 (leaf 21), which the round does not move since none is over 36 ps.

Run 69 was the release run of this fix: a fresh clone of 09fa146 with an empty ``build/`` and the
lock beside it, fast-forwarded to d1da530 while the route stage ran (only the ECO stage's scripts
changed) and to c6091b5 after the final stage. Its ECO stage wrote the same changes as run 68
(``eco.txt`` equal). The machine was shut down while its ``make signoff`` ran, before the sign-off
command had printed a verdict, and the build was lost with the machine, so run 69 has no result.

==========================  ========  ==========
stage (run 69)              ended     minutes
==========================  ========  ==========
start (09fa146)             00:54:40  0
synthesis                   00:56:38  2.0
floorplan                   00:58:58  2.3
global placement            01:09:00  10.0
detailed placement          01:14:52  5.9
clock tree                  01:31:40  16.8
routing                     02:29:24  57.7
ECO (d1da530)               03:01:44  32.3
final stage and GDS         03:13:51  12.1
==========================  ========  ==========

Release run
-----------

Run 70 is the release run of release 1.6, on a new machine after run 69 was lost: a fresh clone of
commit a79491f with an empty ``build/`` and the customer's lock beside it, built stage by stage to
GDS (8 threads). Before ``make signoff`` (14 sign-off jobs) the clone was fast-forwarded to 0738c5c,
whose changes are documents and run records, so every stage stayed up to date. ``signoff run
--release`` (8 jobs), ``make views``, ``make views-test-checks``, ``make picture`` and ``make
clock-picture`` ran beside the own checks once the sign-off command had ended. A CI run of a79491f
ran beside the first stages at the lowest priority (CI, below).

==========================  ========  ==========
stage (run 70)              ended     minutes
==========================  ========  ==========
start (a79491f)             03:30:38  0
synthesis                   03:31:43  1.1
floorplan                   03:33:13  1.5
global placement            03:37:50  4.6
detailed placement          03:41:08  3.3
clock tree                  03:51:31  10.4
routing                     04:22:37  31.1
ECO                         04:36:40  14.1
final stage and GDS         04:42:47  6.1
sign-off command            04:55:33  12.7
``--release``               05:14:36  19.1
``make views``              05:19:03  4.5
==========================  ========  ==========

The ECO stage made the same changes as run 68 on run 66's database: five clock buffers of tap
``se``'s ungated tree one flavour faster, leaf 20 on ``clkbuf_copy_eco_0``, seven cells one flavour
slower for hold and 39 hold buffers, routed with no marker on the first try::

    launch leaf clknet_leaf_20_clk_tap_se_free_net: clkbuf_leaf_20_clk_tap_se_free_net moved from clknet_1_1_0_clk_tap_se_free_net to clkbuf_copy_eco_0, a copy of clkbuf_0_clk_tap_se_free_net beside it, predicted 17.1 ps at worst (46.6 before)
    hold step, after 39 buffers (new nets without parasitics): setup WNS 68.8 ps, hold WNS 30.4 ps at the slow corner, 10.1 ps at the fast one
    router markers after the hold buffers: 0

The sign-off command's verdict, in ``make signoff`` and with ``--release``::

    PASS  clocks       16 of 16 items passed, 160 s
    SIGNOFF PASS remosaic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

======================================  ========================  ============================
figure                                  run 66                    run 70
======================================  ========================  ============================
cells at synthesis                      28,950                    28,950
setup at SS, TT, FF (``func``)          +74.1, +161.7, +205.3 ps  +74.1, +161.8, +205.3 ps
hold at SS, TT, FF (``func``)           +29.0, +14.8, +3.3 ps     +27.0, +14.8, +3.3 ps
port register skew, ``clk_pix``         38.8 SS, 46.4 TT,         25.9 SS, 33.4 TT, 39.0 FF ps
                                        52.0 FF ps
clock pin slew at TT                    39.2 ps                   39.2 ps
drop on VDD, VSS                        2.25, 2.35 %              2.25, 2.35 %
workload power                          69.62 mW                  69.64 mW
wire length                             273,845 um                273,835 um
hold buffers (tree, global route, ECO)  1,321, 691, 39            1,321, 691, 39
router markers after detailed routing   0                         0
mutants caught (all, control)           28 of 30, 17 of 20        28 of 30, 17 of 20
======================================  ========================  ============================

The hold buffer counts by stage are those of the flow logs. ``make hold-buffers`` counts 2,366 in
both runs, and on run 70 it gives 1,321, 1,006 and 39 by stage, 1,215 of them reaching a scan input
(the script's count at global route has been larger than the flow log's since release 1.5). The worst port
register at FF is ``u_guide_buffer.bank_data3[39]``, a scan port register of leaf 21, 2.65 ps inside
the limit, and the 15 ``pix_out_data`` registers are no longer the latest at any corner.

Own checks of ``make signoff`` on run 70, all passed: the four-state check (6,989 ``clk_pix`` and 636
``clk_reg`` edges), ``make sim-long`` (``tall_full`` 4,206,660 cycles, ``tall_binned`` 2,106,564),
the platform check (197 files against the kit), the floorplan check, SLVT 8.1 % of 34,067
instances, the GDS layers and the exact TSV field (one shape on 235/0 and one on 26/0 in the field,
both left out and listed, nothing on a mask layer), scan shift through all 16 chains (6,645 flops),
the SRAM clock watch, the gate watch, spare reach (largest 34.2 um, mean 14.3 um), the spare map
(52 groups, 696 cells), the base-layer digest (253,644 instances in 932 rows), the tap table at SS
and FF (tap means 362.7 to 403.6 ps at SS, 245.0 to 281.0 ps at FF), 2,366 hold buffers against at
most 2,700, and every check on its broken input. The full-frame scan run into the SRAMs passed::

    test-scan-sram-full: PASS in 4272 s, seed 1: 16 chains shifted for 2500 clk_pix edges, 9144 raw and 2492 guide macro writes in the shift, 8 and 2 in 100 capture cycles, then reset at cycle 2700 (from build/flow/results/asap7/remosaic/base/6_final.odb)
    signoff: SIGNOFF PASS and every own check passed (remosaic)

The parting probe printed ``TARGET MISSED (listed, not a pass): 3907 registers part beyond 150
ps``, up to 225.4 ps within a tap and 247.6 ps between sibling taps. ``make views`` and ``make
views-test-checks`` passed, with every views check within its 3 ps, and the layout and clock
pictures were drawn from the final database.

CI
--

``.ci/run`` on a clean clone of a79491f, with HOME an empty folder and only ``PATH`` in the
environment, passed in about 22 minutes (03:30 to 03:53), at the lowest priority beside the release
run's first stages: the sign-off command's bench items, the long bench runs, the four-state check,
the platform check, the SRAM clock watch, the gate watch, the placed checks, the scan run into the
SRAMs with a short frame, ``--early`` and every own check on its broken input, with the compact
derivative's checks beside them. A second run on a clean clone of 0431383, which adds the release
documents, passed in 21 min 31 s on an otherwise idle machine.
