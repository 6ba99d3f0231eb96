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

A fresh clone of commit 8798dac with an empty ``build/`` and a copy of the customer's lock beside
it (06:49:31). At that one commit, on that one build: ``make signoff`` (8 threads for the flow, 14
jobs for the sign-off command, with ``--record``), then ``signoff run signoff/remosaic.toml
--release``, ``make views``, ``make views-test-checks`` and ``make picture``. Once the final
database stood, the trial change was copied into ``eco/trial/`` of that clone (untracked) and
``make change-signoff CHANGE=trial`` ran beside the own checks (Trial change, below).

====================================  ========  ==========
stage                                 ended     minutes
====================================  ========  ==========
start (8798dac)                       06:49:31  0
synthesis                             06:50:07  0.6
floorplan, grid, scan flops           06:50:58  0.9
global placement, scan stitching,     06:54:09  3.2
spare groups
resizing, detailed placement          06:56:16  2.1
clock tree, balance, repair           06:58:43  2.5
global route, detailed route, fill    07:24:00  25.3
ECO (swaps, port round, hold)         07:34:15  10.3
final stage and GDS                   07:38:43  4.5
sign-off command                      07:51     12
own checks, full-frame scan run       08:22:16  31 (scan run 2,608 s)
``make views``                        08:25:47  3.5
``make views-test-checks``            08:26:12  0.4
``--release``, beside the views       08:32:23  10.1
====================================  ========  ==========

The build repeated the first release build (below) exactly. ``make base-digest`` wrote a digest
equal byte for byte to the committed ``eco/base_layers.digest`` (written from the first build), the
sign-off command's ``--record`` wrote the same 16 rows into ``runs/signoff.csv`` for ``remosaic``
and the trial change the same 16 for ``remosaic-trial`` (``git diff`` empty), and ``make views``
wrote the same hand-off figures and ``make picture`` the same picture. The figures below are
therefore those of both builds.

