Remosaic engine integration notes
=================================

The remosaic engine is delivered as one hard block, ``remosaic``, on ASAP7 with the seven-layer
metal stack (M1 to M7). The logic die carries two copies side by side, one for each half of the
pixel array's width. The behaviour at the ports is specified in the interface document (Remosaic
engine interface), and the floorplan, power grid and clock structure in the specification
(Remosaic engine specification, Floorplan, Power grid and Clock structure).

Release 1.7 delivers the block only. The compact derivative, ``remosaic_compact``, a second layout
of the same design in a smaller outline, is deferred: it is not signed off and not part of the
release. Compact derivative, at the end, describes its last build (run 63) for planning only, and
every other section describes the block.

The figures below, in the text and its tables, are those of the release 1.7 run
(runs/16-release-1.7.rst, run 71). They are taken from its final database, its sign-off run and
its hand-off views built by ``make views``. The generated tables of that run are the hand-off
figures (doc/handoff_figures.rst), which ``scripts/views_figures.py`` writes into
``build/views/figures.rst``. Figures that rest on the SRAMs' Liberty views, which are typical
only, are marked as estimates.

Hand-off views
--------------

``make views``, run after ``make signoff``, writes the views of the final database into
``build/views``; it takes the workload power, the supply currents of the drop analysis and the
sign-off figures from the sign-off run, and stops if there is none. ``make views-only
FINAL_DIR=...`` writes them from a final database built elsewhere. Each view is checked by ``make
views``, and ``make views-test-checks`` shows every one of those checks failing on a broken copy.

========  ==============================================  ============================================================
view      file                                            contents and check
========  ==============================================  ============================================================
GDS       ``6_final.gds``                                 the layout with the seven-layer layer map, the SRAMs as
                                                          empty cells of their names and the TSV field's placement
                                                          blockage as a marker shape; checked: no shape on M8, M9,
                                                          V7 to V9 or the pad layer, and none in the TSV field
LEF       ``remosaic.lef``                                the abstract: outline, every signal pin on its edge and
                                                          layer, the M7 supply straps as pins, obstructions on M1 to
                                                          M7 and the pad layer, the TSV field closed on every layer;
                                                          checked against the netlist's ports
Liberty   ``remosaic_SS.lib``, ``_FF``, ``_TT``           late models, one per corner, for setup
Liberty   ``remosaic_SS_early.lib``, ``_FF``, ``_TT``     early models, one per corner, for hold
netlist   ``6_final.v``                                   the routed netlist without physical-only cells
SPEF      ``remosaic_SS.spef``, ``_FF``, ``_TT``          parasitics of the routed block
SDC       ``remosaic_func.sdc``, ``remosaic_shift.sdc``   the constraints of each mode, standalone
SDC       ``remosaic_model.sdc``                          the ``func`` constraints without driving cells, from which
                                                          the models were written
scan      ``scan_chains.txt``                             every chain's flops in shift order
========  ==============================================  ============================================================

GDS layers. The seven-layer set-up is the kit's with M8, M9, V7, V8 and V9, and whatever names
them, taken out of the technology LEF, the tracks, the RC set-up, the extraction rules and the
KLayout files, and nothing else changed. The pad layer, whose only cut in the kit is V9, therefore
lies right above M7 with no cut between them, and is level 8 of the extraction rules. The block
routes its signals and clocks on M2 to M6, leaves M7 to the grid and draws nothing on the pad
layer. The stream-out writes placement blockages as
marker shapes on a GDS number that the layer map leaves free (26/0 in the release run), since
the KLayout reader numbers that layer itself. The GDS check looks for shapes in the TSV field on
every layer of the file, including the front-end layers that the standard cells draw on (well
1/0, fin 2/0 and the others), which the layer map does not name. Two shapes are left out and
listed in its output. One is the die outline, a box equal to the die on a number that the layer
map names only DIEAREA or BOUNDARY (235/0). The other is the field's placement blockage marker,
one box exactly equal to the field on a number that the map does not name, so a marker of any
other size is a fault. Any other shape that covers part of the field's interior is a fault,
however small the overlap, while a shape that only touches the field's edge from outside is not.

