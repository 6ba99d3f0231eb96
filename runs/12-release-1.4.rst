Release 1.4: spare cells and metal-only changes
===============================================

Release 1.4 is release 1.3 (the 1.2 GHz grade, ``clk_pix`` at 833 ps) with spare cell groups in
the base layers and a flow for metal-only changes, proven by a trial change that was built and
signed off on the release database and is kept here, not in ``eco/``. Function, cycle behaviour,
outline, pins and every target of release 1.3 are held. The lock is unchanged.

Spare groups
------------

``flow/spares.tcl``, sourced after the last global placement (``flow/release_channels.tcl``), with
``flow/spare_sites.py`` choosing the places and ``flow/spare_kinds.tcl`` the cells
(Remosaic engine specification, Spare cells and metal-only changes):

- a full group (sixteen cells) on each 40 um grid square with at least 100 logic cells, at the
  logic cell nearest their centroid, unless that cell stands up a raw channel more than 30 um past
  its south end; small groups (eight cells) up the raw channels among the read registers, until
  each is within 34 um of one; then a full group wherever a register is still beyond 34 um;
- flavours: the gates and the buffer LVT (a fix meets the block's worst slack, near 60 ps at SS,
  plus up to 40 um of wire each way), the delay cells RVT (they are there for hold delay), the
  flops the design's ``SDFHx1_ASAP7_75t_R``, the tie cells RVT;
- FIRM on free row sites next to the place (rows are cut under the TSV field and in the macro
  halos); combinational spares, tie cells and tie nets ``dont_touch``; the ECO stage's flavour
  swaps skip every ``spare_*`` cell;
- one flop behind the clock gate of the nearest gated register, where one stands within 40 um,
  else a second ungated flop; the other on the nearest ungated register's tree, or on ``clk_reg``
  where a ``clk_reg`` register stands within 40 um; ``D`` tied low, ``SE`` on the scan enable net;
  each spliced into a chain of its domain between a register and its successor where the two
  wires to them are shortest.

Builds before the release run
-----------------------------

All at 8 threads in the working checkout, from the release 1.3 synthesis and floorplan (their
inputs unchanged), with ``flow/spares.tcl`` being written:

- First placement: the spare flops were spliced in after the nearest register on the same clock
  net. Resizing widened two spare flops over their neighbours (``SDFHx1`` to ``SDFHx2``, driving
  scan wires up to 236 um long), and detailed placement stopped on the overlaps (``DPL-0033``).
  Splicing by the shortest two wires left no spare scan output over 40 um (half-perimeter).
- Second placement, with the spare flops ``dont_touch`` until the tree: resizing stopped with
  ``RSZ-3006``, unable to buffer the scan enable net in front of a ``dont_touch`` flop. The flops
  are now left free, as the tree builder needs them.
