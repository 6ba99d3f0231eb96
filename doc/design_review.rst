Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each fault below was shown by a failing case, and the plan
was fixed. A second reading of the plan and the requirements added cases S1 to S5. The last column
names the bench run (``+test=NAME``) or the flow run that covers each case, and says where that
coverage is still open. Cases P1 to P5 are the risks of the SRAM clock gates added after release
1.1, listed before the change was built. Cases G1 to G5 are the risks of the 1.2 GHz grade
(release 1.3). No clock gate was split or moved for it, since after repair at 833 ps no internal
path failed (Runs, release 1.3), so no case covers paths between split gates.

======  ============================================  ========  ============================================  ======================================
case    failing case                                  severity  fix                                           covered by
======  ============================================  ========  ============================================  ======================================
R1      Two settings written one after the other go   serious   Writes go into a programmed set, and a        bench ``commit_race``
        in two transfers, so a frame start between              commit sends the whole set in one transfer.
        them runs a frame with one and not the                  A second commit waits for the first.
        other (binning with the old phase swaps red
        and blue).
R2      A frame that starts within about 40 cycles    serious   After a pixel reset every frame that starts   bench ``resets_pixel``
        of ``rst_pix_n`` rising runs with reset                 before the configuration fetch ends is
        settings.                                               dropped whole and counted.
R3      A synchronous reset never reaches flops       serious   Each clock gate's enable is ORed with the     bench ``resets_pixel``; four-state
        behind a closed clock gate, so the output               synchronized reset. Output registers and      simulation after reset
        holds 0x3FF through a reset in blanking.                control state use the free clock.
R4      A short or long line leaves stale or          serious   The line length comes from the first line.    bench ``faults_line``
        power-up pixels in a slot, or writes into               Early ends and gaps are completed with the
        the next one.                                           last pixel, excess pixels are discarded.
R5      Back-to-back 64-pixel lines put the writer    serious   At least 64 idle cycles between lines. An     bench ``short_gap``; assertion in
        and a reader on one raw macro in the same               early line ends the frame.                    ``raw_bank_group``
        cycle (36 collisions in 30 lines).
R6      A registered acknowledge lets one request     minor     Four-phase handshake, acknowledge held until  bench ``registers``
        be acknowledged twice, so back-to-back                  the request falls.
        reads return the first one's data.
R7      The binned output had no format of its own.   minor     The binned format is stated: valid every      bench ``binning``
                                                                fourth cycle, markers on the first and last
                                                                pixel.
R8      No same-colour replacement for cluster row    minor     Cluster row -1 is taken from the live final   bench ``binning``, ``edges``
        -1 at output row 0.                                     levels of cluster row 1.
R9      The drop budget used 0.7 V.                   minor     The drop is judged at the slow corner,        sign-off ``ir`` at SS; grid track
                                                                18.9 mV. Pitches follow from that budget.     share script
R10     Guide channels and the clock pin did not fit  minor     9 um raw channels, a centre column of about   first floorplan's congestion map and
        an 85 um centre column.                                 115 um, 16 um guide channels and a gap for    global route overflow
                                                                the clock pin.
R11     The raw macros' clock pins sat 165 um up      minor     Pairs oriented R180 and MX, so that clock,    placed and clock-tree timing of the
        their channels, adding about 100 ps.                    enables and address face the channel's south  macro pins, hold buffer count
                                                                mouth.
R12     The lag came to 65 cycles as written.         minor     D = 7 + G + A with G at most 20 and A at      bench ``workload`` (lag figure)
                                                                most 30. The specification fixes D at 48.
R13     At seven window columns some estimates are    minor     The specification defines one-sided           model ``make model-test``; bench
        one-sided.                                              estimates.                                    ``edges``
S1      With M7 as the top layer the die's grid       serious   Drop analysis fed only where M7 straps meet   sign-off ``ir`` with edge sources
        meets the block only at its north and south             the north and south edges, none at the TSV
        edges. An analysis fed over the whole M7                field. The grid is sized for that case and
        straps misses the drop along them.                      the integration notes state the feed points.