Timing models. Each model is written by OpenSTA's ``write_timing_model`` in a session with its
corner alone, from constraints without a driving cell on any input: with several corners loaded the
fast model takes the slow clock-to-output, and a clock port's driving cell would be counted into
every arc. ``write_timing_model`` sets the derates aside while it measures, keeps the late
clock-to-output delay only, and cannot know the common clock path inside the block that a budget
shares with its capture. Its raw model therefore reads the data ports' slacks 2.9 to 67.0 ps too
well at SS and 2.6 to 38.5 ps too well at FF (``build/views/work/deltas_SS.txt`` and
``deltas_FF.txt``). ``scripts/views_calibrate.tcl`` times the raw model against the port budgets one
data port at a time, and ``scripts/views_calibrate.py`` moves each port's arcs by the difference
from the flat, derated timing of the same session: setup and hold constraints in both models, the
clock-to-output delays by the setup difference in the late model and by the hold difference in the
early one. Read the late model for maximum delays and the early one for minimum delays (in OpenSTA
``read_liberty -max`` and ``read_liberty -min``). The models carry the budgets' common clock path
credit, so they hold for a chip whose path to or from the block launches or captures on a clock
balanced to the block's port registers, as the budgets assume. The reset and scan-enable arcs are
``write_timing_model``'s own, without derates.

``make views`` checks that the block timed from its models against the port budgets gives the
flat timing's worst setup and hold slack of every data port and every port group within 3 ps, at
SS, FF and TT; the raw model fails that check (``make views-test-checks``). It also checks that the
standalone SDC, read into OpenSTA with the netlist and the SPEF and nothing else, gives the worst
setup and hold slack of each mode and corner within 3 ps of the project's constraints and of the
sign-off run.

Parasitics. The SPEF is extracted with the kit's rules and the platform's via resistances, as the
sign-off extraction does, and equals the sign-off run's SPEF. The rules hold one process corner,
so the three SPEF files are the same extraction under three names, and the corners differ in their
cell libraries only. The kit's rules have M8 at level 8, where the block's technology has the pad
layer, on which nothing is drawn. The flow's own reports use a seven-layer copy of them, in which
the pad layer is level 8, and on this block the flow's final report gives setup +79.8 ps at SS and
hold +6.9 ps at FF against the sign-off run's +89.9 ps and +7.5 ps.

Outline and TSV field
---------------------

The block is a rectangle of 486.648 x 251.91 um; die and core are the same rectangle. Coordinates
are from its south-west corner. The logic die's TSV field lies inside the block at the middle of
its north edge, from x = 202.770 to 283.878 um and from y = 226.719 um to the edge. The block has
no cell, wire or via there on any layer and no supply feed, and the LEF closes it on every layer.

Pins
----

Signal pins lie on the die boundary; the hand-off figures list each pin with its edge, layer and
centre, taken from the LEF.

=======================================================  =====  =====  ===================================
ports                                                    edge   layer  centres (release run)
=======================================================  =====  =====  ===================================
``pix_in_*`` (15 pins)                                   west   M4     y = 78.924 to 80.268 um
``pix_out_*`` (15 pins)                                  east   M4     y = 78.924 to 80.268 um
``rst_pix_n``, ``scan_en``, chains 0 to 7                south  M5     x = 82.956 to 94.860 um
``clk_pix``                                              south  M5     x = 241.932 um
``clk_reg``, ``rst_reg_n``, ``reg_*``, chains 8 to 15    south  M5     x = 304.716 um and east of it
``VDD``, ``VSS``                                         north  M7     strap ends, see Supply
                                                         south
=======================================================  =====  =====  ===================================

The pixel pins stay below the raw macros, and ``clk_pix`` sits in the gap between the two pairs of
guide macros at the middle of the south edge.

Supply
------

The block's supply pins are its vertical M7 straps, 0.544 um wide, one of each net in every
5.76 um: ``VSS`` at x = 1.44 + 5.76 n (n = 0 to 84) and ``VDD`` at x = 4.32 + 5.76 n (n = 0 to 83).
The die's grid feeds them where they meet the north and south edges. Every strap has a feed on the
south edge; on the north edge the straps under the TSV field end at its south side and take no feed
(``VSS`` n = 35 to 49, ``VDD`` n = 35 to 48). The feed points are listed in
``signoff/remosaic_sources.toml``, which ``make power-sources`` derives from the built grid.

Current through each edge, from the sign-off run's static drop analysis of the final database with
the workload power at SS (``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the release run; an
estimate, since the SRAMs count at their typical-only Liberty power with the limits' 2.0 or 1.5 mW
added to each):

