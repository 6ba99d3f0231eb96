Remosaic engine interface
=========================

The engine has a pixel input on the west edge, a pixel output on the east edge, and a register
port, clocks, resets and scan on the south edge. The pixel ports run on ``clk_pix`` and the
register port on ``clk_reg``. Every cycle count below is in cycles of the port's own clock, and
"edge ``T``" is the rising edge at which a value at the pins is sampled.

Ports
-----

=======================  ====  =====  ========================================================
port                     dir   width  function
=======================  ====  =====  ========================================================
``clk_pix``              in    1      pixel clock, 1.2 GHz
``rst_pix_n``            in    1      pixel-domain reset, active low, asynchronous
``pix_in_valid``         in    1      pixel present, high for a whole line
``pix_in_data``          in    10     raw pixel
``pix_in_line_start``    in    1      first pixel of a line
``pix_in_line_end``      in    1      last pixel of a line
``pix_in_frame_start``   in    1      first pixel of the first line of a frame
``pix_in_frame_end``     in    1      last pixel of the last line of a frame
``pix_out_valid``        out   1      pixel present
``pix_out_data``         out   10     standard-Bayer or binned pixel
``pix_out_line_start``   out   1      first pixel of an output line
``pix_out_line_end``     out   1      last pixel of an output line
``pix_out_frame_start``  out   1      first pixel of an output frame
``pix_out_frame_end``    out   1      last pixel of an output frame
``clk_reg``              in    1      register clock, 100 MHz, asynchronous to ``clk_pix``
``rst_reg_n``            in    1      register-domain reset, active low, asynchronous
``reg_req``              in    1      request, held until acknowledged
``reg_write``            in    1      1 for a write, 0 for a read
``reg_addr``             in    8      register address
``reg_wdata``            in    16     write data
``reg_ack``              out   1      acknowledge, held until ``reg_req`` falls
``reg_rdata``            out   16     read data, valid while ``reg_ack`` is high
``scan_en``              in    1      scan shift enable, low in functional mode
``scan_in``              in    16     scan chain inputs
``scan_out``             out   16     scan chain outputs
=======================  ====  =====  ========================================================

Inputs are driven by a BUFx2-strength cell and every output sees 4 fF. The pixel input has 360 ps
of external delay (the adjacent front end), the pixel output 450 ps (the distant packer), and the
register port 4.5 ns in and out. Marker inputs are read only with ``pix_in_valid`` high.

Pixel input
-----------

A frame starts with a pixel that has ``pix_in_valid`` and ``pix_in_frame_start`` high. That pixel
also starts the frame's first line. Each later line starts with ``pix_in_valid`` and
``pix_in_line_start`` high, and ``pix_in_valid`` stays high for the whole line. The rules are:

* A line holds 64 to 8,192 pixels, a multiple of eight. Every line of a frame has the length ``L``
  of its first line, which ends with ``pix_in_line_end``.
* A line starts at least ``L + 64`` cycles after the previous line started, so that at least 64
  idle cycles separate lines.
* A frame holds 16 or more lines, a multiple of eight. ``pix_in_frame_end`` is on its last pixel.
  A frame of 8 or more lines that breaks this rule is still processed, with the cluster rows
  that it completes, and a frame of fewer than 8 lines is dropped (``SHORT_FRAME``).
* A frame starts at least eight row periods after the start of the previous frame's last line.
  The row period is the interval between the starts of that frame's last two lines.

The full-resolution stripe is 8,192 pixels in an 8,800-cycle row.

Pixel output
------------

At full resolution the output line ``r`` carries pixels ``16 .. L - 17`` of input line ``r``, one
per cycle, so ``pix_out_valid`` is high for ``L - 32`` consecutive cycles. Pixel ``(r, x)`` is at
the output pins 48 cycles after input pixel ``(r + 7, x)`` was at the input pins, which is
61,648 cycles after input pixel ``(r, x)`` at 8,800-cycle rows. For the last seven output lines the
engine times the missing input lines itself at the frame's last row period.

