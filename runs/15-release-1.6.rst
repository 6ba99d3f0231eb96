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
select and the raw writer: 28,970 cells at synthesis against 29,321.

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