=====  ============================  ============================  ========
net    north edge                    south edge                    total
=====  ============================  ============================  ========
VDD    79.0 mA over 70 feeds         31.6 mA over 84 feeds         110.6 mA
VSS    69.9 mA over 70 feeds         40.7 mA over 85 feeds         110.6 mA
=====  ============================  ============================  ========

The north edge carries more because the sixteen raw macros stand along it. They count 40.6 mW of
the 47.5 mW that the macros count in the workload (8.6 mW of Liberty power and 32 mW added), and
the four guide macros at the south edge count 7.0 mW (1.0 mW and 6 mW). The block's budget is 3 %
of 0.63 V on each net, counted from the feed points, and the die grid's own drop up to them comes
on top. The sign-off analysis gives 2.24 % (14.1 mV) on ``VDD``, worst at ``clkload95``
(243.1, 135.8 um), and 2.35 % (14.8 mV) on ``VSS``, worst at
``clkbuf_1_1__f_u_window.gated_clk`` (252.8, 148.0 um), both near the centre of the block.

Clocks and insertion delay
--------------------------

===========  ===========  ============  ===================  ================
clock        func period  shift period  setup uncertainty    hold uncertainty
===========  ===========  ============  ===================  ================
``clk_pix``  833 ps       10 ns         25 ps (300 ps in     8 ps
                                        shift)
``clk_reg``  10 ns        10 ns         300 ps               8 ps
===========  ===========  ============  ===================  ================

The two clocks are asynchronous, and the chip needs no phase relation between them. Every
crossing inside the block passes a synchronizer or is held still by a synchronized handshake.
Timing uses 5 % on-chip variation on cells and nets, and 10 % on the macros.

Clock insertion delay. The figure of each clock and corner is the mean, over the clock's
flip-flops, of the midpoint between a flip-flop's early and late arrival, with the derates and
the views' SPEF, counted from an ideal edge at the clock pin (zero transition, no driving cell), as
the timing models count it; the SRAMs and the clock gates are not counted. This is also how the
sign-off command counts its ``clock_arrival`` figure and the port budgets' reference, with the
driving cell of the constraints at the pin. From the hand-off figures:

===========  ======  =====  ==============  ==============  ===============
clock        corner  flops  insertion       late mean       early mean
===========  ======  =====  ==============  ==============  ===============
``clk_pix``  SS      6,449  386.0 ps        415.3 ps        356.6 ps
``clk_pix``  TT      6,449  300.1 ps        322.6 ps        277.5 ps
``clk_pix``  FF      6,449  253.9 ps        272.8 ps        235.1 ps
``clk_reg``  SS      196    100.8 ps        109.0 ps        92.6 ps
``clk_reg``  TT      196    81.2 ps         88.0 ps         74.5 ps
``clk_reg``  FF      196    70.3 ps         76.1 ps         64.5 ps
===========  ======  =====  ==============  ==============  ===============