In binning mode output line ``m`` carries the clusters ``4 .. L/4 - 5`` of cluster row ``m``, with
``pix_out_valid`` high on every fourth cycle. Cluster ``k`` is at the output pins in the cycle in
which full-resolution pixel ``(4m, 4k)`` would be. A full-width binned line carries 2,040 pixels.

=======================  =================================  =====================================
marker                   full resolution                    binning
=======================  =================================  =====================================
``pix_out_line_start``   pixel ``(r, 16)``                  cluster ``(m, 4)``
``pix_out_line_end``     pixel ``(r, L - 17)``              cluster ``(m, L/4 - 5)``
``pix_out_frame_start``  pixel ``(0, 16)``                  cluster ``(0, 4)``
``pix_out_frame_end``    pixel ``(R - 1, L - 17)``          cluster ``(floor(R/4) - 1, L/4 - 5)``
=======================  =================================  =====================================

``R`` is the number of lines the frame accepted. When ``pix_out_valid`` is low, ``pix_out_data``
and every output marker are 0.

Marker faults
-------------

The engine absorbs every fault below without stalling and sets the status bit named. The output
of a frame that is not dropped keeps the format above, with ``R`` counting its accepted lines.

+--------------------------------------------------+--------------------------------------------+--------------------+
| fault                                            | outcome                                    | status bit         |
+==================================================+============================================+====================+
| ``pix_in_line_end`` before ``L`` pixels          | line completed with its last pixel         | ``SHORT_LINE``     |
+--------------------------------------------------+--------------------------------------------+--------------------+
| ``pix_in_valid`` falls inside a line             | line completed with its last pixel, later  | ``VALID_GAP``      |
|                                                  | pixels without a line start discarded      |                    |
+--------------------------------------------------+--------------------------------------------+--------------------+
| pixels beyond ``L``                              | discarded                                  | ``LONG_LINE``      |
+--------------------------------------------------+--------------------------------------------+--------------------+
| line starts before ``t(j - 1) + L + 64``         | frame ends after line ``j - 1``, the rest  | ``LINE_EARLY``     |
|                                                  | of its input ignored                       |                    |
+--------------------------------------------------+--------------------------------------------+--------------------+
| frame start inside a frame                       | old frame ends after its current line, the | ``FRAME_IN_FRAME`` |
|                                                  | new frame dropped whole                    |                    |
+--------------------------------------------------+--------------------------------------------+--------------------+
| first line with a gap or an illegal length       | frame dropped whole                        | ``FIRST_LINE``     |
+--------------------------------------------------+--------------------------------------------+--------------------+
| frame start before the end of the previous       | frame dropped whole                        | ``FRAME_EARLY``    |
| frame's flush                                    |                                            |                    |
+--------------------------------------------------+--------------------------------------------+--------------------+
| frame start before the configuration fetch after | frame dropped whole                        | ``CONFIG_WAIT``    |
| a pixel reset ends                               |                                            |                    |
+--------------------------------------------------+--------------------------------------------+--------------------+
| frame ends with fewer than 8 lines               | frame dropped whole                        | ``SHORT_FRAME``    |
+--------------------------------------------------+--------------------------------------------+--------------------+

``pix_in_frame_end`` ends the frame after its current line wherever it comes: on a line's last
pixel, on a discarded pixel beyond ``L``, after a gap, or between lines. A line of exactly ``L``
pixels needs no ``pix_in_line_end``. Pixels after ``pix_in_line_end`` without a line start are
between lines. Pixels with ``pix_in_valid`` high between lines and without a line start are
discarded without a status bit. Lines outside a frame are ignored without a status bit.

After a line start or frame start inside a line, what the engine makes of the frame in progress is
free. The engine does not stall, keeps the output format, and processes as specified every frame
that starts after that frame has ended and its flush has passed.

A dropped frame sends no pixel and adds one to ``DROP_COUNT``. A frame that is dropped after its
start (``FIRST_LINE``, ``SHORT_FRAME``) runs no flush lines and does not delay the next frame. A
frame start that comes while the input of a dropped frame is ignored is judged as a new frame
start. The end of the previous frame's flush is one row period after the start of its last flush
line, eight row periods after the start of its last line when that line ended normally. A frame
end that comes later than one row period after its line started delays the flush lines to the
cycle after it.

