Remosaic engine specification
=============================

The remosaic engine converts the Hexadeca-Bayer output of one half of a stacked 200-megapixel
sensor into standard Bayer. It takes one 10-bit pixel per cycle of ``clk_pix`` (1.2 GHz, 833 ps)
from the readout front end and sends one pixel per cycle to the output packer. Neither side can
stall. One engine serves an 8,192-column stripe, which is 8,160 columns plus 16 columns of overlap
at each end. A second mode bins each 4 x 4 cluster into one pixel for 12.5-megapixel output.

The block is one flat level, ``remosaic``, on ASAP7 with the seven-layer metal stack (M1 to M7).
Its ports, registers and the rules at its interfaces are given in the interface document
(Remosaic engine interface). This document gives the function, the arithmetic, the timing of
every output, the memory maps, the clocking and the physical plan.

The physical plan is the block's in every section but the last. Release 1.6 adds a compact
derivative, level ``remosaic_compact``, with the same function in a smaller outline, and its
physical plan is given in Compact derivative.

Colour pattern
--------------

A pixel at row ``r`` and column ``x`` of a frame belongs to cluster ``(r >> 2, x >> 2)``. Clusters
follow a Bayer pattern, and the output follows the same pattern at pixel pitch. Both use the
start phase ``PHASE`` (``CONTROL[2:1]``)::

    bayer(a, b) = R  if (a ^ PHASE[1]) & 1 == 0 and (b ^ PHASE[0]) & 1 == 0
                  B  if (a ^ PHASE[1]) & 1 == 1 and (b ^ PHASE[0]) & 1 == 1
                  G  otherwise

    native(r, x) = bayer(r >> 2, x >> 2)
    target(r, x) = bayer(r, x)

Of the 64 pixels in a 2 x 2 tile of clusters, 24 have a native colour equal to their target
colour and pass unchanged. The other 40 are refined.

Frame and line structure
------------------------

A frame is a sequence of lines. The first line fixes the line length ``L`` of the frame, which
must be a multiple of 8 from 64 to 8,192. Every accepted line ``j`` starts at a cycle ``t(j)``,
and its pixel ``x`` is at the input pins in cycle ``t(j) + x``. ``R`` is the number of accepted
lines of the frame. The full-resolution frame has 8,192-pixel lines in 8,800-cycle rows, which
take 7.33 us at 1.2 GHz (10.9 frames/s).

The engine always writes exactly ``L`` pixels for every accepted line, so the buffers never hold
a short or long row. The rules that make this so, and the status bit that each sets, are listed
under Marker faults below and in the interface document.

Full-resolution output
----------------------

Output row ``r`` holds the pixels ``x = 16 .. L - 17`` of input row ``r``, so a full-width line
carries 8,160 pixels. Output pixel ``(r, x)`` is at the output pins exactly ``D = 48`` cycles after
input pixel ``(r + 7, x)`` was at the input pins::

    out_cycle(r, x) = t(r + 7) + x + 48

For ``r + 7 >= R`` the input line does not exist. The engine then runs flush lines on its own
timer: flush line ``R`` starts one row period ``P`` after line ``R - 1`` started (or in the cycle
after the frame's end becomes known, if that is later), and each further flush line starts ``P``
after the one before, up to flush line ``R + 6``. ``P`` is measured as ``t(R - 1) - t(R - 2)``.

At 8,800-cycle rows the lag from input pixel ``(r, x)`` to output pixel ``(r, x)`` is
``7 x 8,800 + 48 = 61,648`` cycles, inside the 70,464 cycles (eight row times plus 64) that the
packer's line FIFO allows.

Seven rows is the least lag that works. The guide for cluster row ``c`` needs cluster row ``c + 1``
complete, which happens in input line ``4c + 7``, and output row ``4c`` is made during that line.
A lag of eight rows would need a thirteenth raw row.

``pix_out_line_start`` marks ``x = 16`` and ``pix_out_line_end`` marks ``x = L - 17`` of every output
row. ``pix_out_frame_start`` marks ``(0, 16)`` and ``pix_out_frame_end`` marks ``(R - 1, L - 17)``.
In every cycle without an output pixel, ``pix_out_valid``, ``pix_out_data`` and the markers are 0.

Binned output
-------------

With ``CONTROL[0]`` set, the frame is binned. Binned line ``m`` holds cluster row ``m``, and its
pixel ``k`` is the cluster's level shifted right by four (the level is the sum of the cluster's
16 pixels, see Guide builder). Clusters ``k = 4 .. L/4 - 5`` are sent, 2,040 at full width.

Binned line ``m`` is sent during line ``4m + 7``, with cluster ``k`` at the cycle in which
full-resolution pixel ``(4m, 4k)`` would leave::

    bin_cycle(m, k) = t(4m + 7) + 4k + 48

So ``pix_out_valid`` is high on every fourth cycle. The line markers are on the first and last
pixel of each binned line, ``pix_out_frame_start`` on ``(0, 4)`` and ``pix_out_frame_end`` on the
last cluster of the last complete cluster row, ``m = floor(R/4) - 1``. The last binned line is always
sent during a flush line, by which time the frame's end is known, so the frame end marker is
placed even when the frame ends by a fault.

In binning mode the raw buffer, window and refinement are clock-gated.

Refinement
----------

Each output pixel is computed from a window of 9 rows and ``WINDOW_COLS`` columns centred on it,
``h = (WINDOW_COLS - 1) / 2``, and from the guide of its cluster. ``P(j, y)`` is the value written
for row ``j``, column ``y``, with frame-edge substitution of rows (see Frame edges). The column
range ``x - h .. x + h`` always lies inside ``0 .. L - 1``. ``N = native(r, x)`` and
``C = target(r, x)``.

If ``C == N``, the output is ``P(r, x)``.

Otherwise the engine forms four directional estimates. The directions and their reach are:

======  ===========  =================
name    step (row,   reach ``rho``
        column)
======  ===========  =================
H       (0, 1)       ``h``
V       (1, 0)       4
D       (1, 1)       ``min(4, h)``
A       (1, -1)      ``min(4, h)``
======  ===========  =================

For each side ``s`` of a direction with step ``u``, the nearest same-colour pixel is at the least
``d`` in ``1 .. rho`` with ``native(r + s d u_row, x + s d u_col) == C``. Its value is ``v_s``.

* Both sides found: ``E = v_minus + v_plus``.
* One side found (the one-sided estimate): ``E = 2 v``.
* No side found: the direction is left out.

A narrow window leaves more one-sided estimates. For example pixel (3, 3) of an R cluster
targeting B keeps only its D direction at ``WINDOW_COLS = 7``, because its other B neighbours lie
four columns away. ``make model-test`` prints the count of one-sided positions for each width.

Each direction has a gradient from the pixels on its line through the centre, whatever their
colour::

    g = |P(c - u) - P(c + u)| + |P(c - 2u) - P(c + 2u)|

and a base weight ``128 >> min(bitlen(g), 7)``, where ``bitlen(0) = 0`` and ``bitlen(g)`` is the
position of the highest set bit plus one. The guide's edge code ``e`` of the centre cluster
doubles one weight: H when ``e = 1``, V when ``e = 2``, the guide weight when ``e = 0``. A left-out
direction has weight 0. The guide weight is ``GUIDE_WEIGHT`` (8 bits), doubled when ``e = 0``.

The guide estimate uses the colour means ``m_X`` of the 3 x 3 cluster window (see Guide
interpolation)::

    delta = m_C - m_N                        (signed)
    E_g   = 2 P(r, x) + (delta >>> 3)        (arithmetic shift, rounds down)

The output is the weighted mean, rounded half up, clipped to 10 bits::

    S = w_H + w_V + w_D + w_A + w_g
    T = w_H E_H + w_V E_V + w_D E_D + w_A E_A + w_g E_g
    out = clip(floor((T + S) / (2 S)), 0, 1023)

``S`` is at most 1,150 and ``T`` lies within 23 signed bits. The divide is pipelined, one quotient
bit a stage, and gives 0 for a negative numerator and 1,023 when the quotient exceeds 10 bits.

Guide builder and record
------------------------

The level of a cluster is the sum of its 16 written pixels (14 bits, at most 16,368). Cluster row
``m`` is summed during lines ``4m`` to ``4m + 3`` in guide bank ``m mod 4``. The first line writes
the sums of its four pixels, the next two read, add and write back, and the last line forms the
final levels. The final levels also go straight to the guide interpolation, so the guide for
cluster row ``m - 1`` is formed in line ``4m + 3``.

When a cluster row completes, each cluster also gets a 2-bit edge code from final levels::

    gh = |level(m, k - 2) - level(m, k + 2)|     (0 when k < 2 or k > L/4 - 3)
    gv = |level(m, k) - level(m - 2, k)|         (0 when m < 2)
    e  = 0  if gh + gv < EDGE_FLAT
         1  else if 2 gh < gv                     (structure runs along rows)
         2  else if 2 gv < gh                     (structure runs along columns)
         3  otherwise

The record of a cluster is ``{e[1:0], level[13:0]}``, 16 bits.

