Remosaic engine integration notes
=================================

The remosaic engine is delivered as one hard block, ``remosaic``, on ASAP7 with the seven-layer
metal stack (M1 to M7). Its pixel input is on the west edge, its pixel output on the east edge,
and its register port, clocks, resets and scan on the south edge. The block routes signals on M2
to M7 and carries its power grid up to M7, so no chip wiring crosses it. The behaviour at the
ports is specified in the interface document (Remosaic engine interface), and the floorplan, power
grid and clock structure in the specification (Remosaic engine specification, Floorplan).

Outline
-------

The block is a rectangle of 486.648 x 251.91 um, and die and core are the same rectangle.
Coordinates below are from its south-west corner.

The logic die's TSV field lies inside the block at the middle of its north edge, from x = 202.770
to 283.878 um and from y = 226.719 um to the edge. The block has no cell, wire or via there on any
layer, and no supply feed.

Pins
----

Signal pins lie on the die boundary. Within each range the pin placer chooses the place of each
pin, and the routed database and the GDS hold the final places.

=======================================================  ============  =====  ===========================
ports                                                    edge          layer  range
=======================================================  ============  =====  ===========================
``pix_in_*``                                             west          M4     y = 5 to 80.28 um
``pix_out_*``                                            east          M4     y = 5 to 80.28 um
``clk_pix``                                              south         M5     x = 241.932 um
``rst_pix_n``, ``scan_en``, chains 0 to 7                south         M5     x = 5 to 181.884 um
``clk_reg``, ``rst_reg_n``, ``reg_*``, chains 8 to 15    south         M5     x = 304.764 to 481.648 um
``VDD``, ``VSS``                                         north, south  M7     strap ends, see Supply
=======================================================  ============  =====  ===========================

The pixel pins stay below the raw macros, which start at y = 85.28 um. ``clk_pix`` sits in the
14 um gap between the two pairs of guide macros, which occupy x = 186.884 to 299.764 um of the
south edge.

Supply
------

The block's supply pins are its vertical M7 straps, 0.544 um wide, one of each net in every
5.76 um. The die's grid feeds them only where they meet the north and south edges. Every strap has
a feed on the south edge. On the north edge the straps under the TSV field end at its south side
and take no feed.

=====  ========  ==============================  =====================  ==================
net    width     strap centres                   straps without a       feeds (south,
                                                 north feed             north)
=====  ========  ==============================  =====================  ==================
VSS    0.544 um  x = 1.44 + 5.76 n, n = 0 to 84  n = 35 to 49 (15)      85, 70
VDD    0.544 um  x = 4.32 + 5.76 n, n = 0 to 83  n = 35 to 48 (14)      84, 70
=====  ========  ==============================  =====================  ==================

The block's drop analysis is fed at these points, which ``scripts/power_sources.tcl`` lists in
``signoff/remosaic_sources.toml`` from the built grid. The block's budget is 3 % of 0.63 V on
each net, counted from the feed points, and the die grid's own drop up to them adds to it.

Clocks and resets
-----------------

===========  ===========  ============  ===================  ================
clock        func period  shift period  setup uncertainty    hold uncertainty
===========  ===========  ============  ===================  ================
``clk_pix``  909 ps       10 ns         27.3 ps (300 ps in   8 ps
                                        shift)
``clk_reg``  10 ns        10 ns         300 ps               8 ps
===========  ===========  ============  ===================  ================

The two clocks are asynchronous, and the chip needs no phase relation between them. Every
crossing inside the block passes a ``sync_cell`` or is held still by a synchronized handshake, and
is bounded by one period of the receiving clock. Timing uses 5 % on-chip variation on cells and
nets, and 10 % on the macros, whose Liberty view is typical only.

``rst_pix_n`` and ``rst_reg_n`` are active low and asynchronous at the pins. Each passes a
two-flop ``sync_cell`` in its own domain and acts inside as a synchronous reset. The pixel reset
passes one more register for each unit, so it takes effect three ``clk_pix`` edges after the pin. The wire from
each pin to its synchronizer is bounded by one period of its clock and has no hold check. The
power-up sequence and the effect of each reset alone are given in the interface document
(Remosaic engine interface, Resets).

Timing budgets
--------------

Each budget is the external part of the path, counted from the mean arrival of the port's clock
at the block's registers. The block's clock insertion delay is therefore not part of the budget,
and the chip's clock tree is balanced to that arrival. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output is loaded with 4 fF.

=======================================================  ===========  ======================  ===
ports                                                    clock        external delay (max)    min
=======================================================  ===========  ======================  ===
``pix_in_*``                                             ``clk_pix``  360 ps                  0
``pix_out_*``                                            ``clk_pix``  450 ps                  0
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``  ``clk_reg``  4.5 ns                  0
``reg_ack``, ``reg_rdata``                               ``clk_reg``  4.5 ns                  0
``scan_in[14:0]``, ``scan_out[14:0]``                    ``clk_pix``  30 % of the period      0
                                                                      (272.7 ps in func,
                                                                      3 ns in shift)
``scan_in[15]``, ``scan_out[15]``                        ``clk_reg``  3 ns                    0
=======================================================  ===========  ======================  ===

Modes
-----

In mode ``func``, ``scan_en`` is low, ``clk_pix`` runs at 909 ps and ``clk_reg`` at 10 ns. In
mode ``shift``, ``scan_en`` is high and both clocks run at 10 ns. Chains 0 to 14 shift on ``clk_pix``
and chain 15 on ``clk_reg``, each from ``scan_in[i]`` to ``scan_out[i]``, and every chain inverts
the data at each stage. The flow writes the order of each chain into ``scan_chains.txt`` among its
reports. The placement of the second route gives 426 to 431 flops in each of chains 0 to 14 and
190 in chain 15. Every chain starts and ends on a flop of the ungated ``clk_pix`` tree (chain 15
on ``clk_reg``).

The constraints are in ``flow/remosaic.sdc``. With ``SIGNOFF_MODE`` set to ``func`` or ``shift``
it gives that mode. Without it, it gives the flow's own set, in which ``scan_en`` is free and
bounded by one shift period.

Hand-off views
--------------

``make views`` builds the routed block and copies these views into ``build/views``. The timing
models are written in one OpenROAD run for each corner, so that the fast model does not take the
slow corner's clock-to-output. ``make final`` also checks that the GDS holds no shape on M8, M9
or their vias, and none in the TSV field.

=======  ========================  ====================================================================
view     file                      contents
=======  ========================  ====================================================================
GDS      ``6_final.gds``           the block's layout, streamed with the seven-layer layer map
LEF      ``remosaic.lef``          the abstract: outline, pins on M4 and M5, obstructions
Liberty  ``remosaic_slow.lib``     timing model at the slow corner
Liberty  ``remosaic_fast.lib``     timing model at the fast corner
netlist  ``6_final.v``             the routed netlist without physical-only cells
SPEF     ``6_final.spef``          parasitics extracted with the seven-layer extraction rules
SDC      ``6_final.sdc``           the flow's constraints as written after routing, with no mode set
=======  ========================  ====================================================================