Registers
---------

=======  =================  ======  =======  =============================================================
address  name               access  reset    contents
=======  =================  ======  =======  =============================================================
0x00     ``ID``             R       0x524D   block identifier
0x01     ``CONTROL``        RW      0x0000   bit 0 ``BINNED``, bits 2:1 ``PHASE``
0x02     ``EDGE_FLAT``      RW      0x0200   bits 13:0, flat threshold of the edge code, in level units
0x03     ``GUIDE_WEIGHT``   RW      0x0020   bits 7:0, weight of the guide estimate
0x04     ``COMMIT``         W       n/a      writing 1 to bit 0 commits the programmed set; reads 0
0x05     ``STATUS``         R/W1C   0x0000   bits 8:0 sticky fault bits, bit 15 ``COMMIT_PENDING`` (R)
0x06     ``FRAME_COUNT``    R       0x0000   frames that made output since the pixel-domain reset, modulo 65,536
0x07     ``DROP_COUNT``     R       0x0000   frames dropped whole since the pixel-domain reset, modulo 65,536
=======  =================  ======  =======  =============================================================

Other addresses, and bits that the table does not name, read 0 and ignore writes. ``CONTROL``,
``EDGE_FLAT`` and ``GUIDE_WEIGHT`` form the programmed set, and a read returns the programmed
value, not the active one.

Each frame is counted once: in ``FRAME_COUNT`` when a frame that makes output ends, and in
``DROP_COUNT`` as soon as it is dropped whole. ``STATUS``, ``FRAME_COUNT``, ``DROP_COUNT`` and
``COMMIT_PENDING`` show a change within 20 ``clk_reg`` cycles of the input that decides it. After a
pixel reset the counts read their reset values within 20 ``clk_reg`` cycles of edge ``T + 3``
(Resets), and until then they may read the values from before the reset.

===  ==================
bit  ``STATUS`` field
===  ==================
0    ``SHORT_LINE``
1    ``VALID_GAP``
2    ``LONG_LINE``
3    ``LINE_EARLY``
4    ``FRAME_IN_FRAME``
5    ``FIRST_LINE``
6    ``FRAME_EARLY``
7    ``CONFIG_WAIT``
8    ``SHORT_FRAME``
15   ``COMMIT_PENDING``
===  ==================

Register access
---------------

An access is a four-phase handshake on ``clk_reg``. The requester sets ``reg_write``, ``reg_addr``
and ``reg_wdata`` with ``reg_req`` and holds them until ``reg_ack`` rises. ``reg_ack`` rises once
for each request, one cycle after ``reg_req`` is sampled high, and later only for a commit whose
acknowledge is held (Requests that meet). It falls one cycle after ``reg_req`` is sampled low.
``reg_rdata`` is valid while ``reg_ack`` is high and is 0 otherwise. A write takes effect at the
edge that raises ``reg_ack``. The next request may start in the cycle after ``reg_ack`` falls, so
an access takes at least four cycles.

A settings change reaches the pixel side only through ``COMMIT``. A commit copies the programmed
set, starts a transfer to the pixel side and sets ``COMMIT_PENDING`` at the edge that acknowledges
it. The pixel side loads the committed set at the first frame start that it accepts two ``clk_reg``
cycles or more after the commit is acknowledged, and the whole frame and its output use it. A
frame start is accepted unless the frame is dropped at its start (``FRAME_IN_FRAME``,
``FRAME_EARLY``, ``CONFIG_WAIT``). An accepted frame start loads the committed set even if the
frame is dropped later. ``COMMIT_PENDING`` clears when the status from the pixel side shows that
this commit was loaded. A pixel-domain reset does not change it.

Requests that meet
------------------