Guide interpolation
-------------------

For output row ``r`` in cluster row ``c = r >> 2`` the guide uses the 3 x 3 window of levels
``lambda(i, j)`` of clusters ``(c + i, k + j)``, with frame-edge substitution of cluster rows. The
centre's colour ``N`` has the mean ``m_N = lambda(0, 0)``. Each other colour ``X`` occurs at two or four
of the eight neighbours, and ``m_X`` is the sum of their levels shifted right by one or two. The
green guide of the cluster is ``m_G``, and the colour differences ``m_R - m_G`` and ``m_B - m_G`` are
what the refinement corrects with, since ``delta = (m_C - m_G) - (m_N - m_G)``.

Marker faults
-------------

Every fault is absorbed without stalling, and each sets its own sticky status bit.

* A line whose ``pix_in_line_end`` comes before ``L`` pixels is completed by the writer, which
  repeats the last pixel in the cycles that the missing pixels would have used.
* A fall of ``pix_in_valid`` inside a line counts as an early end and is completed the same way.
  Later pixels without a line start are discarded.
* Pixels beyond ``L`` are discarded.
* A line that starts before ``t(j - 1) + L + 64`` ends the frame after line ``j - 1``.
* A frame start inside a frame ends the old frame after its last started line, and the new frame
  is dropped whole.
* A frame whose first line has a gap, or a length that is not a multiple of 8 from 64 to 8,192, is
  dropped whole.
* A frame with fewer than 8 lines is dropped whole.
* A frame start less than one row period after the start of the last flush line of the previous
  frame (eight row periods after the start of its last line, in the normal case) is dropped whole.

``pix_in_frame_end`` ends the frame after its current line wherever it comes, also on a discarded
pixel or after a gap. A frame that ends by a fault is finished like any other: the flush lines run
and every output row ``0 .. R - 1`` is sent, with ``pix_out_frame_end`` on ``(R - 1, L - 17)``. No
output starts before line 7, so a frame that is dropped whole never sends a pixel.

Frame edges
-----------

Left and right, the 16 overlap columns cover the window and the guide. Above and below, a missing
row is replaced by one of the same colour. Rows are replaced so that a replacement is never the
row being written::

    row j < 0   ->  min(6, j + 8)
    row j >= R  ->  j - 8

Cluster rows are replaced the same way. ``C = floor(R / 4)`` rows are complete::

    cluster row -1  ->  1          (the live final levels of cluster row 1 in line 7)
    cluster row m >= C  ->  m - 2

Raw row buffer
--------------

Sixteen 2048 x 39 macros form one circular store of 98,304 pixels, twelve slots of 8,192. Row ``j``
of a frame uses slot ``j mod 12``, and pixel ``(j, y)`` has the index ``p = 8192 (j mod 12) + y``::

    bank = p div 6144        word = (p mod 6144) div 3        lane = p mod 3

Lane ``n`` is bits ``13n + 9 .. 13n`` of the word, and bits ``13n + 12 .. 13n + 10`` are written as 0.
Every three slots fill exactly four banks, so bank group ``g`` (banks ``4g .. 4g + 3``) holds slots
``3g .. 3g + 2``.

During line ``j`` the writer fills slot ``j mod 12`` and nine readers stream rows ``j - 11 .. j - 3``
(the window rows of output row ``j - 7``, after substitution). Two rows at one column lie 8,192
indices apart, more than a bank, so the written row and the nine read rows always fall in ten
different banks while the writer and the readers stay within 2,048 columns of each other. Each
stream needs one word every three cycles, so no bank ever sees two accesses in one cycle and no
arbitration is needed.

The writer packs three consecutive pixels and writes whole words, so no read-modify-write is
needed. A slot ``s`` with ``s mod 3`` of 0 or 1 ends inside a word (at lane 1 or 0), whose other lanes
hold the first columns of slot ``s + 1``. Such a word is written once its last lane arrives, in
the first or second cycle of the next line, or in the first cycle of a flush line when no line
follows. A short line's last word
has its unused lanes zero. Only rows of the current frame are read, so power-up contents never
reach the output.

The last reads of row ``j - 11`` (its slot is written next by line ``j + 1``) trail the line by at
most 48 cycles, which is why lines must be at least 64 idle cycles apart.

Each macro is clocked only for its accesses (Clocks, resets and modes). With ten streams of one
word every three cycles over sixteen banks, a bank is accessed in 10/48 of the cycles of a
full-width line on average, and the ``workload`` run of the testbench accesses the raw banks in 10.0 to
15.0 % of all its cycles (12.4 % on average, ``make test-sram-clock``).

Guide row buffer
----------------

Four 256 x 128 macros hold one cluster row each, eight 16-bit records to a word. Cluster ``k`` of
row ``m`` is in bank ``m mod 4``, word ``k div 8``, record ``k mod 8`` (bits ``16(k mod 8) + 15 ..
16(k mod 8)``). The bank being filled is read and written once a word per 32 cycles. During lines
``4m + 4 .. 4m + 6`` the other three banks hold rows ``m - 2, m - 1, m``, and during line ``4m + 3``
they hold ``m - 3, m - 2, m - 1`` while row ``m`` arrives as final levels. Each guide macro is
accessed in 3.4 % of the cycles of the ``workload`` run.

Pipeline and lag
----------------

The lag ``D = 48`` is counted from the input pins to the output pins in cycles of ``clk_pix``. It is
set by the guide path: the last pixel of cluster ``(c + 1, k + 1)`` arrives up to 7 cycles after
the first pixel of cluster ``k``, then the guide path ``G`` takes it to the correction stage, and
the path ``A`` takes the corrected sums through the divide to the output pins. ``D = 7 + G + A``
with ``G`` at most 20 and ``A`` at most 30; the built pipeline fills the rest of the 48 cycles with
registers on the way to the east edge. Raw rows never bind ``D`` because they are written at least
three lines before they are read.

Inside the block every unit is timed from one line stream, which carries each pixel of an accepted
line, or of a flush line, three cycles after it was at the input pins. The window centred on
output pixel ``(r, x)`` is presented 12 cycles after the stream carries ``(r + 7, x)``, and the
refinement or the binner delivers the pixel 43 cycles after it. The output stage adds its last
two registers.

Clocks, resets and modes
------------------------

``clk_pix`` (833 ps) and ``clk_reg`` (10 ns) are asynchronous. Each reset pin passes a two-flop
``sync_cell`` in its own domain and is used as a synchronous reset. In the pixel domain the
synchronized reset then passes a ``reset_stage`` register for each unit and one for each raw bank
group, sixteen in all, because one net from the synchronizer to every register of the block took
990 ps at the slow corner after buffering, more than a pixel period (Runs, placement timing and
the pixel reset net). Every unit therefore leaves
reset in the same cycle, one cycle later than the synchronizer.

Configuration moves from ``clk_reg`` to ``clk_pix`` as a snapshot. Writes go into the programmed
set. A write to ``COMMIT`` copies the programmed set into the snapshot and starts one transfer, a
four-phase handshake whose request and acknowledge pass ``sync_cell``. The snapshot is held still
until the transfer ends. The pixel side copies it into staging, and loads the active
configuration from staging at the first accepted frame start after the transfer. Frames never
overlap in the pipeline (the next frame starts only after the last flush line of the previous
one has left), so one active configuration serves every unit.

Status returns the same way in a transfer that the pixel side repeats without pause: the events
since the previous transfer, the frame and drop counts, and the sequence numbers of the staged and
active configurations. The register side compares the sequence number of its last commit with the
active one to keep ``COMMIT_PENDING``, which is set in the cycle that accepts a commit.

After a pixel-domain reset the pixel side requests the current snapshot, and every frame that
starts before that transfer ends is dropped whole and counted. A register-domain reset returns the
programmed set and the snapshot to their reset values and leaves the pixel side's settings alone,
so a later pixel reset loads the reset values. The behaviour at each port is stated in the
interface document (Remosaic engine interface, Register access, Requests that meet and Resets).

Clock gating uses ``clock_gate`` (an ICG cell with its test enable on ``scan_en``) on each unit's
stage enable, ORed with the synchronized reset so that a synchronous reset reaches every flop. The
output registers and the control state run on ungated clocks.

Each SRAM has a ``clock_gate`` of its own inside its wrapper, between the clock of the registers
that drive it and its clock pin. The gate's enable is the macro's chip enable register (the
``ce_in`` that ``bank_enable`` drives), which the bank logic loads in the cycle before the access,
so the clock pin sees the edge that ends every cycle with ``ce_in`` high and no other edge. The
enable leaves a register on the gate's own clock and has a whole period to reach the gate's
latch. While its clock is stopped a macro keeps the read data of its last read. Every register at
a macro's read data loads only in the cycle after a read (``bank_fetch`` in ``raw_bank_group``,
``read_pending`` in ``guide_buffer``), so a held word is never used. The enable registers reset to
0, which stops every macro clock during a reset, so these gates need no reset term.

In ``shift`` the test enable opens the SRAM gates like every other gate, and the macros then see
the shifted contents of their enable, write and address registers, which can write them. This is
harmless, because no scan pattern observes a macro (its read data reach only the registers
loaded after a read), the block is reset after test, and only rows of the current frame are read
(Raw row buffer, Guide row buffer).