The verdict block of ``make signoff`` (notes left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 24 s
    PASS  placement    4 of 4 items passed, 25 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  bench        14 of 14 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  crossings    6 of 6 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 59 s
    PASS  electrical   13 of 13 items passed, 60 s
    PASS  corners      11 of 11 items passed, 61 s
    PASS  slack        36 of 36 items passed, 61 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  macros       11 of 11 items passed, 117 s
    PASS  exceptions   3 of 3 items passed, 128 s
    PASS  constrained  19 of 19 items passed, 128 s
    PASS  clocks       16 of 16 items passed, 128 s
    PASS  sdc          21 of 21 items passed, 128 s
    PASS  gatesim      20 of 20 items passed, 153 s
    PASS  power        4 of 4 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 299 s
    PASS  routing      7 of 7 items passed, 425 s
    PASS  ir           2 of 2 items passed, 460 s
    PASS  rtl          6 of 6 items passed, 652 s
    PASS  drc          3 of 3 items passed, 714 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS remosaic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ended ``signoff: SIGNOFF PASS and every own check passed``: floorplan (16
chains over 6,711 scan flops), Vt (SLVT 7.3 % of 37,792), GDS layers and TSV field, four-state
(6,989 ``clk_pix`` and 636 ``clk_reg`` edges), scan shift (and the cut chain 7 found), every own
check on its broken input (``test-checks``, the access-fault wrapper's two cases included), SRAM
clock pulses and their broken copies, the scan shift into the SRAMs with a register left out of
reset, spare reach (largest 34.1 um) and its failure without the channel groups, spare map, base
digest and its failure with one filler moved, and the full-frame scan run::

    test-scan-sram-full: PASS in 2608 s, seed 1: 16 chains shifted for 2500 clk_pix edges, 9318 raw and 2476 guide macro writes in the shift, 3 and 0 in 100 capture cycles, then reset at cycle 2700 (from build/flow/results/asap7/remosaic/base/6_final.odb)

``--release`` on the same build ended ``SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. ``make views`` passed every check
and ``make views-test-checks`` saw every views check fail on its broken copy.

First release run
-----------------

The first release run was a fresh clone of commit 7ac60ee. Its ``make signoff`` ended ``SIGNOFF
PASS remosaic: 28 passed``, but one own check failed: ``test-checks`` could not build its all-SLVT
broken input, since ``tests/cases/all_slvt.tcl`` tried to change the master of a ``dont_touch``
spare (``ODB-0368``). 50328c7 fixed that builder (the check still fails on its input: SLVT
98.2 %). ``make signoff`` and ``--release`` then passed at 50328c7 on that build, whose flow
stages were up to date, and ``make views`` passed only at baa34cb, which fixed the figures
script's chain parser (``chain 0 lists 430 flops for a length of 448``: it counted braced names,
and the spare flops' names are not braced). Since those steps ran at three commits, the release
was run again at one commit (above). The first run's flow took 50 min (04:09:38 to 04:59:47) and
its full-frame scan run 3,447 s beside the trial change and CI. Its digest is the committed
``eco/base_layers.digest``.

Flow figures, the same in both builds. The spare step placed 49 groups, 656 cells, and spliced 98 flops into the chains.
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
- base-layer digest: 258,258 instances in 932 rows (``eco/base_layers.digest``, written by ``make
  base-digest`` from the first release build's final database, and equal to the release run's); with one filler moved by one site the
  comparison fails on that row.

Access faults and review case S5
--------------------------------

Before the release run, a build at ``PLACE_DENSITY`` 0.62 (run 38) had stopped in the ECO stage's
hold step::

    [ERROR DRT-1231] Pin spare_g17_xor2/A does not have access point
    Error: eco_hold.tcl, 164 DRT-1231

The pin is a spare's tied input, on a net that no edit touched, next to a new hold buffer.
``flow/access_retry.sh`` now runs the hold step (and the change flow's session) again from its
input database with that pin's net ripped up as well (``RIP_PINS``, read by
``flow/access_rip.tcl``), at most three tries, and gives up on a pin named twice. On a copy of run
38's database after the swaps (run 42), the first try stopped on the same pin 2 min 51 s into
detailed routing, and the second routed with no marker::

    access_retry: DRT-1231 on spare_g17_xor2/A; try 2 with the nets of spare_g17_xor2/A ripped up
    eco_hold: nets ripped up for access faults of an earlier try: 1
    eco_hold: router markers after the hold buffers: 0

The change flow's earlier second route ran in the same session and looked for net names in the
error's text, which holds only ``DRT-1231``, so it could not have ripped anything up. It was
replaced. ``make test-checks`` runs the wrapper on a stand-in step that stops on one pin until that
pin's net is ripped up (it must pass on the second try) and on one that always stops (it must give
up).

Review case S5 (run 43). The flow at 8798dac from an empty ``build/`` with ``PLACE_DENSITY`` 0.62
(the release sets 0.60) reached its final database with no access fault and no router marker
(setup +27.4 ps at SS in the flow, 4,268, 792 and 32 hold buffers). ``make check-base-digest``
against the committed digest then failed as it must::

    differs: instances 257340 is not in the digest
    differs: instances 258258 in the digest is not here
    FAIL: 904 lines of the base-layer digest differ from eco/base_layers.digest

Spare pin access
----------------

``make spare-access`` puts each free spare pin on a probe net and runs the router's pin access
over the block. On the release run's final database every one of the 1,919 signal pins of the 656
spares has an access point (476 free pins probed, 151 s at 4 threads). It is a probe, not an own
check: its broken input, a copy with ``spare_g01_inv_1`` moved onto ``spare_g01_inv_0``, still
passes, since the router computes access points for each kind of placed cell and not for each
instance. ``make test-spare-access-bad`` therefore fails and is listed as a miss. The probe does not
foresee an access fault inside a route such as run 38's.

Clock pin net
-------------

Re-taking the integration figures from the views showed that the ``clk_pix`` pin drives a net of
about 137 um with 14.3 fF of wire, to the tree's root buffer ``clkbuf_0_clk_pix`` at (254.0,
124.7) um, with a balancing delay buffer about 21 um north of the pin on the same net. Release 1.3
had a BUFx6f (``wire1294``) beside the pin as the net's only load, inserted in the tree step (it
stands in release 1.3's tree database). Release 1.4's tree step left the root net with the two
buffers and no repair buffer; why its repair did not buffer the net was not found. With the constraints'
``BUFx2_ASAP7_75t_R`` at the pin, the pin's transition at SS is 155.0 ps (25.3 ps in release
1.3), and this accounts for most of the rise of the ``clk_pix`` insertion delay with the driving
cell, from 619.2 to 652.3 ps, while the insertion from an ideal edge fell from 605.3 to 568.5 ps.
Every sign-off check passes with it. It was found after the release run and is not changed in
release 1.4. The chip's clock driver must be sized for this load.