The late mean averages the late arrivals alone (for the chip's setup budgets), the early mean the
early ones (for hold). The 61 ``clk_pix`` and 44 ``clk_reg`` port registers average 382.4 and
101.7 ps at SS, and 254.2 and 70.9 ps at FF. Balance the chip's launch and capture registers of
each port to the insertion delay. Each SRAM's clock pin hangs behind its own clock gate on the
tree of the registers that drive it; their arrivals rest on the SRAMs' typical-only view and are
estimates.

The ``clk_pix`` pin's only load is the input of the root buffer ``clk_pix_root``
(``BUFx16f_ASAP7_75t_SL``), placed beside the pin at (241.3, 0.3) um. The pin capacitance in the
timing models, which includes 0.06 fF of wire, is 2.39 fF at SS, 2.59 fF at TT and 2.89 fF at FF.
From the root an H-tree trunk feeds eight taps below the raw macros, and matched branches three
more, with no delay cell above a tap (Remosaic engine specification, Clock structure).

The chip's own clock driver and the transition that it gives at the pin come on top. With
``BUFx2_ASAP7_75t_R`` at the pin, as in the sign-off constraints, the pin sees a 23.5 ps
transition at SS and 11.9 ps at FF, and the ``clk_pix`` insertion delay is 398.5 ps at SS (12.5 ps
more than from an ideal edge), 308.3 ps at TT and 260.0 ps at FF (6.1 ps more), equal to the
sign-off command's ``clock_arrival_clk_pix_func`` figures of each corner. For ``clk_reg`` the same
driver gives a 61.4 ps transition and 137.3 ps of insertion at SS, and 28.6 ps and 83.8 ps at FF.
With that driver the late arrivals average 429.9 ps over all ``clk_pix`` flip-flops at SS, the
figure that the flow's diagnosis report ``scripts/clock_arrivals.tcl`` averages per tree. The
hand-off figures hold every one of these with its conditions.

Port budgets
------------

Each budget is the external part of the path, counted from the clock's arrival at one register of
the block for each clock, which the sign-off constraints choose near the mean arrival; the hand-off
SDC names it with ``-reference_pin``. The block's clock insertion delay is therefore not part of
the budget, and the chip's clock tree is balanced to that arrival (the insertion delays above).
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 4 fF.

=======================================================  ===========  ======================  ===
ports                                                    clock        external delay (max)    min
=======================================================  ===========  ======================  ===
``pix_in_*``                                             ``clk_pix``  360 ps                  0
``pix_out_*``                                            ``clk_pix``  450 ps                  0
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``  ``clk_reg``  4.5 ns                  0
``reg_ack``, ``reg_rdata``                               ``clk_reg``  4.5 ns                  0
``scan_in[14:0]``, ``scan_out[14:0]``                    ``clk_pix``  30 % of the period      0
                                                                      (249.9 ps in func,
                                                                      3 ns in shift)
``scan_in[15]``, ``scan_out[15]``                        ``clk_reg``  3 ns                    0
=======================================================  ===========  ======================  ===

Worst slack of each port group within these budgets on the release run, in mode ``func``, is given
below with the sign-off constraints (``BUFx2_ASAP7_75t_R`` driving each input, the clock pins
included) and with an ideal edge at each input pin, as the models count (the chip's own driver
delay then adds to the input paths):

===========  =====  ================  ================  ================  ================
ports        check  SS, BUFx2 (ps)    FF, BUFx2 (ps)    SS, pin (ps)      FF, pin (ps)
===========  =====  ================  ================  ================  ================
pix_in       setup  113.1             226.9             143.0             239.7
pix_in       hold   76.5              45.1              47.1              33.3
pix_out      setup  161.5             259.0             161.6             259.0
pix_out      hold   100.3             56.5              100.3             56.4
reg inputs   setup  5,013.8           5,108.3           5,025.2           5,113.0
reg inputs   hold   32.1              11.4              26.1              7.3
reg outputs  setup  4,958.4           5,086.6           4,958.4           5,086.6
reg outputs  hold   153.6             71.6              153.5             71.5
scan_in      setup  186.3             382.5             196.7             387.3
scan_in      hold   35.8              7.3               -16.9             -5.9
scan_out     setup  281.0             405.8             281.0             405.8
scan_out     hold   111.6             59.5              111.6             59.5
===========  =====  ================  ================  ================  ================

(From ``build/views/work/standalone_func_SS.txt``, ``standalone_func_FF.txt``, ``model_SS.txt`` and
``model_FF.txt`` of ``make views`` on the release run, at 833 ps in ``func``.) The output rows
differ between the two sets of columns as well, by up to 0.1 ps at SS. The pixel inputs have
113.1 ps of setup at SS against the 360 ps budget. From an ideal edge at the pin, three scan inputs
miss hold at SS: ``scan_in[6]`` by 16.9 ps, ``scan_in[5]`` by 4.7 ps and ``scan_in[14]`` by 1.3 ps.
At FF the same three miss by 3.4, 5.9 and 5.3 ps, and ``scan_in[0]`` and ``scan_in[1]`` by 2.6 and
1.0 ps. A chip path to the scan inputs therefore needs at least 17 ps of delay of its own, as the
``BUFx2_ASAP7_75t_R`` of the budgets gives (35.8 ps of hold at SS and 7.3 ps at FF with it). The
register inputs have 7.3 ps of hold at FF with an ideal edge. The clock
skew between the ``clk_pix`` port registers, which the budgets take as zero, is judged by sign-off
(28.8 ps at SS, 31.6 ps at TT and 34.2 ps at FF on the release run, limit 41.65 ps).

Resets and programming
----------------------

``rst_pix_n`` and ``rst_reg_n`` are active low and asynchronous at the pins. Each passes a two-flop
synchronizer in its own domain and acts inside as a synchronous reset; the wire from each pin to its
synchronizer is bounded by one period of its clock and has no hold check.

1. Power-up: hold both resets low together for at least three ``clk_reg`` cycles, so that neither
   domain leaves reset while the other holds unknown state. The resets act through synchronizers,
   so both clocks run meanwhile.
2. Release ``rst_reg_n`` and ``rst_pix_n`` in either order. The register port acknowledges a
   request sampled at the second ``clk_reg`` edge after ``rst_reg_n`` is sampled high; input pins
   are processed from the third ``clk_pix`` edge after ``rst_pix_n`` is sampled high.
3. After a pixel reset the pixel side fetches the current settings from the register side. Frames
   that start before the fetch ends are dropped whole and counted (``CONFIG_WAIT``).
4. Program ``CONTROL`` (``BINNED``, ``PHASE``), ``EDGE_FLAT`` and ``GUIDE_WEIGHT`` by four-phase
   handshakes on ``clk_reg``, then write 1 to ``COMMIT``. ``STATUS`` bit 15 (``COMMIT_PENDING``)
   reads 1 until the pixel side has loaded the set at a frame start that it accepts, and that frame
   and its output use the set whole.
5. Changes while frames run follow the same order: write the set, commit, and poll
   ``COMMIT_PENDING``.

Either reset alone leaves the other domain running; the interface document (Remosaic engine
interface, Resets and Requests that meet) gives each case.

Scan
----

Sixteen chains, each from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 on ``clk_pix`` with 424
to 442 flops, chain 15 on ``clk_reg`` with 196 flops (6,645 flops in all, 104 of them spares; the
hand-off figures and ``scan_chains.txt`` list each chain). Every chain inverts the data at each
stage, since the scan flop has an inverted output.

- Shift: ``scan_en`` high, both clocks at 10 ns or slower. ``scan_in`` and ``scan_out`` budgets are
  3 ns before and after the edge at the port registers, minimum 0.
- Sign-off holds ``scan_en`` constant in each mode (low in ``func``, high in ``shift``). The flow
  bounds its wire from the pin to every flop and clock gate by one shift period (10 ns), with no
  hold check: change it only while both clocks are stopped, or at least 10 ns before the next clock
  edge, and hold it still around every capture edge.
- Capture: ``scan_en`` low, mode ``func`` constraints.
- The chains are stitched by location after placement and checked by a shift test on the final
  netlist (``make test-scan``). Each chain's two end flops are on the ungated ``clk_pix`` tree
  (chain 15 on ``clk_reg``).

Spare cells and metal-only changes
----------------------------------

The base layers hold 52 spare groups, 696 cells (release 1.7 run; the spare map,
``build/views/spares.txt``, written by ``make views``, lists each group's place and cells and each
spare flop's clock):

- 35 full groups of sixteen cells (two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, ``AOI22x1``,
  ``OAI22x1``, ``XOR2x1``, ``BUFx4``, all LVT; two ``HB4xp67`` delay cells, ``TIELOx1``,
  ``TIEHIx1``, RVT; two ``SDFHx1_ASAP7_75t_R``) over the centre column, the south band, the guide
  builder and the raw channels' mouths, and 17 small groups of eight cells (two flops, two
  inverters, a ``NAND2``, a ``NOR2``, a delay cell and a ``TIELO``) among the read registers up the
  raw channels;
- 104 spare flops: 44 behind a clock gate copy (29 the raw buffer's gate and its bank pair copies,
  11 the refine unit's two, 2 row select's, 2 the window's), 54 on the ungated ``clk_pix`` tree
  and 6 on ``clk_reg`` by the register port; the eight groups with no gated register within 40 um
  (the south band, the east edge, the register port) have two ungated flops. Each captures 0 in
  every cycle of ``func`` and sits in a scan chain, so the chains hold 6,645 flops, 104 more than
  the logic's 6,541;
- every register is within 40 um of a group with a free flop, delay cell and ``NAND2``: at most
  34.2 um, 14.3 um on average (``make spare-reach``);
- they are counted apart from the synthesized cells (696 of 34,399 placed instances). Their share
  of the workload power is 0.12 mW, summed over the spares in the sign-off run's power report
  (``power/instances.tsv``).

A functional fix after the masks are made is delivered as a metal-only change: a folder
``eco/NAME/`` with the RTL patch, the bench patch and an edit script that connects named spares and
existing nets (eco/README.rst). ``make change CHANGE=NAME`` rebuilds the base, checks it against
the committed digest of the release's base layers, applies the edits, and stops if a new path
misses setup at SS or hold at FF, since no cell may be added; ``make change-signoff`` signs the
change off with every cell, fill included, kept in master, place and orientation, and the pins and
outline kept. The change's GDS differs from the release's only in metal and via layers, so only
those masks are made again. The pins and outline are the release's, so its LEF is too, but its
timing models must be written again with ``make views-only VIEWS=build/views-NAME
FINAL_DIR=build/flow/results/asap7/remosaic/NAME SIGNOFF_OUT=build/eco/NAME/signoff``, whose spare
map then lists the spares that the change took. On release 1.4's trial change, recorded and not
released (runs/12-release-1.4.rst), every views check passed, the LEF equalled the release's, and
the hand-off figures were the release's.

Two copies on the die
---------------------

Each copy covers an 8,192-column stripe of the array: 8,160 columns of its own plus 16 columns of
overlap on each side, and it emits its 8,160 columns only. Counting array columns from 0 at the
west edge of the output image (16,320 columns in all):

===========  ===================  =================  ===========================
copy         input columns        output columns     overlap shared with the other
===========  ===================  =================  ===========================
west         -16 to 8,175         0 to 8,159         8,144 to 8,175 (32 columns)
east         8,144 to 16,335      8,160 to 16,319    8,144 to 8,175 (32 columns)
===========  ===================  =================  ===========================

The readout sends columns 8,144 to 8,175 to both copies, each in its own line. Columns -16 to -1
and 16,320 to 16,335 lie outside the output image: the block needs 16 columns there as well and
drops them from its output, so the readout supplies them (border pixels or a copy of the edge, as
the chip chooses). Both stripes start on a multiple of 8 columns, so both copies take the same
``PHASE``, and each line reaches each copy in increasing column order.

Placement. Unmirrored (R0), the second copy keeps every layer on the kit's sites and tracks when
its origin lies on a multiple of 1.728 um from the first's grid origin; its pixel input then faces
the first copy's pixel output across the gap between them. Mirrored about a vertical axis (MY), its
pixel input is on its east edge and its output on its west edge, so both outputs face the centre of
the die and both inputs its outer edges; the south pins keep their edge in reverse order (a pin at
x in the first copy lies at 486.648 - x in the second), and the supply straps lie at x = 1.368 +
5.76 n (``VSS``) and 4.248 + 5.76 n (``VDD``) from the mirrored copy's west edge. The hand-off
figures (Second copy on the grid, from ``scripts/views_mirror.py``) show that a mirrored copy whose
origin lies on a multiple of 0.432 um keeps its cells on the placement sites and its M5 pins and
all horizontal layers on track, while its M1 and M3 wiring lies 18 nm and its M7 wiring and straps
8 to 24 nm off the chip's tracks; no origin puts every layer on track. Mirroring changes no spacing
inside the block, and every coordinate stays on the 1 nm manufacturing grid, but the chip's M7
feeds must land on the mirrored straps where they are, and chip wiring on M1, M3 and M7 next to the
block must respect spacing to its off-track shapes. In OpenROAD, ``place_macro`` with
``-orientation MY`` places such a copy. The pixel pins of both copies are on M4 at y = 78.924 to
80.268 um in either orientation.

A mirrored copy is the same layout read in another orientation: its cells are the kit's cells
flipped, which the cell library allows (``SYMMETRY X Y``). The release run checks the block in R0
only; DRC and LVS of a mirrored copy were not run.

Compact derivative
------------------

The compact derivative, ``remosaic_compact``, is deferred and not part of release 1.7. It has the
block's RTL, constraints, ports, behaviour and clock grade in a second layout of 498.312 x 194.67
um (Remosaic engine specification, Compact derivative). The two layouts carry different cell names,
so that a chip can use either without mixing their views. The interface, resets, programming,
clocks, port budgets, driving cell and output load of the sections above hold for the derivative
unchanged, and this section gives what differs. Figures named run 63 are read from the placed and
clock tree databases of the derivative's working build of the flow at commit abb4d8c, through the
clock tree step, with estimated wire parasitics. The figures that need the routed database and its
sign-off come from its last build (run 63), which ended ``SIGNOFF FAIL`` on drop and clock slew.

Hand-off views
~~~~~~~~~~~~~~

``make VARIANT=compact views``, run after ``make VARIANT=compact signoff``, writes the views of
the derivative's final database into ``build/views-compact``, with the contents and checks of the
block's views (Hand-off views). The RTL's top module is ``remosaic`` at both levels, and the views
are renamed as they are written:

========  ===================================================  ==============================
view      file                                                 name
========  ===================================================  ==============================
GDS       ``6_final.gds``                                      top cell ``remosaic_compact``
LEF       ``remosaic_compact.lef``                             macro ``remosaic_compact``
Liberty   ``remosaic_compact_SS.lib``, ``_FF``, ``_TT``, and   cell ``remosaic_compact``
          their ``_early`` models
netlist   ``6_final.v``                                        top module ``remosaic_compact``
SPEF      ``remosaic_compact_SS.spef``, ``_FF``, ``_TT``       design ``remosaic_compact``
SDC       ``remosaic_compact_func.sdc``, ``_shift.sdc``,       current design
          ``_model.sdc``                                       ``remosaic_compact``
scan      ``scan_chains.txt``                                  every chain's flops in shift
                                                               order
spares    ``spares.txt``                                       the spare map
========  ===================================================  ==============================

``make views`` at either level fails when a view carries the other level's name, and
``make views-test-checks`` shows that check failing on views renamed to the other level.

Outline and TSV field
~~~~~~~~~~~~~~~~~~~~~

The derivative is a rectangle of 498.312 x 194.67 um, 97,006 um², and die and core are the same
rectangle. Coordinates are from its south-west corner. The TSV field has the block's size,
81.108 x 25.191 um, centred on the north edge, from x = 208.602 to 289.710 um and from
y = 169.479 um to the edge. The derivative has no cell, wire or via there on any layer and no
supply feed, and the LEF closes it on every layer. The guide macros below the field stand 1.023 um
clear of it. Flush with the field, the router's access to their top pins came within spacing of
its obstruction, and the derivative's ECO stage stopped on those markers in the first release 1.6
run (run 62).

Pins
~~~~

Signal pins lie on the die boundary, on the block's edges and layers. The centres below are read
from the placed database of run 63 (``3_place.odb``) and are the same in its clock tree database
and in the earlier working build at commit c9a1e29 (run 61), before the guide macros moved. The
release run's abstract and hand-off figures list them again.

=======================================================  =====  =====  ===================================
ports                                                    edge   layer  centres (run 63)
=======================================================  =====  =====  ===================================
``pix_in_*`` (15 pins)                                   west   M4     y = 21.708 to 23.052 um
``pix_out_*`` (15 pins)                                  east   M4     y = 21.708 to 23.052 um
``rst_pix_n``, ``scan_en``, chains 0 to 7                south  M5     x = 94.476 to 106.380 um
``clk_pix``                                              south  M5     x = 250.572 um
``clk_reg``, ``rst_reg_n``, ``reg_*``, chains 8 to 15    south  M5     x = 304.716 to 347.916 um
``VDD``, ``VSS``                                         north  M7     strap ends, see Supply below
                                                         south
=======================================================  =====  =====  ===================================

The pixel pins stand 0.096 um apart from y = 21.708 um upward. On the west edge their order from
the south is ``pix_in_data[0]``, ``[3]``, ``[2]``, ``pix_in_line_start``, ``pix_in_frame_end``,
``pix_in_data[7]``, ``[4]``, ``[1]``, ``[6]``, ``pix_in_frame_start``, ``pix_in_data[9]``,
``pix_in_line_end``, ``pix_in_data[5]``, ``pix_in_valid`` and ``pix_in_data[8]``. On the east edge
it is ``pix_out_data[0]``, ``pix_out_valid``, ``pix_out_line_start``, ``pix_out_line_end``,
``pix_out_frame_start``, ``pix_out_frame_end`` and ``pix_out_data[9]`` down to ``[1]``.

The south pins stand four to each gap between the M5 straps. The west group lies 92 to 104 um west
of the centre column and the east group 5 to 48 um east of it:

======================================  ======================
ports                                   centres x (um, run 63)
======================================  ======================
``rst_pix_n``, ``scan_en``              94.476, 94.860
``clk_pix``                             250.572
``clk_reg``, ``reg_ack``                304.716, 305.100
``reg_addr[0]`` to ``reg_addr[7]``      305.484 to 310.860
``reg_rdata[0]`` to ``reg_rdata[15]``   311.244 to 322.380
``reg_req``                             322.764
``reg_wdata[0]`` to ``reg_wdata[15]``   323.148 to 334.284
``reg_write``, ``rst_reg_n``            334.668, 336.396
======================================  ======================

=====  ===================  ====================
chain  ``scan_in`` x (um)   ``scan_out`` x (um)
=====  ===================  ====================
0      95.244               95.628
1      97.356               97.740
2      98.124               98.508
3      100.236              100.620
4      101.004              101.388
5      103.116              103.500
6      103.884              104.268
7      105.996              106.380
8      336.780              337.164
9      337.548              339.276
10     339.660              340.044
11     340.428              342.156
12     342.540              342.924
13     343.308              345.036
14     345.420              345.804
15     346.188              347.916
=====  ===================  ====================

Supply
~~~~~~

The supply pins are the vertical M7 straps, 0.544 um wide, one of each net in every 5.76 um, with
the block's offsets: ``VSS`` at x = 1.44 + 5.76 n (n = 0 to 86) and ``VDD`` at x = 4.32 + 5.76 n
(n = 0 to 85). The M5 straps under them, 0.984 um wide, have the same centres. The die's grid feeds
the M7 straps where they meet the north and south edges, 0.3 um inside the edge. Every strap has a
feed on the south edge, 87 ``VSS`` and 86 ``VDD``. On the north edge the straps under the TSV field
end at its south side and take no feed (``VSS`` n = 36 to 50, ``VDD`` n = 36 to 49), which leaves
72 feeds of each net. The 317 feed points, 159 ``VSS`` and 158 ``VDD``, are listed in
``signoff/remosaic_compact_sources.toml``, which ``make VARIANT=compact power-sources`` derives from
the built grid. The current through each edge and the static drop come from the derivative's
sign-off run.

Clock pin load and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk_pix`` pin's only load is the input of the root buffer ``clk_pix_root``
(``BUFx16f_ASAP7_75t_SL``), placed beside the pin with its centre at (250.56, 0.41) um. From the
root an H-tree trunk feeds eight taps below the raw macros, and one matched branch ends in a split
buffer in the centre column that feeds three more, with no delay cell above a tap (Remosaic engine
specification, Compact derivative). The pin capacitance of the timing models and the insertion
delay of each clock at SS, TT and FF, counted as for the block (Clocks and insertion delay) from an
ideal edge and with ``BUFx2_ASAP7_75t_R`` at the pin, come from the release run's views of the
derivative. Figures from the release run follow in the release record.

Port budget slacks
~~~~~~~~~~~~~~~~~~

The budgets are the block's (Port budgets). The worst slack of each port group within them, at SS
and FF in mode ``func``, with the sign-off constraints' driving cell and from an ideal edge at each
input, comes from the release run's views of the derivative (``build/views-compact/work``). The
block's figures do not carry over, because the port registers, their clock trees and the pin wires
differ. Figures from the release run follow in the release record.

Scan and spares
~~~~~~~~~~~~~~~

The derivative has the block's sixteen chains, ports and shift rules (Scan). In run 63 chains 0 to
14 on ``clk_pix`` hold 430 to 443 flops and chain 15 on ``clk_reg`` holds 196, 6,701 flops in all,
74 of them spares in 37 groups of 448 cells. No group's place lies within 1 um of a macro, because
a group placed in the 0.717 um gap between a raw half and a guide pair found no free site. The
``scan_chains.txt`` and ``spares.txt`` of the release run's views are the reference.

Two copies on the die
~~~~~~~~~~~~~~~~~~~~~

The stripe assignment of the two copies (Two copies on the die) holds for the derivative. The
placement figures of that section are the block's. In a copy of the derivative mirrored about a
vertical axis (MY), a south pin at x lies at 498.312 - x, and the straps lie at x = 1.512 + 5.76 n
(``VSS``) and 4.392 + 5.76 n (``VDD``) from the mirrored copy's west edge. The pixel pins stay on
M4 at y = 21.708 to 23.052 um in either orientation. The grid of a second copy comes with the
derivative's hand-off figures (Second copy on the grid), which ``make VARIANT=compact views``
writes.