S2      ``COMMIT_PENDING`` could read 0 just after a  serious   The bit is set in the register domain in the  bench ``commit_race``
        commit while a status transfer was under                cycle that accepts the commit, and clears
        way.                                                    only when status shows that commit active.
S3      A register reset followed by a pixel reset    minor     The register reset returns the snapshot to    bench ``resets_register``
        had two possible outcomes.                              reset values, and the pixel reset then loads
                                                                them.
S4      A faulty last line (a discarded marker        serious   ``pix_in_frame_end`` acts wherever it comes.  bench ``faults_line``
        pixel, or a gap before the marker) lost the             A frame that ends by a fault sends every row
        frame end and the seven flush rows.                     with the frame end on its last pixel. The
                                                                binned line of cluster row ``m`` moved to
                                                                line ``4m + 7``, so its frame end is always
                                                                known in time.
S5      A gap in the first line set a wrong width     serious   A first line with a gap or an illegal length  bench ``faults_frame``
        for the whole frame.                                    drops the whole frame.
P1      An SRAM gate's enable arrives after the       serious   The enable is the macro's ce_in register, on  sign-off ``slack`` in ``func`` and
        gate's latch closes, so the access edge is              the gate's own clock, a whole period ahead.   ``shift`` at SS, TT and FF (gate
        lost or a late edge passes.                                                                           enable checks), release 1.2 run
P2      A macro's read data change or go unknown      serious   Read data registers load only in the cycle    ``make test-sram-clock``; every bench
        while its clock is stopped, and a reader                after a read, and a stopped macro holds its   run on RTL, synthesized and final
        uses them.                                              last word.                                    netlists (sign-off ``bench``,
                                                                                                              ``gatesim``)
P3      In ``shift`` the open SRAM gates let shifted  minor     Accepted: no pattern observes a macro, the    ``make test-scan-sram`` (CI, short
        enables write the macros.                               block is reset after test, and stale rows     frame), ``make test-scan-sram-full``
                                                                are never read.                               (``make signoff``, full-width frame),
                                                                                                              ``make test-scan-sram-bad``
P4      A gate held open or enabled a cycle late      minor     A watch compares each macro's clock pulses    ``make test-sram-clock-bad`` (both
        leaves every output correct, so the                     with its ce_in in every bench run.            faults)
        testbench misses it.
P5      The added gates break equivalence between     minor     The gates are kit cells instantiated in the   sign-off ``equiv`` and ``gatesim``,
        the RTL and the netlists.                               RTL, so synthesis keeps them.                 release 1.2 run
G1      At 833 ps the hold buffers on the pixel       serious   The capture registers stand beside their      sign-off ``slack`` (setup at SS, hold
        inputs take the setup time that the input               logic with delayed leaf clocks, so the wire   at FF) and ``clocks`` (port register
        budget leaves.                                          from each pin gives their hold delay.         skew), release 1.3 run
G2      The changed tree (capture delays, a lower     serious   Hold repair after the tree and after global   sign-off ``slack``, hold in ``func``
        balance target) leaves hold misses at FF                route, hold buffers in the ECO stage.         and ``shift`` at SS, TT and FF,
        or in ``shift``.                                                                                      release 1.3 run
G3      The flow and sign-off count the port budgets  serious   Every flow session reads the constraints      the ECO stage's pixel pin figures
        from different reference registers, so the              after its parasitics, as sign-off does.       against sign-off's, release 1.3 run
        flow repairs against the wrong arrival.
G4      The chip's clock reaches the port registers   minor     Budgets count from the mean arrival, and the  sign-off ``clocks``; the integration
        apart from the arrival that the budgets                 port registers stay within 41.65 ps of it.    notes' port slack table
        assume.