Mode ``func`` times ``clk_pix`` at 833 ps and ``clk_reg`` at 10 ns with ``scan_en`` low. Mode
``shift`` times both clocks at 10 ns with ``scan_en`` high. Sixteen chains are stitched by location
after global placement: chains 0 to 14 on ``clk_pix`` and chain 15 on ``clk_reg``, so no chain
crosses a domain and none ends on a synchronizer's first stage.

Units
-----

==================  ======  ====================================================================
unit                domain  function
==================  ======  ====================================================================
``pix_input``       pix     input registers, marker checks, line completion, line stream
``row_sequencer``   pix     frame state, row period, the row modulo 16 and 12 and held at 16
                            (a frame has no largest height), flush lines, drops, output tags
``raw_buffer``      pix     writer, slot readers, four bank groups
``raw_bank_group``  pix     four 2048 x 39 macros with their local registers
``row_select``      pix     twelve slot streams onto nine window rows, row substitution
``window``          pix     9 x ``WINDOW_COLS`` pixel registers
``guide_builder``   pix     cluster sums, edge codes, final levels
``guide_buffer``    pix     four 256 x 128 macros
``guide_interp``    pix     3 x 3 colour means and the green guide
``refine``          pix     gradients, estimates, weights, guide correction, divide, clip
``binner``          pix     binned output
``pix_output``      pix     output mux, markers and output registers
``reg_port``        reg     request and acknowledge, programmed set, status
``cfg_transfer``    both    snapshot and status transfers
==================  ======  ====================================================================

The wrappers ``sram_2048x39``, ``sram_256x128``, ``clock_gate`` and ``sync_cell`` hold the macros
with their own clock gates, the ICG cell and the synchronizer. ``reset_stage`` is the pixel reset's register for one unit.

RTL freeze
----------