- Third build, to GDS, and then rebuilt once unchanged (a comment in ``flow/spares.tcl`` had
  changed its stage's inputs): the ECO stage ended with setup +49.6 ps at SS and no router marker;
  4,003 hold buffers after the tree, 1,294 after global route and 101 in the ECO stage (release
  1.3: 3,579, 16 and 117). The sign-off command's ``clocks`` check failed on this database: the
  clock pin of ``spare_g26_dff_gated``, a group at the east edge among the pixel output's launch
  registers, saw 60.976 ps of slew at TT against 60 ps. It was clocked behind the raw buffer's
  gate, whose nearest leaf stood 88 um away. Groups with no gated register within 40 um now get a
  second ungated flop (``dff_free_1``); seven groups do (below). Spare map and reach on this
  database: 49 groups, 656 cells, every spare with its master and place; every register within
  34.1 um of a usable group. The sign-off command on this database (14 jobs, then 5, no ``--record``)
  passed every check but ``clocks`` (the slew above) and ``record`` (cell area 5,541.7 um² against
  the recorded 5,383.6 um², since nothing was recorded): setup +58.0 ps at SS, hold +7.4 ps at FF,
  70.89 mW.
- The same flow with ``PLACE_DENSITY`` 0.62 (6 threads, ``build/flow-s5``), to see the digest
  comparison fail on a base built with a changed placement setting (review case S5): the ECO
  stage's hold step stopped with ``DRT-1231``, ``Pin spare_g17_xor2/A does not have access
  point``, after 2 min 51 s of detailed routing, so that build has no final database and its
  comparison was not made. The release base routed clean. The hold step has no second route for
  this fault; the change flow has one.

Release run
-----------

A fresh clone of commit 7ac60ee with an empty ``build/`` and a copy of the customer's lock beside
it; ``make signoff`` at 8 threads for the flow and 14 jobs for the sign-off command, with
``--record``. Its sign-off command ended ``SIGNOFF PASS remosaic: 28 passed``, but one own check
failed: ``test-checks`` could not build its all-SLVT broken input, since
``tests/cases/all_slvt.tcl`` tried to change the master of a ``dont_touch`` spare (``ODB-0368``).
That builder now leaves the spares as they are (commit 50328c7, which changes no flow input, and
the check still fails on its input: SLVT 98.2 %). ``make signoff`` was stopped during the
full-frame scan run, the clone was moved to 50328c7, and ``make signoff`` ran again on the same
build: every flow stage was up to date (their inputs' contents and command lines are those of
7ac60ee), so it ran the sign-off command and every own check again. Then, at 50328c7 on the same
build, ``signoff run signoff/remosaic.toml --release``, ``make views``, ``make views-test-checks``
and ``make picture``. The release commit is 50328c7; its flow results were made from an empty
``build/`` at 7ac60ee.

====================================  ========  ==========
stage                                 ended     minutes
====================================  ========  ==========
start (7ac60ee)                       04:09:38  0
synthesis                             04:10:14  0.6
floorplan, grid, scan flops           04:11:07  0.9
global placement, scan stitching,     04:14:29  3.4
spare groups
resizing, detailed placement          04:16:40  2.2
clock tree, balance, repair           04:19:09  2.5
global route, detailed route, fill    04:45:06  26.0
ECO (swaps, port round, hold)         04:54:56  9.8
final stage and GDS                   04:59:47  4.9
sign-off command (first run)          05:12     12.5
make signoff again (50328c7)          06:21:54  57.6
====================================  ========  ==========

The verdict block of the second ``make signoff`` (notes left out)::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  placement    4 of 4 items passed, 44 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  crossings    6 of 6 items passed, 87 s
    PASS  electrical   13 of 13 items passed, 114 s
    PASS  parasitics   3 of 3 items passed, 116 s
    PASS  corners      11 of 11 items passed, 116 s
    PASS  bench        14 of 14 items passed, 117 s
    PASS  slack        36 of 36 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  grid         7 of 7 items passed, 183 s
    PASS  macros       11 of 11 items passed, 284 s
    PASS  constrained  19 of 19 items passed, 293 s
    PASS  exceptions   3 of 3 items passed, 293 s
    PASS  clocks       16 of 16 items passed, 293 s
    PASS  sdc          21 of 21 items passed, 293 s
    PASS  power        4 of 4 items passed, 326 s
    PASS  gatesim      20 of 20 items passed, 326 s
    PASS  lvs          7 of 7 items passed, 330 s
    PASS  routing      7 of 7 items passed, 690 s
    PASS  ir           2 of 2 items passed, 740 s
    PASS  mutants      2 of 2 items passed, 805 s
    PASS  rtl          6 of 6 items passed, 900 s
    PASS  drc          3 of 3 items passed, 927 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS remosaic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Flow figures. The spare step placed 49 groups, 656 cells, and spliced 98 flops into the chains.
Global route had no overflow (5.29 % of the resources used). Hold repair inserted 4,099 buffers
after the tree and 1,111 after global route (release 1.3: 3,579 and 16); the router left 1 marker,
against the only ``VSS`` stack of a short row, whose signal net the hold step routed again. The
ECO stage swapped 1 cell faster and 2 slower and 6 clock buffers of the port round, and its hold
step added 114 buffers (117), leaving no marker. The tree's balance target was 733.6 ps at SS
(677.7).

The hold buffers grew on the scan paths. On the final database 1,607 hold buffers (chains of
them counted to their endpoint) end at a flop's ``SI`` pin, 309 of them at a spare flop's, against
1,102 on release 1.3; 3,603 end elsewhere (3,593). A spare flop spliced between registers of
another clock tree makes two shift paths between trees that share no clock path, each of which
needs about 45 ps of delay at FF. Their area is in the cell area below (5,531.8 um² against
5,383.6 um²); the shift paths are 10 ns long, so setup is not touched.

Timing at 833 ps against release 1.3:

===========  ====================  ====================  ===================  ===================
corner       setup ``func``        hold ``func``         setup ``shift``      hold ``shift``
===========  ====================  ====================  ===================  ===================
SS           +55.3 ps (+59.8)      +27.2 ps (+29.9)      +4.93 ns (+4.93)     +27.2 ps (+29.9)
TT           +165.9 ps (+135.7)    +18.4 ps (+18.8)      +5.02 ns (+5.03)     +18.4 ps (+18.8)
FF           +208.2 ps (+183.4)    +8.4 ps (+8.5)        +5.07 ns (+5.07)     +8.4 ps (+8.5)
===========  ====================  ====================  ===================  ===================

Other figures (release 1.3 in brackets): workload power 70.75 mW (69.85), of which the SRAMs
47.54 (47.54), clock 9.58 (8.82), sequential 8.97 (8.87), combinational 4.66 (4.62); the 656
spares draw 0.11 mW, 0.16 % of the total, mostly the clocked spare flops. Static drop 2.44 % on
``VDD`` (15.3 mV) and 2.78 % on ``VSS`` (17.5 mV) against 3 % (2.39 and 2.73). Port register skew
22.7 ps against 41.65 ps (27.6), clock pin slew 27.6 ps at TT against 60 ps (27.0), ``clk_pix``
insertion 652.3 ps at SS (619.2). SLVT 7.3 % of 37,792 instances (7.5 % of 36,546). Cells: 29,465
at synthesis (27,292 logic cells), the same; 37,792 placed instances (fill and taps aside), of which
656 are spares.

Spares on the final database (``make spare-map``, ``make spare-reach``):

- kinds: ``INVx1`` 98, ``NAND2x1`` 82, ``NOR2x1`` 82, ``AOI22x1`` 33, ``OAI22x1`` 33, ``XOR2x1`` 33,
  ``BUFx4`` 33, ``HB4xp67`` 82, ``SDFHx1`` 98, ``TIELOx1`` 49, ``TIEHIx1`` 33; none in use, every one
  with its master and place;
- flops by clock: 42 behind a unit's gate (the raw buffer's 28, refine's 10, row select's 3, the
  window's 1), 50 on the ungated ``clk_pix`` tree, 6 on ``clk_reg``; seven groups (g04, g05, g09,
  g14 and g25 in the south band, g26 at the east edge, g27 by the register port) have two
  ungated flops;