G5      The faster grade changes the cycle            minor     No RTL change: the period moves in the        sign-off ``bench`` and ``gatesim``
        behaviour or the lag.                                   constraints only.                             with the locked vectors, cycle by
                                                                                                              cycle, release 1.3 run
======  ============================================  ========  ============================================  ======================================

Spare cells and metal-only changes
----------------------------------

Release 1.4 adds spare cell groups to the base layers and a flow for metal-only changes
(Remosaic engine specification, Spare cells and metal-only changes). A third reading, made
before that work, found the five cases below. They are named S1 to S5 in this table only, apart
from the cases S1 to S5 of the second reading above.

======  ============================================  ========  ============================================  ======================================
case    failing case                                  severity  fix                                           covered by
======  ============================================  ========  ============================================  ======================================
S1      The chains are stitched after the first       serious   Each spare flop is spliced into a chain of    the floorplan check's chain count;
        global placement, and spare groups placed               its clock domain, between a register and its  ``make test-scan`` through the spares
        after it would leave some 100 spare scan                successor near it, when the groups are        (release 1.4 run)
        flops with an open scan input, in no chain.             placed; the chain report is written again.
S2      A new path from the ungated tree into a       serious   One flop of each group behind the local       the trial change's sign-off at FF
        gated flop (or back) shares no clock path               unit's gate, two delay cells in each group,   (Runs, release 1.4)
        and needs about 45 ps of data delay for                 new paths timed at SS and FF before routing,
        hold at FF, and a metal-only change can add             and no swap, port round or hold buffer in
        no hold buffer.                                         the change flow.
S3      Routing only the changed nets repeats a       serious   The change routes as the hold step does: the  the trial change's routing log and
        recorded router fault: an untouched                     changed nets, and the nets with a rule or a   sign-off ``routing`` (Runs, release
        ``clk_reg`` root net left open, and access              port, afresh; an access fault reruns the      1.4); ``flow/access_retry.sh`` on the
        faults on untouched nets.                               step from its input database with the named   hold step of a base built with
                                                                pin's net ripped up too (the hold step        ``PLACE_DENSITY`` 0.62, which stopped
                                                                likewise); the supply stack guard; a stop on  on ``DRT-1231`` and routed clean on
                                                                any marker.                                   its second try; ``make test-checks``
S4      The raw read registers stand up the 9 um      serious   Small groups among the read registers up the  ``make spare-reach`` on the release
        raw channels, 80 to 165 um from groups at               channels, and a reach script that names       database; ``make test-spare-reach-bad``
        the channel mouths.                                     every register beyond 40 um of a usable       (the channel groups removed)
                                                                group.