The RTL is frozen at commit 1b696c8. At freeze, synthesis at the slow corner (Runs, placement
timing and the pixel reset net) gives 29,359 cells with the 20 macros
(6,613 flip-flops), and 3,988 um² of cells (a Liberty chip area of 63,153.6 um² less the
macros' 59,165.5 um²). The outline is 486.648 x 251.91 um, 122,591 um², and its starting
utilization, the synthesized cells and the macros' 59,810 um² of LEF outlines over the core, is
52.0 %. After freeze an RTL change needs a reason from a report, a review or a
failing test, recorded with the change.

Floorplan
---------

The outline was fixed from the first full synthesis (Runs, first synthesis and the window
width) and kept at RTL freeze. That synthesis ran at the slow corner (ASAP7 SS
libraries, delay-mapped ABC at 909 ps). Its cell counts, with the 20 macros, are:

===============  ======
``WINDOW_COLS``  cells
===============  ======
7                28,022
9                28,419
11               28,429
===============  ======

``WINDOW_COLS`` is 11, the widest accepted and the nearest of the three to the estimate of about
50,000 cells. The planned size is corrected to this synthesis, about 29,400 cells at 11, which is
about 41 % below the estimate. The cell ceiling of the limits is 60,000, room for the scan, tree
and repair cells that the layout adds. At 11 the engine computes the same pixels as at 9, because no estimate
reaches more than four columns from its centre, and synthesis removes the outer window columns.
The logic cells at 11 take 3,940 um² (a Liberty chip area of 63,105.7 um² less the macros'
59,165.5 um²), and the netlist has 6,597 flip-flops.

The macros' LEF outlines take 59,810 um², sixteen of 20.33 x 166.6 um and four of 16.72 x 84.0 um.
At 52 % starting utilization, counting the macros, the core needs (3,940 + 59,810) / 0.52 =
122,600 um². The height is set at the centre of the block, where the outer guide macros lie
below the inner raw macros. A raw macro (618 rows, 166.6 um) over a guide macro (312 rows,
84.0 um) with one row between them, and the two rows on the north and south edges, which are
removed (see Keep-out and rows), make 933 rows of 0.27 um, 251.91 um. The width is then
122,600 / 251.91 = 486.7 um, rounded down to 9,012 sites of 0.054 um. The outline is
486.648 x 251.91 um, 1.93 times as wide as tall, and its starting utilization is 52.0 %. Die
and core are the same rectangle.

=================================  ================================================================
item                               size and place (x, y from the south-west corner)
=================================  ================================================================
outline                            486.648 x 251.91 um
raw macro halves                   198.64 um each, x 0 to 198.64 and 288.008 to 486.648
raw pin channel                    9 um, one to each pair
centre column                      89.368 um, x 198.64 to 288.008
raw macros                         y 85.28 to 251.88
guide pairs and clock gap          112.88 um, x 186.884 to 299.764, y 0 to 84.0
guide pin channel                  16 um, one to each pair
clock gap                          14 um, x 236.324 to 250.324
south band                         y 0 to 85.28
TSV field                          81.108 x 25.191 um, x 202.770 to 283.878, y 226.719 to 251.910
macro halo                         1 um (rows), 0.5 um (grid)
=================================  ================================================================

Raw macros. The sixteen raw macros stand along the north edge in two halves of eight, groups 0
and 1 in the west half and groups 2 and 3 in the east half, flush with the west and east edges.
Each half is four facing pairs that share a 9 um pin channel, so a half is
4 x (2 x 20.33 + 9) = 198.64 um wide and the centre column between the halves is 89.4 um wide.
The west macro of each pair is placed R180 and the east one MX. In R0 the pins are on the west
side with ``clk``, ``ce_in``, ``we_in`` and ``addr_in`` at the top, 164.7 um up from the mouth of
the channel. R180 and MX both turn the pin side toward the channel and bring those pins to its
south mouth, beside the registers that drive them, and the read data leave from the northern part
of the channel. The macros' pins are put on the M4 tracks, which places the raw macros 0.03 um
below the north edge.

During global placement each pin channel carries a placement blockage of 50 % density, which keeps
room for the read registers and the buses. The blockages are removed before the cells are
legalized, because the legalizer stalls on partial blockages.

Guide macros. The four guide macros stand on the south edge as two facing pairs, banks 0 and 1
west of the centre and banks 2 and 3 east of it. Each pair shares a 16 um pin channel, and a 14 um
gap between the pairs at the centre of the edge takes the ``clk_pix`` pin. The west macro of each
pair is MY and the east one R0, which face the pins into the channel with ``clk`` and ``addr_in``
at its north mouth, toward the guide logic. The pairs and the gap take
2 x (2 x 16.72 + 16) + 14 = 112.88 um, more than the centre column, so the outer guide macros
reach 11.76 um under the inner raw macros, which end 1.28 um above them.

The placement script finds the macros by master, numbers them by the group and bank in their
instance names, and derives every coordinate from the outline and the macro sizes. The macros are
then fixed. No unit is given a region, and the placer places the logic by its connections to the
macros and the pins.

Keep-out and rows. The TSV field is a sixth of the width and a tenth of the height,
81.1 x 25.2 um, centred on the north edge. It is a placement blockage and a routing obstruction on
every metal layer, M1 to M7, and it lies in the centre column, 4.13 um clear of the raw macros on
either side. The rows under the field are cut, with one more row at its south side, whose upper
rail would otherwise end at the field's edge with no strap to join. The rows on the die's south
and north edges are removed, because their outer rails would lie half outside the die where no via
can reach them. Rows are also cut 1 um around each macro.

Pins. Pixel inputs are on the west edge and pixel outputs on the east edge, on M4, within the
south band from 5 um above the south edge to 5 um below the raw macros. ``clk_pix`` is on M5 at
the centre of the south edge (x = 241.932 um), in the gap between the guide pairs. The other
ports are on the south edge on M5, 5 um clear of the corners and the guide macros. ``rst_pix_n``,
``scan_en`` and chains 0 to 7 are west of the guide macros, and ``clk_reg``, ``rst_reg_n``, the
register port and chains 8 to 15 are east of them.

Port registers. After global placement the pixel capture registers (``pix_input``'s pin
registers) and their port buffers are moved to the west edge, and the pixel launch registers
(``pix_output``) with the buffers between them and their pins to the east edge, each at its
pin's height; detailed placement then legalizes them. The global placer had put them about 270 um
inside, beside the logic that they feed (``flow/port_registers.tcl``).

Power grid
----------

M1 and M2 carry the row rails, 0.018 um wide. Above them the grid has vertical straps on M5 and M7
and horizontal straps on M6:

=====  ==========  ========  =====================  ===================  =========================
layer  direction   width     pitch (each net)       first VSS, VDD       joins
=====  ==========  ========  =====================  ===================  =========================
M5     vertical    0.984 um  5.76 um                x 1.44, 4.32 um      rails, macro M4 stripes
M6     horizontal  0.416 um  6.4 um                 y 2.70, 5.90 um      M5 to M7
M7     vertical    0.544 um  5.76 um                x 1.44, 4.32 um      supply pins
=====  ==========  ========  =====================  ===================  =========================

Each M5 strap lies under the M7 strap of the same net. The rails are joined to M5 at every
crossing, by via stacks at most eight cuts wide, M5 to M6 and M6 to M7. Full-width stacks (27
cuts on V2) put an M3 pad across every M5 strap at each rail, which left the router no M3 track
under the straps and 238 M3 shorts and spacing markers against the pads in the dense centre
column (Runs, first routed database). A stack eight cuts wide still carries a rail's current with
a drop of well under 1 mV. The V6 arrays are set to a cut pitch of 0.078 um, because the tool's default arrays stand
34 nm apart, under the 45 nm that the rule deck asks. The macros' supply pins are horizontal M4
stripes, which the M5 straps cross and join. M5 and M7 run the full height, except the 14 VDD and
15 VSS straps that meet the TSV field, which end at its south side.

The macros' grid halo is 0.5 um, half the rows' halo. At 1 um the grid generator dropped the rail
stacks of the VDD strap at x = 286.56 um over the raw macros' height, because the halo reached
0.05 um into that strap, and the 94 short rows between the TSV field and the macros
(x = 283.878 to 286.956 um) had no VDD stack. Right after the grid is built,
``flow/pdn_post.tcl`` checks that every row's rails reach a stack of each supply and stops the
flow if one does not.

Track share. M6 and M7 both have a track pitch of 0.064 um in the seven-layer technology and track
set-up, and a wire 0.033 um wide or more needs 0.072 um of spacing. A strap therefore takes every
track whose minimum-width wire (0.032 um) would come closer than that spacing, a band as wide as
the strap plus 0.072 + 0.016 um on each side.

* M7: the band is 0.544 + 0.176 = 0.72 um, 11.25 track pitches, so a strap takes 11 or 12 tracks
  by alignment. A 5.76 um pitch holds 90 tracks and one strap of each net, which gives at most
  2 x 12 / 90 = 26.7 %, within the limit of 30 %.
* M6: the band is 0.416 + 0.176 = 0.592 um, 9.25 track pitches, so a strap takes 9 or 10 tracks.
  A 6.4 um pitch holds 100 tracks, which gives at most 2 x 10 / 100 = 20 %, the limit; measured
  on the built grid it is about 18 % (``make check-floorplan``), and most of M6 stays free for the
  east-west read buses. The M6 width table offers 0.288, 0.416 and 0.544 um; the first grid used
  0.288 um, and 0.544 um would take about 22 %. The wider M6 carries the current of the centre
  column sideways to the straps that are fed at both edges.

M5 has no track limit. Its straps are the widest that the M5 width table allows, 0.984 um, and
take a third of M5, which the vertical signals share with M3 (M7 carries no signal, see Clock structure).

Supply connection. The M7 straps are the block's supply pins. The die's grid joins the block only
where they meet the north and south edges: 84 VDD and 85 VSS strap ends on the south edge and 70 of
each on the north edge, none at the TSV field. The sign-off drop analysis is fed at exactly these
points. ``scripts/power_sources.tcl`` writes them from the built grid into
``signoff/remosaic_sources.toml``, one point on each strap's centre line, 0.3 um inside the edge.

Drop estimate. The current of the middle rows runs along M7 and M5 in parallel to both edges. M6
and the rails run across and carry none of it. A strip one strap pitch wide (``p = 5.76 um``)
with a uniform load of current density ``J``, fed at both ends a length ``L`` apart, has its
largest drop at mid-height::

    drop = J L^2 / 8 / (w7 / (p r7) + w5 / (p r5))

``r7 = 0.401`` and ``r5 = 0.463`` ohm per square are the layer resistances of the RC set-up times
the minimum widths, so the conductance term is 0.2355 + 0.3689 = 0.604 S. With
``J = P / (0.63 V x 122,591 um²)`` and ``L = 251.91 um`` the drop is 0.170 mV for each milliwatt of
block power. The budget is 3 % of 0.63 V, 18.9 mV on each net, which the formula reaches at
111 mW. The macros' 38 mW (16 x 2.0 mW and 4 x 1.5 mW) give 6.5 mV. A first grid with 0.504 um M5
straps gave 0.242 mV per milliwatt, which reached the budget at 78 mW, so M5 was widened. The
straps under the TSV field are fed from the south only and lean on the M6 straps to their
neighbours, which the formula does not cover. These figures are estimates until the sign-off
``ir`` check runs with the workload's power.

Macro power in the drop check. The requirement counts each 2048x39 macro at 2.0 mW and each
256x128 at 1.5 mW. The limits add those figures to each macro's Liberty power, which the workload
gives from its clock pin's internal power. With every macro clocked only for its accesses the
Liberty power of the 20 macros is 8.96 mW, so the drop analysis counts 46.96 mW of macros and
67.53 mW for the block (release run, runs/10-release-1.2.rst). Release 1.1, whose macros were
clocked in nearly every cycle, counts 120.56 mW under the same limits and reaches 3.21 % on
``VSS``. ``scripts/ir_whatif.tcl`` (``make ir-whatif``) is a what-if tool with the same feed points
and layer resistances; it reproduced the sign-off figure of release 1.1 (2.47 % and 2.70 % against
the command's 2.47 % and 2.69 %).

Clock structure
---------------

``clk_pix`` enters on M5 at the centre of the south edge, in the gap between the guide pairs, and
``clk_reg`` on the south edge east of the guide macros, among the register port pins. A
``BUFx16f`` (``clk_pix_root``) beside the ``clk_pix`` pin is the pin net's only load, so the
chip's clock driver sees a few microns of wire and one input. It is placed FIRM with the pins,
before the final global placement.

From the root a trunk carries ``clk_pix`` to the taps, each the root of its own local trees. The
channel taps ``clk_tap_m0`` to ``clk_tap_m7`` are the leaves of an H-tree on the row 4 um below
the raw macros' south edge, with one buffer at the end of each hop: north from the root to a
split (81.0 um), to the centre of each half's four channel mouths (142.0 um), to the middle of
two mouths (49.7 um) and to a mouth (24.8 um). The centre column, the guide area and the south
band east of the guide macros lie too near the root for a leaf. Their taps stand at the centroid
of their clock sinks and are fed by matched branches, four buffers with hops of the same lengths
found on a 2 um grid of free points (within 0.3 um on the placement of run 47). Delay cells are
not used there, because a cell's delay falls about twice as much from SS to FF as a wire's. A
near region with fewer than 24 sinks gets no tap (the south band west in run 47), and its sinks
join the nearest one.

========  ==============  ==========================================================================
tap       fed by          clocks
========  ==============  ==========================================================================
m0 to m7  H-tree          one raw bank pair's gate copy each, and the ungated registers of the
                          channel
c         matched branch  the gates of the raw writer and readers, ``refine``, ``row_select`` and
                          ``window``, and the ungated registers of the centre column
s         matched branch  the ungated registers of the guide area and the four guide SRAM gates
se        matched branch  ``refine``'s output gate copy and the ungated registers of the south
                          band east
========  ==============  ==========================================================================

Each register gate is placed beside the tap that holds most of its registers, on the tap
buffer's net (Clock gate copies). The ungated registers of a tap hang on their own branch buffer
(``clk_tap_<tap>_free``) beside it, so the gated and ungated registers of one tap share the trunk
down to the tap buffer. The root, trunk and tap buffers are FIRM and ``dont_touch``, and no other
cell stands between the root and a tap. The ECO stage's port round and flavour swaps leave every
cell named ``clk_pix_root``, ``clk_trunk_*`` or ``clk_tap_*`` as built, so the round reaches no
buffer above a local tree. The one exception is the reset synchronizer's first flop, a port
register whose input path ignores clock latency. The south band west has no tap, so it hangs on
tap ``m1``'s ungated tree at the end of a long wire, and its own clock path may be made faster up
to that tap's ungated branch buffer, the branch's delay buffers included, until it is within 30
ps of the mean at SS. The tree builder gets each gate copy's net, each ungated branch and
``clk_reg`` as separate nets (``-clk_nets``), so it balances none of these trees against another.
It clusters up to 30 sinks within 60 um on a leaf (leaves of 40 within 80 um reached 65.2 ps of
clock slew at TT in release run 54).

The root, trunk and tap buffers are ``BUFx16f_ASAP7_75t_SL``, the ungated branch buffers
``BUFx16f_ASAP7_75t_L`` and the local tree buffers ``BUFx24_ASAP7_75t_L`` and
``BUFx16f_ASAP7_75t_L``. The RTL's gates (``ICGx2_ASAP7_75t_R``) are swapped to
``ICGx4_ASAP7_75t_L`` when the trunk is built, and the flow adds no clock gate of its own (ICG
cells are on its don't-use list). With RVT cells, a ``BUFx4f`` ungated branch buffer, ``ICGx2``
gates and the builder's default clusters, the tap buffers arrived at 223 to 267 ps at SS, the
local trees added 340 to 420 ps and the tap means were 600 to 617 ps (run 47).

Clock wires are estimated with the mean resistance and capacitance of M5 and M6, where the router
puts the long clock nets. After the trees are built, a sink over 40 um from its leaf buffer
moves to the nearest leaf buffer of the same tree. A sink still over 40 um from its tree buffer
gets a copy of that buffer beside it, on the same input net, shared with the tree's other sinks
within 40 um of it: the channel taps' few ungated registers stand up to 220 um apart, and 15 of
them saw up to 71.9 ps of clock slew at TT in release run 54. Then every tree buffer that drives
four or more
standard cells from over 20 um away is moved to their centre and legalized. Buffers that drive
macros stay (Runs, second route). The constraints are then read again, so that the port budgets
count from the mean arrival of the built tree.

Each SRAM gate is left off while the trees are built. It then joins its registers' local tree on
the branch to the nearest leaf buffer, one level above the leaves at first and one level higher
at a time, until its macro's clock leads the mean of the tree's registers by 45 ps at FF, for the
macros' 50 ps hold requirement. A guide gate, on its tap's ungated tree, may go up to the net that
feeds the ungated branch buffer. A raw gate stops at its pair gate copy's output net: above it, on
the tap's net, the macro's clock would lose the copy's enable (in release run 54, equivalence found
16 macro clock inputs unequal to the netlist's), so a raw macro may lead its registers by less. Run 47 gave the raw macros only 17.6 to 33.3 ps at FF. Run 52 gives 40 to 76 ps at
FF and 66.9 to 108.4 ps at SS over the 20 macros, and the paths into the macros must meet setup
at SS with that lead.

The balance step reads each tap's registers late at SS and early at FF. At each tap the ungated
branch first gets ``BUFx4f_ASAP7_75t_R`` buffers, one at a time, until its mean is within 10 ps
of the tap's latest gate copy at SS or 5 ps at FF. Each tap's shared branch, below its tap
buffer, is then delayed the same way toward the latest tap. The root, the trunk and one gate's
tree alone are never delayed, and the SRAM gates set no target. The pixel capture registers on a
leaf then get ``BUFx2_ASAP7_75t_R`` delay buffers until their mean at SS is no more than 15 ps
ahead of the clock's mean. The tree step's own timing repair is skipped, and setup and hold are
repaired after these steps with a hold margin of 20 ps.

The figures of runs 47 and 52 come from the tree step on one placement, with estimated parasitics
and an ideal edge at the pin, and run 52 has the present configuration. Routed figures and the
insertion with the constraints' driving cell are given in the release record (Runs, release 1.5).
The parting of two registers is the clock delay from the point where their paths divide down to the
later of them, and it is limited for registers under one tap or under two sibling taps.

=============================================  ===============================================
run 52, at SS unless noted                     figure
=============================================  ===============================================
tap buffer arrival                             145 to 175 ps (``c`` 150.8 ps)
tap mean                                       344.8 (``m1``) to 387.0 ps (``m4``)
delay buffers on the taps' shared branches     9
hold buffers after the tree                    992, none on an SRAM pin, 744 on scan inputs
parting within a tap, limit 150 ps             153 to 198 ps
parting between sibling taps, limit 150 ps     225 to 243 ps
port registers from the mean                   launch +21 ps, capture up to +30 ps
=============================================  ===============================================

The pin, root, trunk and tap nets get a rule of double spacing on M5 and M6. Double width is not
in the M5 and M6 width tables (on M5, 0.024 um is followed by 0.12 um), and doubled M5 wires drew
33 "rect only" router markers in the first routed database, so the rule widens the spacing only,
which shields the trunk from its neighbours' coupling. Clock nets are routed on M4 to M6, and
other signals on M2 to M6. M7 carries the grid alone. In the seven-layer technology the pad layer
lies right above M7 with no cut between them, and the installed detailed router's track
assignment reads the default via of the layer above every RECTONLY layer except the top one. Above
M7 that layer is the pad layer, which has no via, so the router crashes on the first M7 guide.
The ECO stage's hold step and each metal-only change route every
non-default-rule net afresh, now the whole trunk, so the trunk's arrivals come from the final
extraction. The ``clk_reg`` tree serves the register port, the register side of the configuration
and status transfers, and scan chain 15. Both clocks are timed at 10 ns in mode ``shift``.

Clock gate copies (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 changes the RTL after freeze, for a reason taken from the records of release 1.4
(Runs, release 1.4). Each clock gate stood at the root of its register tree, so every tree parted
from the others at the ``clk_pix`` port, and the builder padded every tree toward the slowest one,
the raw buffer's, whose single gate clocked registers from the centre column to all eight channel
mouths. Release 1.4 has 652.3 ps of ``clk_pix`` insertion at SS and 5,324 hold buffers (4,099
after the tree, 1,111 after global route and 114 in the ECO stage), and its tree step added 43
delay buffers and 365 dummy loads to balance the trees. A unit whose registers stand at several
taps of the trunk therefore gets a copy of its gate for each of them, split by function, so that
registers near each other share the trunk down to their tap whatever gate they sit behind.

A copy has its unit gate's enable, so no cycle changes. Each raw bank pair (banks 0 and 1 of a
group face each other across one channel, banks 2 and 3 across the next) has its own copy, which
clocks the pair's input, read tag and read data registers and the two macros' own gates. Its
enable takes the group's reset stage, which loads the same synchronized reset on the same
ungated clock as the raw buffer's, so it equals the raw gate's enable in every cycle. A group's
read tags and slot streams serve both pairs and go behind the copy of the pair nearer the centre
column, where release 1.4 placed most of them. The writer and the slot readers keep the raw
buffer's own gate in the centre column. In ``refine`` the valid tags, divide stages 5 to 0, the
clip, the result delay and ``refine_pixel`` have a copy of their own, since release 1.4 placed
321 of these 361 registers in the south band east of the centre column or at the foot of the
fifth and sixth channels, on the way to the pixel output. ``row_select`` and ``window`` keep one
gate each, because their registers all stand in the centre column or within a few microns of it.

Taps are named m0 to m7 for the channel mouths from west to east (x 24.8, 74.5, 124.2, 173.8,
312.7, 362.3, 412.0 and 461.7 um), c for the centre column and se for the south band east of the
guide macros. Register counts are those of synthesis, and ``reset`` is the unit's own reset stage.

==============================================  ==================  =================================  =====  =================================  ===
gate                                            unit                registers                          count  enable                             tap
==============================================  ==================  =================================  =====  =================================  ===
``u_raw_buffer.u_clock_gate``                   ``raw_buffer``      writer and slot readers            259    ``!cfg_binned || reset``           c
``u_raw_buffer.u_group0.u_clock_gate_pair0``    ``raw_bank_group``  banks 0 and 1                      148    ``!cfg_binned || group_reset[0]``  m0
``u_raw_buffer.u_group0.u_clock_gate_pair1``    ``raw_bank_group``  banks 2 and 3, tags and streams    198    ``!cfg_binned || group_reset[0]``  m1
``u_raw_buffer.u_group1.u_clock_gate_pair0``    ``raw_bank_group``  banks 0 and 1                      148    ``!cfg_binned || group_reset[1]``  m2
``u_raw_buffer.u_group1.u_clock_gate_pair1``    ``raw_bank_group``  banks 2 and 3, tags and streams    198    ``!cfg_binned || group_reset[1]``  m3
``u_raw_buffer.u_group2.u_clock_gate_pair0``    ``raw_bank_group``  banks 0 and 1, tags and streams    198    ``!cfg_binned || group_reset[2]``  m4
``u_raw_buffer.u_group2.u_clock_gate_pair1``    ``raw_bank_group``  banks 2 and 3                      148    ``!cfg_binned || group_reset[2]``  m5
``u_raw_buffer.u_group3.u_clock_gate_pair0``    ``raw_bank_group``  banks 0 and 1, tags and streams    198    ``!cfg_binned || group_reset[3]``  m6
``u_raw_buffer.u_group3.u_clock_gate_pair1``    ``raw_bank_group``  banks 2 and 3                      148    ``!cfg_binned || group_reset[3]``  m7
``u_refine.u_clock_gate``                       ``refine``          class delay to divide stage 6      1,260  ``!cfg_binned || reset``           c
``u_refine.u_clock_gate_output``                ``refine``          valid tags, divide stage 5 onward  361    ``!cfg_binned || reset``           se
``u_row_select.u_clock_gate``                   ``row_select``      all                                395    ``!cfg_binned || reset``           c
``u_window.u_clock_gate``                       ``window``          all                                780    ``!cfg_binned || reset``           c
==============================================  ==================  =================================  =====  =================================  ===

Each pair's count holds its banks' input, read tag and read data registers, and each pair also
clocks its two macros' gates. The SRAM clock test must count the same macro clock pulses as in
release 1.4 (raw 12.43 %, guide 3.38 % of the ``workload`` run's cycles).

Scan
----

When the floorplan is made, every ``DFFHQN`` is replaced by the ``SDFH`` of the same drive and
threshold voltage, under the same instance name. ``SE`` is joined to ``scan_en`` then, and ``SI``
is left open. Any other register without a scan twin stops the flow. ``DFFHQx4`` has no twin and
is on the flow's don't-use list.

The chains are stitched after the first global placement, the one made before the pins are
placed. Each flop is assigned to the clock port that its ``CLK`` pin reaches through buffers,
inverters and clock gates, and a flop that reaches neither clock stops the flow. The ``clk_pix``
flops are sorted from west to east and divided into fifteen strips of equal count, chains 0 to 14.
Chain 15 takes every ``clk_reg`` flop.

Within a chain the flops are grouped by the clock gate that they sit behind, each gate copy forming
a group of its own, so that consecutive flops share a clock tree wherever the strip allows, and the
chain passes from one tree to another only between groups. Two trees under one tap share the trunk
down to the tap buffer, and trees under two taps share it down to the trunk buffer where their
branches part (Clock structure). The chains are stitched before the trunk is built, so the ungated
flops of a strip form one group even where they lie under two taps. Each group is linked from south
to north over its western half and from north to south over its eastern half, so that it begins and
ends near the south edge, where the scan pins are. Both ends of a chain are port registers in mode
``func`` (the scan ports are timed there too), so each chain starts and ends on the southernmost
ungated flops of its strip, and the ungated group follows the first flop. The two outer strips hold
only the raw buffer's gated flops, so each takes the two nearest ungated flops of the next strip
inwards. No chain ends on a synchronizer's first stage (``sync_first``), whose output would then
reach a port.

``SDFH`` has only the ``QN`` output, and each stage's ``SI`` is driven by the ``QN`` of the stage
before it. The data therefore invert at every stage, and the scan shift test accounts for it. Each
``scan_out`` port is moved from its tie cell onto the last ``QN`` of its chain, and the tie cell is
removed once it drives nothing. The flow writes the order of every chain into
``scan_chains.txt`` among its reports. The placement of the second route gives 428 or 429 flops
in chains 2 to 12, 430 in chain 0, 431 in chain 14, 426 in chains 1 and 13, and 190 in chain 15.

In mode ``func`` case analysis holds ``scan_en`` low, and in mode ``shift`` it holds it high. In the
flow's own timing, which runs with no mode, ``scan_en`` is left free, so that shift and functional
paths are repaired together. Its path from the pin is then bounded by one shift period, 10 ns, and
has no hold check, because it changes only between shift and capture.

Timing closure
--------------

Setup and hold are repaired by the flow after the clock tree (20 ps of hold margin), and again
after global route with wires estimated from the global routes. That second repair keeps margins
for what the detailed routes add, measured on the first routed database: 50 ps of setup (its
extracted setup was 51.8 ps below the global-route view), 15 % of slew and 10 % of capacitance,
and the 20 ps of hold (``flow/grt_pre.tcl``).

The ``eco`` stage then works on the routed database in three sessions. The first
(``flow/eco.tcl``) takes out a supply via stack wherever the router left a marker against one,
writes the database, extracts the routed parasitics, and times the block at both corners with
``scan_en`` free. First the ``clk_pix`` port registers, since sign-off holds each one within 5 %
of the period of the clock's mean arrival at SS, TT and FF; the session reads the offsets at the
slow and the fast corner by the measure that the port budgets use (the arrival midway between
early and late, the mean over the registers without macros and clock gates). The leaf buffer and
two buffers above each port register more than 30 ps late at either corner are made one flavour
faster, in up to two rounds. A leaf of launch registers still more than 36 ps late then hangs on a
copy of a buffer higher up its tree, at most the tap's ungated branch buffer, placed beside that
buffer on its input net: the one at which the registers' offsets are predicted nearest zero at
both corners. A long wire to such a leaf is late by about as much at FF as at SS while the mean
falls, so faster cells alone do not serve, and the copy keeps the wire's load off the tree's other
branches. Apart from such a copy, the session changes only threshold voltage flavours, whose
cells have the same outline and pins: each cell on a path with less than 5 ps of setup slack and
each driver of a slew miss one flavour faster, and on each path with less than 5 ps of hold slack
the cells with 40 ps of setup slack one flavour slower. The second session
(``flow/eco_apply.tcl``) applies the copies and the swaps to the database written before
extraction, since extraction drops the router's patches from the wires in memory.

The third session (``flow/eco_hold.tcl``) reads that database with the extracted parasitics at
both corners. It puts a ``BUFx4`` halfway between the driver and each pin still over its slew
limit, and a ``BUFx2`` in front of each endpoint with less than 10 ps of hold slack at either
corner (up to four rounds; an endpoint without 50 ps of setup slack is skipped). Only the new
cells and copies are legalized. The wires of the nets whose pins changed (a moved leaf's old
net and its copy's nets among them), and of the nets with a non-default rule or a port, are taken
off, and the router routes them around the rest (an
untouched ``clk_reg`` root net was left open by the router otherwise, ``DRT-0206``). The stage
stops if any router marker is left. The GDS is streamed from the result.

Sign-off times the block with one set of parasitics for every corner, since the extraction rules
of the kit hold one process corner, and the flow's last figures come from the same extraction.

Spare cells and metal-only changes
----------------------------------

The base layers hold spare cells, so that a functional fix found after the masks are made can be
made on the metal and via masks alone. Spares serve the block's maintenance, not its function:
they are counted apart from the synthesized cells and listed in the hand-off views (the spare
map).

Groups. A full group holds sixteen cells: two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, one
``AOI22x1``, one ``OAI22x1``, one ``XOR2x1``, one ``BUFx4``, two ``HB4xp67`` hold delay cells, two
``SDFHx1`` scan flops, one ``TIELOx1`` and one ``TIEHIx1``. A small group, among the read registers
up a raw channel, holds two flops, two inverters, a ``NAND2``, a ``NOR2``, a delay cell and a
``TIELO`` for its inputs. The flavours follow the slack that a fix would meet. The gates and the
buffer are LVT: a fix joins a path whose slack is what the block leaves (at the slow corner the
worst is the pixel inputs', near 60 ps, and most paths have far more), and up to 40 um of wire to
the spare and back, so a gate that is about a fifth faster than RVT is worth its leakage, a few
nanowatts a cell. The delay cells are RVT, the slowest flavour, because they exist to add hold
delay. The flops are ``SDFHx1_ASAP7_75t_R``, the design's own scan flop, and the tie cells RVT.
Every combinational input is tied by the group's own tie cells: the ``NAND2`` inputs high, every
other input low, so that no input floats and every output is static.

Places. After the last global placement, ``flow/spares.tcl`` and ``flow/spare_sites.py`` put a
full group on every 40 um square of the grid that holds at least 100 logic cells, at the logic
cell nearest their centroid, unless that cell stands up a raw channel more than 30 um past its
south end. There small groups stand instead, along each channel from its south end, until every
register up the channel is within 34 um of one. Then a full group goes wherever a register is
still beyond 34 um of every group. The group's cells take free sites in the rows nearest its
place, at most 4.2 um of each row. Rows are cut under the TSV field and in the macro halos, so no
spare stands there. The reach is measured on the final database (``scripts/spare_reach.tcl``): each
register's distance (Manhattan, to the group's centre) to the nearest group that still has a free
flop, delay cell and ``NAND2``, with every register beyond 40 um named; any such register fails
the check. The distance used in placing the groups is 34 um, which leaves room for the group's
extent and for detailed placement's moves.

Clocks and scan. One flop of each group is clocked behind the clock gate of the unit around it (the
gate copy of the nearest gated register), the other on the ungated clock of the nearest ungated
register, or on ``clk_reg`` where a ``clk_reg`` register stands within 40 um, so that a new path
shares its clock path as the unit's own paths do. The groups are placed before the trunk is built,
and the trunk step puts each ungated spare flop, like any ungated register, behind the ungated
branch of the tap for its place. Paths between the gated and ungated registers of one tap share the
trunk down to the tap buffer and part below it, and the two delay cells are there for the hold of
such paths at FF. Each spare flop has ``D`` on its group's tie-low net, so it captures 0 in every
cycle of ``func``, and ``SE`` on the scan enable net. The chains are stitched before the groups are
placed (after the first global placement), so each spare flop is spliced into a chain of its clock
domain between a register and that register's successor, where its two wires are shortest, a
register on another clock net counting 20 um more. A gated spare flop therefore goes beside
registers of its own gate copy unless a place beside another tree saves over 20 um of wire. An
ungated one is spliced by distance alone among the ungated registers, whose taps are not yet known.
The chain report is written again from the netlist, and the floorplan check and the scan shift test
then cover the spares.

Kept as placed. The groups are placed FIRM before resizing and detailed placement, so no stage
moves them. The combinational spares, the tie cells and their nets are ``dont_touch``, which keeps
them out of every repair step; the ECO stage's flavour swaps leave every spare out by name. The
flops are left free, because the tree builder must connect their clock pins and the resizer
buffers the scan enable net that reaches them (a ``dont_touch`` flop stopped both). Their scan
wires are kept short so that no repair widens them; the spare map checks every spare's master
and place on the final database. Fill goes in around the groups after routing.

Metal-only changes. A change keeps every cell, fill included, with its master, place and
orientation, and keeps the pins and the outline; every metal and via layer may change. No cell is
added, resized or swapped, so the base's ECO rounds do not run on it. A change lives in
``eco/NAME/``: a patch to the RTL, a patch to the bench (bench, reference model or run
descriptions) where the change is visible to it, and an edit script that connects named spares and
existing nets. ``make change CHANGE=NAME``:

1. copies the sources to ``build/eco/NAME/src``, applies the patches, and generates the bench's
   vectors from the patched model;
2. synthesizes the patched RTL, the reference netlist for equivalence;
3. rebuilds the base and compares its base layers with ``eco/base_layers.digest``, the digest of
   the release's final database (each row's cells, their masters, places and orientations, fill
   included), and stops on any difference;
4. applies the edit script (``flow/change.tcl``), checks that no cell was added, removed, resized
   or moved, and times every path through a changed net at SS (setup) and FF (hold) with wires
   estimated from the placement; a change that misses either is not a metal-only change, and the
   flow stops;
5. routes as the ECO stage's hold step routes, without its fill commands: the changed nets, and
   the nets with a non-default rule or a port, are taken off and routed again; a route stopped by
   an access fault (``DRT-1231``) is run again from its input database with the named pin's net
   taken off as well (``flow/access_retry.sh``, at most three tries; the ECO stage's hold step
   runs under the same wrapper); a router
   marker against a supply via stack gets the ECO stage's guard and one more route, and any marker
   left stops the flow before the block is timed;
6. times the new paths again on the extracted wires, then finishes and streams the result as the
   flow variant ``NAME``.

Each change is signed off with ``signoff/change.toml``: the block's limits and shared configuration,
the patched RTL and bench, and a ``[frozen]`` table whose start is the base's final database, kept
to ``base_layers``, ``pins`` and ``outline``. ``make signoff`` builds and signs off every change in
``eco/``. The block's RTL and scripts stay as they are.

Compact derivative
------------------

The block's area is set by its macros, not by its logic. Of release 1.5's outline of 122,591 um²
the macros take 59,810 um² and the synthesized logic about 3,988 um² (RTL freeze). The height is a
raw macro over a guide macro at the centre, and the south band west and east of the guide macros
holds little logic. The die carries two engines, so every square micron of the block counts twice.
Release 1.6 therefore adds a compact derivative, level ``remosaic_compact``, with the block's RTL,
bench, constraints, memories, pin edges and clock grade in an outline about a fifth smaller.

The derivative is a second product beside the block, not a change to it. The block keeps the
outline of the requirements and the base layers of release 1.5, from which later metal-only
changes start, so at every commit of release 1.6 level ``remosaic`` builds as in release 1.5 and
its rebuilt base must match the release 1.5 base-layer digest. The derivative's outline and its
floorplan, macro, pin and trunk steps (``flow/compact.mk`` and ``flow/compact/``) are read only by
its own flow variant, ``compact`` (the block's make targets with ``VARIANT=compact``, or
``make compact-TARGET``), whose results stand beside the block's. It is signed off with
``signoff/remosaic_compact.toml``. Its limits, ``signoff/remosaic_compact.limits.toml``, are the
block's with the outline replaced by a die area of at most 100,000 um², and every other target of
the block holds for it. Its hand-off views carry the cell name ``remosaic_compact`` (Remosaic
engine integration notes, Compact derivative).

The derivative does not hold the outline that the requirements set for the block, a rectangle
about twice as wide as tall at 52 % starting utilization. Its width and height follow from the
macros. It is 2.56 times as wide as tall, and its starting utilization is 66.3 % on the floorplan
database of run 63 (29,320 cells of 4,474 um², the flops already replaced by scan flops, and the
macros' 59,810 um², over 97,006 um²). With the 3,988 um² of synthesized cells of the RTL freeze it
is 65.8 %.

Figures named run 63 come from the derivative's working build of the flow at commit abb4d8c,
through the clock tree step, with estimated wire parasitics. The derivative has no routed database
of that flow yet.

Outline
~~~~~~~

The width holds the block's two raw halves, 2 x 198.64 um, and a centre column for two facing
guide pairs, 2 x (2 x 16.72 + 16) = 98.88 um, with three equal gaps, one on each side of the
column and one between the pairs. The pairs need about 101 um with their halos, and the width is
counted in whole steps of 0.216 um (four placement sites). That gives 2,307 steps, 498.312 um, a
centre column 101.032 um wide and gaps of 0.717 um.

The height is a raw macro (166.6 um) over a south band of about 28 um, which holds the pins, the
input path in the west, the output path and register port in the east, and the runs of the read
streams and write buses. In rows of 0.27 um that is 721 rows, 194.67 um, with the raw macros' south
edge at y = 28.064 um. The outline is 498.312 x 194.67 um, 97,006 um², within the goal of at most
100,000 um². Die and core are the same rectangle.

Floorplan
~~~~~~~~~

Coordinates are read from the floorplan database of run 63.

=================================  ================================================================
item                               size and place (x, y from the south-west corner)
=================================  ================================================================
outline                            498.312 x 194.67 um
raw macro halves                   198.64 um each, x 0 to 198.64 and 299.672 to 498.312
raw pin channel                    9 um, one to each pair
raw macros                         y 28.064 to 194.664
centre column                      101.032 um, x 198.64 to 299.672
guide pairs                        49.44 um each, x 199.357 to 248.797 and 249.515 to 298.955,
                                   0.717 um from each other and from the raw halves
guide macros                       y 84.456 to 168.456, 1.023 um below the TSV field
guide pin channel                  16 um, x 216.077 to 232.077 and 266.235 to 282.235,
                                   y 84.456 to 169.479
TSV field                          81.108 x 25.191 um, x 208.602 to 289.710, y 169.479 to 194.670
keep-out below the field           3 um deep, x 208.602 to 289.710, y 166.479 to 169.479
pocket                             101.032 x 56.392 um, x 198.64 to 299.672, y 28.064 to 84.456
south band                         y 0 to 28.064
macro halo                         1 um (rows), 0.5 um (grid)
=================================  ================================================================

Raw macros. They stand as in the block (Floorplan): two halves of four facing pairs along the
north edge, flush with the west and east edges, the west macro of each pair R180 and the east one
MX, with 9 um channels that carry a half-density blockage during global placement. The M4 tracks
place them 0.006 um below the north edge.

Guide macros. The four guide macros move from the south edge into the centre column, as two facing
pairs directly under the TSV field, banks 0 and 1 in the west pair and banks 2 and 3 in the east
pair. The west macro of each pair is R180 and the east one MX, which turn the pins into the 16 um
channel with ``clk`` and ``addr_in`` at its south mouth, toward the logic below. Their top edge is
set 1 um below the field's south side and stepped down to the M4 tracks, 1.023 um below it, and
the floorplan check holds that gap to within one M4 pitch. The gap keeps the router's access to
each macro's top read data pin (``read_data*[0]``, 0.05 um below its top edge) clear of the
field's obstruction. With the macros flush with the field, five such accesses stood within spacing
of the obstruction after every routing pass, and the ECO stage's hold step stopped on them in the
first release 1.6 run (run 62, a fresh clone of a50e0d5). The guide channels carry the same
half-density blockage as the raw channels. No clock gap is left between the pairs, because the
``clk_pix`` pin lies under the pocket. As in the block, the placement script finds the macros by
master, numbers them by instance name, and derives every coordinate from the outline, the macro
sizes and the field.

Pocket. The centre column between the south band and the guide macros, 101.032 x 56.392 um, holds
the centre logic (``row_select``, ``window``, ``refine``, ``guide_interp`` and ``guide_builder``),
with the guide channels above it and the middle of the south band below it. No unit is given a
region.

TSV field and keep-out. The field keeps the block's size, 81.108 x 25.191 um, centred on the north
edge. It is set as figures, not as fractions of the outline, because the field belongs to the die.
It is 16.3 % of the derivative's width and 12.9 % of its height, so it covers a field of a tenth of
the height (19.467 um) with room to spare. As in the block it is a placement blockage and a routing
obstruction on M1 to M7. Below it a placement keep-out 3 um deep spans the field's width, and the
rows under the field and the keep-out are cut. The keep-out was added while the guide macros
stood flush with the field. In the first placement of the derivative, global placement drew eight
of their read cells up to 2.75 um into the field, where no row stands. In the second, with the rows
kept under the keep-out, their end caps stood inside it and detailed placement stopped
(``DPL-0033``). With the macros 1 um lower the keep-out is kept, and it still holds cells 3 um
clear of the field in the guide channels. The placed database of run 63 has no cell in the field
or the keep-out. As in the block, the rows on the south and north edges are removed and rows are
cut 1 um around each macro.

Pins
~~~~

The pins keep the block's edges and layers. Pixel inputs are on the west edge and pixel outputs on
the east edge, on M4, within the south band's height from 5 um above the south edge to 5 um below
the raw macros (y = 21.708 to 23.052 um in run 63). ``clk_pix`` is on M5 in the gap between M5
straps nearest the centre of the south edge (x = 250.572 um), under the pocket. The other ports
are on the south edge on M5, on either side of the centre column, four to each gap between M5
straps, about 0.384 um apart around the gap's centre. ``rst_pix_n``, ``scan_en`` and chains 0 to 7
take the gaps within 100 um west of the column, and ``clk_reg``, ``rst_reg_n``, the register port
and chains 8 to 15 those within 100 um east of it, each group 5 um clear of the column and filled
from its west end. In run 63 they stand at x = 94.476 to 106.380 um and x = 304.716 to 347.916 um.
Each pin's place is listed in the integration notes (Remosaic engine integration notes, Compact
derivative).

The root buffer ``clk_pix_root`` stands beside the ``clk_pix`` pin, centred at x = 250.56 um on
the first row, as the pin net's only load. It is placed FIRM with the pins, before the final
global placement.

Power grid
~~~~~~~~~~

The grid keeps the block's layers, widths, pitches, offsets and track shares (Power grid). M5 straps
0.984 um wide and M7 straps 0.544 um wide repeat every 5.76 um for each net, ``VSS`` from
x = 1.44 um and ``VDD`` from x = 4.32 um. M6 straps 0.416 um wide repeat every 6.4 um, ``VSS`` from
y = 2.70 um and ``VDD`` from y = 5.90 um. The straps stop at the TSV field and the mesh stays in one
piece around it. The 14 ``VDD`` and 15 ``VSS`` M7 straps that meet the field end at its south side
(y = 169.407 um), and the same straps on M5 end at or below it. The M7 straps are the supply pins.
The die feeds every strap on the south edge, 86 ``VDD`` and 87 ``VSS``, and on the north edge the 72
of each net that reach it (``signoff/remosaic_compact_sources.toml``).

Track shares, counted by the rule of the floorplan check on the placed database of run 63:

=====  ===============  ======  =====
layer  tracks taken     share   limit
=====  ===============  ======  =====
M6     540 of 3,042     17.8 %  20 %
M7     1,903 of 7,786   24.4 %  30 %
=====  ===============  ======  =====

The drop estimate of the block (Power grid) scales with the square of the distance between the
feeds over the area. With L = 194.67 um and 97,006 um² it gives 0.128 mV for each milliwatt of
block power, against 0.170 mV for the block. The straps under the TSV field are fed from the south
only, over 169.4 um, which the formula does not cover. The figure is an estimate until the sign-off
``ir`` check runs on the derivative.

Clock trunk
~~~~~~~~~~~

The structure of release 1.5 is kept (Clock structure): the root buffer beside the pin, an H-tree
trunk along the raw channel mouths with eight taps, matched branches to the near logic, gate
copies at their taps, and SRAM gates that lead their registers. Its geometry is derived again,
because the mouths now stand 28 um above the south edge rather than 85 um. The H-tree runs on the
row 4 um below the raw macros. Its hops in run 63 are 23.8 um north from the root to the split,
150.6 um to the centre of each half's four mouths, 49.7 um to the middle of two mouths and
24.8 um to a mouth (the block: 81.0, 142.0, 49.7 and 24.8 um).

Long hops. The split is two buffers side by side, ``clk_trunk_split_west`` and
``clk_trunk_split_east``, one for each half, and each half's 151 um hop has a buffer at its middle
(``clk_trunk_west_mid`` and ``clk_trunk_east_mid``). The tree builder's wire repair treats a clock
net that one buffer drives over about 145 um as a long wire, and it cannot buffer a ``dont_touch``
net. It stopped with ``RSZ-3006`` in the first tree build of the derivative, on one split buffer
driving both halves (301 um of wire), and in the second, on a split buffer for each half driving
its 151 um hop. The block's longest hop, 142 um, stays under that length. Every matched branch has
a middle buffer on its 151 um hop as well, so each branch keeps the H-tree's buffers and wire.

Pocket. A matched branch has four hops of the H-tree's lengths, so it can end no nearer the root
than 150.6 - 23.8 - 49.7 - 24.8 = 52.3 um, which is where the pocket lies. Two pocket taps each on
a branch of their own from the root would make neighbours in the pocket, such as the guide
buffer's and ``guide_interp``'s registers, part at the root. The pocket and the middle of the south
band are therefore fed by one matched branch (``clk_trunk_p_0``, its middle buffer
``clk_trunk_p_0_mid``, ``clk_trunk_p_1`` and ``clk_trunk_p_2``), which ends in the split buffer
``clk_trunk_p`` inside the pocket, and their taps stand below that buffer. The split buffer takes
the free point that leaves its taps nearest and most nearly equally far, among the points that a
branch reaches within 4 um of the hops' lengths. In run 63 it stands at (241.0, 59.0) um, 67.7 um
from the root, and its branch is 0.2 um off the hops' lengths.

The pocket is split at the middle of the centre column into a west and an east half, taps ``cw``
and ``ce``, and the middle of the south band has tap ``s``. As one region, the pocket's ungated
tree of 1,955 registers took four to five levels, and its mean arrival came 76 to 124 ps after its
gate copies' at SS (third tree build of the derivative). The block's largest ungated tree held
1,171 registers in three levels.

======  =============  ========  ========================================  =========  ============
tap     place (um)     distance  clocks                                    registers  mean at SS,
                                                                                      FF (ps)
======  =============  ========  ========================================  =========  ============
``cw``  (228.0, 77.6)  31.6 um   the ungated registers of the pocket's     1,625      427.8, 247.5
                                 west half (1,622)
``ce``  (269.7, 63.0)  32.8 um   the gates of the raw writer and readers,  3,057      446.5, 239.6
                                 ``refine``, ``row_select`` and
                                 ``window``, and the ungated registers of
                                 the pocket's east half (344)
``s``   (243.2, 28.9)  32.3 um   ``refine``'s output gate copy and the     386        437.2, 233.9
                                 ungated registers of the south band's
                                 middle (22)
======  =============  ========  ========================================  =========  ============

The distance is the tap's from ``clk_trunk_p``. Places and distances are those of the trunk step's
log of run 63, and register counts and means those of its balance step, after the delay buffers.
The channel taps ``m0`` to ``m7`` each clock one raw bank pair's gate copy and 2 to 19 ungated
registers, and their means are 420.0 to 436.3 ps at SS and 222.1 to 231.0 ps at FF. The balance
step put 20 delay buffers on the taps' shared branches, toward the west half's mean of 427.8 ps at
SS and 247.5 ps at FF, and the tree step's repair put in 1,644 hold buffers, against the limit of
2,700 for all stages. The guide macros' clocks lead their registers by 51.8 to 56.2 ps at FF and
the raw macros' by 11.8 to 23.5 ps.

South band west and east. The derivative was planned with branches of their own for the south
band's west and east logic, as the block has for the south band east. It departs from that plan.
A tap needs at least 24 sinks, and in run 63 the south band east holds 17 and the south band west
none, so neither gets a tap and their sinks join the nearest tap. The 15 pixel output registers at
the east edge and the two spare flops beside them hang on the ungated tree of tap ``m7``. The
reset synchronizer's first flop stands in the pocket, at (277.7, 42.5) um, on the ungated tree of
``ce``.

Scan and spares
~~~~~~~~~~~~~~~

The chains are stitched again by location after global placement, by the rules of the block
(Scan). The chain report of run 63 (``scan_chains.txt``) gives 443 flops in chain 0, 440 in chain
1, 432 in chains 2, 5 and 9, 433 in chains 3, 10 and 13, 430 in chain 4, 431 in chains 6, 7, 8, 11
and 12, 442 in chain 14, and 196 in chain 15 on ``clk_reg``. That is 6,701 flops, 74 of them
spares, so the logic's 6,627 flops are those of the block.

The spare groups keep the block's kinds, rules and reach (Spare cells and metal-only changes) over
the derivative's logic rows. A group's place is a logic cell that global placement left off the
macros, and in the derivative a cell within the 1 um row halo around a macro counts as over it
(``SPARE_MACRO_HALO = 1`` in ``flow/compact.mk``). Without the halo, a register that global
placement had left in the 0.717 um gap between a raw half and a guide pair, where no row stands,
became a group's place, and the group found no free site within 20 um (the derivative's build at
cc52e55 stopped in global placement). The block sets no halo, and its places are those of release
1.5. The spare map of run 63 (``spares.txt`` and ``spare_sites.txt``, written at global
placement) holds 37 groups of 448 cells:

======  =====  ====================================================================
groups  cells  kind and place
======  =====  ====================================================================
9       144    full, in the pocket and the south band's middle
6       96     full, in the guide channels
2       32     full, in the south band by the pixel outputs and by the register port
2       32     full, up two raw channels
18      144    small, among the read registers up the raw channels
======  =====  ====================================================================

Of the 74 spare flops, 33 stand behind a gate copy (23 behind the raw buffer's gate and its pair
copies, 5 behind ``refine``'s two, 4 behind ``row_select``'s and 1 behind ``window``'s), 35 on the
ungated ``clk_pix`` tree and 6 on ``clk_reg``. Four full groups have two ungated flops. The reach of
40 um is checked on the final database by ``make VARIANT=compact spare-reach``, and run 63, which has
no final database, does not measure it. The derivative has its own spare map and its own
base-layer digest (``eco/base_layers_compact.digest``), taken from its release database.