+----------------------------------------------------------+----------------------------------------------------------+
| case                                                     | outcome                                                  |
+==========================================================+==========================================================+
| commit while an earlier transfer is under way            | acknowledge held until that transfer ends; the new       |
|                                                          | snapshot then starts its own transfer                    |
+----------------------------------------------------------+----------------------------------------------------------+
| two commits before a frame start                         | the frame uses the later one                             |
+----------------------------------------------------------+----------------------------------------------------------+
| writes to the programmed set after a commit              | not seen by the pixel side until the next commit         |
+----------------------------------------------------------+----------------------------------------------------------+
| frame start less than two ``clk_reg`` cycles after a     | order is free: the frame uses either the old or the new  |
| commit is acknowledged                                   | set, whole; a later frame start uses the new set         |
+----------------------------------------------------------+----------------------------------------------------------+
| ``STATUS`` write-1-to-clear in the cycle that a status   | the event from the pixel side wins and the bit stays set |
| transfer sets the same bit                               |                                                          |
+----------------------------------------------------------+----------------------------------------------------------+
| read of ``STATUS`` right after a commit is acknowledged  | ``COMMIT_PENDING`` reads 1                               |
+----------------------------------------------------------+----------------------------------------------------------+
| commit during ``rst_pix_n``, requested three or more     | acknowledge held until the pixel side has reported its   |
| ``clk_reg`` cycles after it falls, or before the first   | state; a commit acknowledged earlier in a pixel reset is |
| status after a register-domain reset                     | loaded by the fetch after it                             |
+----------------------------------------------------------+----------------------------------------------------------+
| frame start during the flush of the previous frame       | frame dropped whole (``FRAME_EARLY``)                    |
+----------------------------------------------------------+----------------------------------------------------------+
| frame start before the configuration fetch after a pixel | frame dropped whole (``CONFIG_WAIT``)                    |
| reset ends                                               |                                                          |
+----------------------------------------------------------+----------------------------------------------------------+

Resets
------

Both resets are asynchronous at the pins and synchronized by two flops in their own domain. The
pixel reset then passes one more register on its way to each unit. If ``rst_pix_n`` is first
sampled high at edge ``T``, input pins sampled at edge ``T + 3`` and later are processed. The
register port acknowledges a request sampled at edge ``T + 2`` or later after ``rst_reg_n`` rises.

At power-up both resets must be low together for at least three cycles of ``clk_reg``, so that
neither domain leaves reset while the other still holds unknown state.

``rst_pix_n`` alone: while it is low the input is ignored, the outputs are 0 within four cycles,
and the pipeline empties. The frame and drop counts, the sticky events not yet sent, and the
staged and active settings return to their reset values. After it, the pixel side fetches the
current snapshot from the register side, and every frame that starts before that fetch ends is
dropped whole and counted (``CONFIG_WAIT``). The fetch ends at most eight ``clk_reg`` cycles after
edge ``T + 3``, or after the register port accepts requests again if that is later. It can end
before edge ``T + 3`` when a commit's transfer is still under way as the reset ends, so a frame
start before that bound may be dropped or accepted. The register side keeps its programmed set,
snapshot and sticky bits.

``rst_reg_n`` alone: from the third ``clk_reg`` edge that samples it low until it is released, no
request is acknowledged and ``reg_ack`` is 0. An access acknowledged at the first or second such
edge completes against the state before the reset. The programmed set, the snapshot, the sticky
bits and ``COMMIT_PENDING`` return to their reset values, and ``FRAME_COUNT`` and ``DROP_COUNT``
read 0 until the next status transfer. A commit whose transfer the reset cuts may or may not reach
the pixel side. The pixel side keeps its settings, and a later pixel reset loads the reset values
from the snapshot until software commits again. Pixel traffic is not disturbed.

Both handshakes between the domains are level-based and restart cleanly after either reset alone.

Scan
----

In functional mode ``scan_en`` is low. With ``scan_en`` high every flip-flop shifts, chains 0 to 14
on ``clk_pix`` and chain 15 on ``clk_reg``. ASAP7's scan flip-flop has an inverted output, so a
chain inverts every bit at every stage that is odd in its order; the scan shift test accounts for
it. In the RTL the scan outputs are tied low and the chains are stitched after placement.