S5      A trial change kept in ``eco/`` would be      serious   The trial is kept as a run record. Each real  the digest comparison in the trial's
        built by ``make signoff`` as if released,               change is built by ``make signoff``, and its  build (passes); ``make
        and a ``[frozen]`` start rebuilt from                   rebuilt base is compared with the committed   test-base-digest-bad`` (one filler
        current scripts need not be the released                digest of the release's base layers before    moved by one site); a base built at
        base.                                                   its edits.                                    the release commit with
                                                                                                              ``PLACE_DENSITY`` 0.62 against 0.60
                                                                                                              fails the comparison (904 lines
                                                                                                              differ; Runs, release 1.4)
======  ============================================  ========  ============================================  ======================================

Moving the binned output from line ``4m + 3`` to line ``4m + 7`` (case S4) is the one change that
the second reading made. It keeps the binned lines on the full-resolution timing, so
one set of output tags serves both modes. The binned lag grows by four row times, which the
packer's FIFO sizing (eight rows plus 64 cycles) covers.

Checked and found to hold: the twelve-slot capacity and the bank separation at full width, the
guide buffer rotation, the record widths, the port budgets, the read and write transport, and the
M6 share of a stock-like grid.

Four later changes touch the architecture, and each was run against the cases above:

* The first synthesis gave 3,940 um² of cells, less than half the estimate of the architecture
  (Remosaic engine architecture, Floorplan), so the outline
  is 486.648 x 251.91 um instead of about 512 x 256 um. The centre column is 89.4 um wide, and
  the outer guide macros reach under the inner raw macros, 1.28 um below them (R10). The
  floorplan check and the first route (Runs, first route to GDS) cover it.
* The synchronized pixel reset passes one register for each unit, so the pixel side leaves reset
  one cycle later (``T + 3``). The specification, the model and bench ``resets_pixel`` moved with
  it (R2, R3).
* The raw macros are clocked behind the raw buffer's clock gate with their registers, and stop in
  binned mode. All ten bench runs pass unchanged at commit 1b696c8 (R7, R11).
* Each SRAM has its own clock gate, enabled only for its accesses (cases P1 to P5). The reason is
  the workload power report of release 1.1 (Runs, release 1.1): the 20 macros drew 61.89 of the
  block's 82.56 mW, because each macro's Liberty view charges 1.345 pJ for every edge at its clock
  pin, whether enabled or not, and the macros were clocked in nearly every cycle of a line. All ten
  bench runs pass unchanged at commit e3094f6.

Clock distribution (release 1.5)
--------------------------------

Release 1.5 moves the pixel clock onto a shared trunk with the clock gates at its taps (Remosaic
engine specification, Clock gate copies). A reading of that plan found the five cases below.

======  ============================================  ========  ============================================  ======================================
case    failing case                                  severity  fix                                           covered by
======  ============================================  ========  ============================================  ======================================
C1      The existing balance steps would undo the     serious   Local trees are built per net without the     release run 60: ``make clock-taps`` passes
        trunk: padding at the root, gated trees                 builder's balancing; the balance step delays  at SS and FF (only trunk buffers above each
        padded below their tap, SRAM gates losing               only a tap's ungated or shared branch, reads  of 11 taps); 17 delay buffers on taps'
        their lead, builder chains at each tap.                 SS and FF, and leaves the SRAM gates out.     shared branches; SRAM lead at FF 15.0 to
                                                                                                              39.9 ps, raw macros below 45 ps (listed),
                                                                                                              one hold buffer on an SRAM data pin
C2      Neighbours across a high branch of the        serious   The target holds under one tap or sibling     ``make clock-parting`` on run 60's final
        H-tree part near the root, so a 150 ps                  taps; the pairs within 40 um across a higher  extraction: 3,945 registers beyond 150 ps
        target on every pair within 40 um fails by              branch are listed with parting point and FF   (up to 226.2 ps in a tap, 248.4 ps between
        construction.                                           hold slack.                                   siblings), a listed miss; 517 timed pairs
                                                                                                              across a higher branch, none with negative
                                                                                                              hold at FF
C3      The raw writer and readers behind the centre  serious   A gate copy for each raw bank pair at its     bench, coverage, SRAM clock test (12.43 %
        gate would part from their neighbours and               mouth (group reset stage) and one for the     and 3.38 %), gate watch; sign-off
        from the banks.                                         writer and readers (raw reset stage); a       gatesim, equiv, rtl and hold pass on run
                                                                second refine copy for its output stages.     60; writer-to-bank hold at FF +9.6 ps at
                                                                                                              worst on run 54
                                                                                                              (``scripts/writer_bank_hold.tcl``)
C4      Near taps balanced with cells at SS would     serious   Near taps are fed by matched branches of the  ``make clock-taps`` on run 60's final
        arrive about 35 ps early at FF.                         H-tree's four hop lengths and buffer count;   extraction: tap buffers 139.3 to 193.0 ps
                                                                each tap's mean is reported at SS and FF.     at SS and 103.5 to 147.3 ps at FF, tap
                                                                                                              means 365.3 to 415.7 ps at SS and 228.5 to
                                                                                                              279.7 ps at FF
C5      The trial change could not be built again as  serious   The trial's spares are chosen by function     run 60: ``make change-signoff
        it stands: its spare group number and the               from the release 1.5 spare map and its        CHANGE=trial`` on the release database,
        RTL patch context follow release 1.4.                   patches carried to the release 1.5 RTL.       group g14, base matched the release 1.5
                                                                                                              digest; ``SIGNOFF PASS remosaic-trial: 29
                                                                                                              passed`` with ``frozen`` passing
======  ============================================  ========  ============================================  ======================================

Compact derivative (release 1.6)
--------------------------------

Release 1.6 adds a compact derivative beside the block (Remosaic engine specification, Compact
derivative). A reading of that plan against release 1.5's floorplan, macro, trunk and views
scripts found the four cases below. The derivative's release run has not passed yet; the column
on the right says what has been run so far.

======  ============================================  ========  ============================================  ======================================
case    failing case                                  severity  fix                                           covered by
======  ============================================  ========  ============================================  ======================================
D1      The block was not protected from the          serious   The derivative's outline, floorplan, macro,   run 62 (fresh clone of a50e0d5, both
        derivative's changes to shared scripts: the             pin and trunk steps are its own               levels side by side): ``make signoff``
        field as fractions of the outline, the                  (``flow/compact.mk``, ``flow/compact/``),     of the block ended ``SIGNOFF PASS
        guide macros on the south edge, the trunk's             read only by the flow variant ``compact``;    remosaic: 28 passed``; its base-layer
        regions.                                                every command line of the block's stages is   comparison with the release 1.5 digest
                                                                unchanged.                                    is in Runs, release 1.6; not yet run on
                                                                                                              the release commit of 1.6
D2      The derivative departs from the               serious   A second product with locked limits (area at  the floorplan check's compact mode on
        specification's outline, and a field sized              most 100,000 um²); the TSV field keeps the    run 61's legalized placement: 97,006 um²,
        by fractions would shrink to 19.5 um.                   block's figures, 81.108 x 25.191 um, in the   2.56 to 1 at 66.3 % stated, field
                                                                floorplan, the floorplan check, the GDS       81.108 x 25.191 um empty; fails on the
                                                                check and the LEF check.                      field cut to a tenth of the height
                                                                                                              (``make VARIANT=compact test-checks``);
                                                                                                              run 63's sign-off: 26 passed, ir and
                                                                                                              clocks failed, not signed off
D3      Two layouts would ship under one cell name.   serious   The derivative's views carry the cell name    ``make views`` and ``make
                                                                ``remosaic_compact`` (LEF macro, Liberty      views-test-checks`` for both levels on
                                                                cell, GDS top cell, netlist top module, SPEF  release 1.5's final database (the
                                                                design), ``build/views-compact``; a name      derivative's views renamed from it): every
                                                                check runs on both levels' views.             check passed, the name check failed on
                                                                                                              each view under the other level's name;
                                                                                                              run 63's final database: every check
                                                                                                              passed but the standalone SDC check
                                                                                                              (shift SS hold 3.7 ps from sign-off); the
                                                                                                              name check failed on each view under the
                                                                                                              block's name
D4      The centre pocket could not be clocked as in  serious   The hops are derived again (23.8, 150.6,      run 61, tree database: ``make
        release 1.5: a matched branch ends at least             49.7, 24.8 um); the pocket is fed by one      VARIANT=compact clock-taps`` passes at SS
        about 52 um from the root, and two pocket               matched branch of four hops ending in split   and FF, 11 taps, tap means 378.0 to 400.6
        taps on their own branches would part at the            buffer ``clk_trunk_p`` inside it (67.7 um     ps at SS; hold buffers 2,498 after the
        root.                                                   from the root), with taps ``cw``, ``ce`` and  tree and global route against 2,700; run
                                                                ``s`` below it.                               63's final extraction: 2,291 hold
                                                                                                              buffers, 3 of 21,226 near pairs across a
                                                                                                              higher branch timed, none with negative
                                                                                                              hold at FF; parting listed (6,505 beyond
                                                                                                              150 ps)
======  ============================================  ========  ============================================  ======================================