- reach: 6,613 registers, all 49 groups usable; mean 13.9 um, median 13.5 um, 95th percentile
  26.4 um, largest 34.1 um (Manhattan, to the group's centre); no register beyond 40 um. Without
  the channel groups (``make test-spare-reach-bad``) 561 registers are beyond 40 um, up to
  100.8 um (on the first 1.4 build's tree database);
- chains: 6,711 flops (6,613 and 98 spares): chains 0 to 14 on ``clk_pix`` with 448, 436, 436,
  431, 430, 430, 434, 430, 431, 431, 430, 435, 430, 434 and 449 flops, chain 15 on ``clk_reg``
  with 196; the floorplan check finds every scan flop in a chain, and ``make test-scan`` shifts
  through all 16;
- base-layer digest: 258,258 instances in 932 rows (``eco/base_layers.digest``, written from this
  build's final database by ``make base-digest``); with one filler moved by one site the
  comparison fails on that row.

The second ``make signoff`` ended ``signoff: SIGNOFF PASS and every own check passed``. Its
sign-off command took about 16 min; the full-frame scan run beside it took 57 min (3,447 s),
slowed by the trial change and CI running beside it::

    test-scan-sram-full: PASS in 3447 s, seed 1: 16 chains shifted for 2500 clk_pix edges, 9318 raw and 2476 guide macro writes in the shift, 3 and 0 in 100 capture cycles, then reset at cycle 2700 (from build/flow/results/asap7/remosaic/base/6_final.odb)

``signoff run signoff/remosaic.toml --release`` at 50328c7 on the same build, started while the
scan run was still going, ended ``SIGNOFF PASS remosaic: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` at 06:24:19. ``make views`` at 50328c7 stopped in
``scripts/views_figures.py`` (``chain 0 lists 430 flops for a length of 448``: it counted braced
names, and the spare flops' names are not braced); at baa34cb, which changes only that script, on
the same build, ``make views`` passed every check (06:22:47) and ``make views-test-checks`` saw
every views check fail on its broken copy (06:23:14). ``make picture`` drew doc/layout.png.

CI. ``.ci/run`` on a clean clone with HOME an empty folder and a bare ``PATH`` passed on 50328c7
(1,197 s, beside the release run) and on bc447df (855 s); it was not run on the records commits.

Trial change
------------

Chosen and specified here, built with the change flow on the release database, and signed off
once in full at 833 ps. It is not in ``eco/``: the build copied it into ``eco/trial/`` of the
release run's clone, untracked.

Specification (T1). A valid gap (``STATUS`` bit 1, ``VALID_GAP``) is reported for full-resolution
frames only; in binned frames the gap is completed as before and not reported. Hardware: the
``valid_gap`` event of ``pix_input`` passes a new register behind ``row_select``'s clock gate,
which is shut for binned frames and open through reset, and ``row_sequencer``'s ``STATUS`` bit 1
register takes that register's output; the bit reaches the register port through the existing
status path (status word, transfer, sticky bit). The event arrives one cycle later, inside the
status latency that the model allows. Size: one spare flop behind a unit's gate, one delay cell,
one inverter; three units touched (``pix_input``'s output, ``row_select``, ``row_sequencer``'s
input gate).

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


The bench patch (``eco/trial/tb.patch``): the reference model reports ``VALID_GAP`` only for frames
whose settings are full-resolution, and the ``binning`` run gains a gap in a binned frame, whose
``STATUS`` read must stay 0. The bench's vectors are generated from the patched model, and the
copy of the bench reads them::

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

The change is visible to the bench: the release RTL with the patched bench fails ``binning``
(``read of 0x05 expected 0x0000 (mask 0xffff), got 0x0002 (run description line 40)``), and the
patched RTL passes all ten runs (sign-off ``bench``, 14 of 14 items, on the first 1.4 build).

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

    # group g10 stands in row_select's gated logic: its gated flop is behind row_select's clock gate
    set flop [spare g10 dff_gated]
    set invert [spare g10 inv_0]
    set delay [spare g10 hb_0]

    # valid_gap, true, through a delay cell (hold from the ungated tree into the gated one) to the flop
    attach $invert A $gap_inverted
    attach $invert Y [new_net gap]
    attach $delay A [net change_gap]
    attach $delay Y [new_net gap_delayed]
    attach $flop D [net change_gap_delayed]
    # the flop's inverted output takes the place of valid_gap's at the event register's gate; it
    # keeps driving the next scan stage
    attach $reader $reader_pin [pin_net $flop QN]

Build. In the release run's clone at 7ac60ee, once its final database was written (05:00):
``make base-digest``, its digest copied to ``eco/base_layers.digest`` there, and ``make
change-signoff CHANGE=trial``. The patched RTL synthesized to 29,220 cells (the release's RTL to
29,465). The rebuilt base matched the digest (``PASS: the base layers of ... match
eco/base_layers.digest (258258 instances)``). The edits, as ``flow/change.tcl`` logged them::

    change: spare_g10_inv_0/A from spare_g10_lo to _01273_
    change: spare_g10_inv_0/Y from no net to change_gap
    change: spare_g10_hb_0/A from spare_g10_lo to change_gap
    change: spare_g10_hb_0/Y from no net to change_gap_delayed
    change: spare_g10_dff_gated/D from spare_g10_lo to change_gap_delayed
    change: _43601_/A from _01273_ to spare_g10_dff_gated_scan
    spares taken: spare_g10_dff_gated spare_g10_hb_0 spare_g10_inv_0
    nets changed: _01273_ change_gap change_gap_delayed spare_g10_dff_gated_scan spare_g10_lo
    cells: 258258, as in the base

(``_01273_`` is ``valid_gap``'s inverted output net, ``_43601_`` the ``NOR2`` in front of
``status_events[1]``, and ``spare_g10_dff_gated_scan`` the spare flop's inverted output, which keeps
driving the next scan stage.) Group g10 stands at (268.3, 63.2) um among row select's gated logic,
about 60 um from ``pix_input`` and ``row_sequencer``; its gated flop is behind row select's gate.

Routing: the 5 changed nets and the 155 nets with a non-default rule or a port were routed again,
the router left no marker, and every changed net has wires. The new paths (the worst through each
changed net), with wires estimated from the placement and then extracted from the routes:

==============================  ====================  ====================  ====================  ====================
net                             SS setup, before      FF hold, before       SS setup, after       FF hold, after
==============================  ====================  ====================  ====================  ====================
``_01273_``, ``change_gap``,     +368.3 ps (flop D)    +41.4 ps (flop D)     +370.3 ps (flop D)    +68.0 ps (flop D)
``change_gap_delayed``
``spare_g10_dff_gated_scan``    +241.4 ps (scan SI)   +49.8 ps (STATUS 1)   +291.4 ps (scan SI)   +34.3 ps (STATUS 1)
==============================  ====================  ====================  ====================  ====================

The hold from ``valid_gap`` (ungated) into the gated spare flop is the case of review S2: the
inverter, the delay cell and the wire give it 68.0 ps at FF.

Sign-off (``signoff run signoff/change.toml -D change=trial``, 14 jobs, at 7ac60ee): every check
passed but ``record``, which found no row for ``remosaic-trial`` in ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  placement    4 of 4 items passed, 41 s
    PASS  parasitics   3 of 3 items passed, 64 s
    PASS  crossings    6 of 6 items passed, 64 s
    PASS  electrical   13 of 13 items passed, 66 s
    PASS  slack        36 of 36 items passed, 67 s
    PASS  bench        14 of 14 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  corners      11 of 11 items passed, 78 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  frozen       3 of 3 items passed, 96 s
    PASS  constrained  19 of 19 items passed, 129 s
    PASS  exceptions   3 of 3 items passed, 129 s
    PASS  clocks       16 of 16 items passed, 130 s
    PASS  sdc          21 of 21 items passed, 130 s
    PASS  macros       11 of 11 items passed, 133 s
    PASS  gatesim      20 of 20 items passed, 180 s
    PASS  power        4 of 4 items passed, 193 s
    PASS  lvs          7 of 7 items passed, 217 s
    PASS  routing      7 of 7 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 429 s
    PASS  ir           2 of 2 items passed, 628 s
    PASS  rtl          6 of 6 items passed, 835 s
    PASS  drc          3 of 3 items passed, 946 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for remosaic-trial: run once with --record, and commit it
    SIGNOFF FAIL remosaic-trial (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``frozen`` kept ``base_layers``, ``pins`` and ``outline`` against the release's final database;
``equiv`` and ``rtl`` compared the final netlist with the patched synthesis and the patched RTL;
``bench`` and ``gatesim`` ran the patched bench. Setup +55.3 ps at SS and hold +8.4 ps at FF, as
in the release; 70.749 mW. The change's sign-off now writes its rows (``--record``, commit
bc447df), and the sign-off was run again so:

    SIGNOFF PASS remosaic-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(at 05:56:44, 8 jobs, beside the release run; ``frozen`` 3 of 3, ``equiv`` 6 of 6, ``rtl`` 6 of 6,
``routing`` 7 of 7, ``drc`` 3 of 3, ``slack`` 36 of 36; the 16 rows it wrote for ``remosaic-trial``
are committed in ``runs/signoff.csv``).

Earlier, on run 37's database (before the release), the trial's first build had left its two new
nets unrouted with no router marker, because the edits made them before the router's incremental
session opened; the sign-off found them (``routing``, ``parasitics``, ``lvs``). The flow now opens
the session first and stops on a changed net without wires.


Not done
--------

- The release run's ``make signoff`` at 7ac60ee failed one own check (``test-checks``, a broken-input
  builder stopped by a ``dont_touch`` spare). The release's ``make signoff``, ``--release`` and
  views ran at 50328c7 on the build made at 7ac60ee; no fresh flow run was made at 50328c7, whose
  flow inputs are 7ac60ee's.
- Review case S5's second run, the digest comparison on a base built with a changed placement
  setting, was not reached: that build stopped in the ECO hold step (``DRT-1231`` at a spare's
  pin). The comparison is seen to fail on one filler moved by one site.
- The spare groups are not checked for router access when placed, and the ECO stage's hold step
  has no second route for ``DRT-1231``.
- The growth of hold buffers on the scan paths through spare flops (about 500) was accepted, not
  reduced; splicing spares only beside registers of their own tree would cut it, at the cost of
  longer scan wires.
- The trial change's hand-off views were not built. The trial ran once in the release run's
  clone, built by hand with ``make change-signoff``, then its sign-off alone again with
  ``--record``; it is not in ``eco/``, so ``make signoff`` at the release commit built no change.
- The integration notes' figures outside the spare and scan sections are still release 1.3's.