CI. ``.ci/run`` on a clean clone with HOME an empty folder and a bare ``PATH`` passed on 860ef76
(800 s), the records after the release commit, with the access-fault wrapper's cases in
``test-checks``. In the first release run it passed on 50328c7 (1,197 s) and on bc447df (855 s).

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

On the release run at 8798dac (run 45), the same change was built again with ``make change-signoff
CHANGE=trial`` on that clone's final database, in one sign-off with ``--record``. The rebuilt base
matched the committed digest (``PASS: the base layers of build/flow/results/asap7/remosaic/base/
6_final.odb match eco/base_layers.digest (258258 instances)``), the edits, routed nets and new
paths' slacks were those above, the router needed no second try, and the sign-off ended::

    SIGNOFF PASS remosaic-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(``frozen`` 3 of 3, ``equiv`` 6 of 6, ``rtl`` 6 of 6, ``routing`` 7 of 7, ``drc`` 3 of 3, ``slack``
36 of 36; 07:40 to 08:07). Its rows in ``runs/signoff.csv`` are those already committed.

The trial's hand-off views. ``make views-only VIEWS=build/views-trial
FINAL_DIR=build/flow/results/asap7/remosaic/trial SIGNOFF_OUT=build/eco/trial/signoff`` in the same
clone first stopped at the spare map, which required every spare to be free (``fault:
spare_g10_dff_gated is in use``, 3 faults). The views now require that on the base only. With
that Makefile copied into the clone for the run (3 min 7 s), every views check passed, the spare
map listed ``656 cells, 3 in use``, the LEF was equal to the release's, and the hand-off figures
were the release's but for the names of their source files.

Earlier, on run 37's database (before the release), the trial's first build had left its two new
nets unrouted with no router marker, because the edits made them before the router's incremental
session opened; the sign-off found them (``routing``, ``parasitics``, ``lvs``). The flow now opens
the session first and stops on a changed net without wires.


Not done
--------

- The spare access probe is not an own check: its broken input does not make it fail
  (``make test-spare-access-bad`` is a listed miss), and it cannot foresee an access fault inside
  a route. Such faults are handled by the retry, seen on one case (run 42).
- The ``clk_pix`` pin's long net (Clock pin net) was found after the release run and is not
  changed.
- The growth of hold buffers on the scan paths through spare flops (about 500) was accepted, not
  reduced. Splicing spares only beside registers of their own tree would cut it, at the cost of
  longer scan wires.
- The trial is not in ``eco/``, so ``make signoff`` at the release commit built no change. It was
  built in the release run's clone by ``make change-signoff``, and its views with a later
  Makefile (below).
- The DRC check samples 255 of 1,274 windows; 416,978 markers in the 16 rules that stock blocks
  break too were not judged on this run (418,617 on the first release run's sample).
