Remosaic engine release 1.6
===========================

Version 1.6 of the ``remosaic`` hard block: one Hexadeca-Bayer remosaic engine for one
8,192-column stripe of the sensor, on ASAP7 with the seven-layer metal stack, at 1.2 GHz. It is
release 1.5 with two faults mended and laid out again: frames of 16,384 lines or more lost their
last output lines, and the seven-layer derivation changed the kit beyond M8, M9 and their vias.
Function at frames of up to 16,376 lines, cycle behaviour, outline, pins, memories, the spare
groups' kinds and reach, and every target of release 1.5 are held at 833 ps. Releases are
identified by commit (README, Releases).

Release run
-----------

The release was built by ``make`` in a fresh clone with an empty ``build/`` folder and the
customer's lock beside it, and ``make signoff`` and the sign-off command with ``--release`` were
run on the result; the run and its figures are recorded in runs/15-release-1.6.rst (run 70).

Release
    1.6
Design commit
    a79491f. The clone was fast-forwarded to 0738c5c before ``make signoff``. The commits after
    a79491f change documents, run records and a Makefile comment only, so no stage ran again,
    and ``make signoff``, ``--release``, ``make views`` and ``make views-test-checks`` ran on the
    build of a79491f. The committed ``eco/base_layers.digest`` was written from its final
    database.
Build
    8 threads, 72 min to GDS.
Sign-off verdict
    ``SIGNOFF PASS remosaic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record``, with the customer's lock compared and no pending row.
``--release``
    ``SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
Own checks
    every own check of ``make signoff`` passed: the four-state check, the long bench runs, the
    platform check, the floorplan check, SLVT 8.1 % of 34,067 instances, the GDS layers and the
    exact TSV field, scan shift through all 16 chains, the full-frame scan run into the SRAMs
    (4,272 s), the SRAM clock watch, the gate watch, spare reach (34.2 um at most), the spare map,
    the base-layer digest (253,644 instances), the tap table at SS and FF, 2,366 hold buffers, and
    each check on its broken input. The parting probe printed its listed miss (Known limitations).
    ``make views`` and ``make views-test-checks`` passed.

Changes since release 1.5
-------------------------

- RTL (specification, Units). The frame's row counts no longer wrap. The sequencer sends
  each unit only the part of the row that it reads (the row modulo 16, modulo 12, a count held at
  16, and the frame's line count modulo 16), so frames of any height keep every output line and
  their end marker. ``make sim-long`` replays frames of 16,384 and 16,400 lines at full resolution
  and 16,384 lines binned, with expected outputs from the reference model; both failed on the
  release 1.5 RTL. 28,950 cells at synthesis (29,321).
- Seven-layer derivation (statement of work). The KLayout layer map and DRC deck keep
  the pad layer, and the stream-out writes placement blockages as in the kit. The pad layer leaves
  the technology LEF, tracks, RC set-up and extraction rules with M8 and M9, a listed departure
  (Known limitations). ``scripts/check_platform.tcl`` holds every derived file to the kit's.
- GDS check. The TSV field is checked exactly, on every layer that the layer map names as a mask
  layer; the die outline and the placement-blockage marker, which no mask uses, are listed as left
  out.
- ECO stage. The port round reads each ``clk_pix`` port register's offset from the mean at the slow
  and the fast corner by the port budgets' own measure. A leaf of launch registers that faster
  clock buffers leave more than 36 ps late hangs on a copy of a buffer higher up its tree, placed
  beside it: the 15 ``pix_out`` registers at the east edge now hang on a copy of tap ``se``'s
  ungated tree root.
- Interface document. The outcome wherever requests meet is stated (Remosaic engine interface).
- Figures at 833 ps (release 1.5 in brackets), from the release run: setup +74.1 ps at SS (+47.2),
  hold +3.3 ps at FF (+8.7), port register skew of ``clk_pix`` 39.0 ps at FF (38.5), clock pin slew
  39.2 ps at TT (51.2), workload power 69.64 mW (69.76), drop 2.25 % on VDD and 2.35 % on VSS (2.21
  and 2.31), 34,067 placed cells (34,405), 2,366 hold buffers (2,351).

Contents
--------

=======================================  ===========================================================  ====================
deliverable                              where                                                        built by
=======================================  ===========================================================  ====================
RTL                                      ``rtl/*.v`` (Verilog, top ``remosaic``)                      (source)
reference model and testbench            ``model/``, ``tb/``, ``tests/cases/``                        ``make vectors``,
                                                                                                      ``make sim-verilator``
constraints, by mode                     ``flow/remosaic.sdc`` (``SIGNOFF_MODE`` = ``func`` or        (source)
                                         ``shift``; unset for the flow)
seven-layer platform derivation          ``scripts/derive_platform.tcl``, checked by                  ``make platform``
                                         ``scripts/check_platform.tcl``
routed database                          ``build/flow/results/asap7/remosaic/base/6_final.odb``       ``make final``
GDS                                      ``6_final.gds`` beside it, and ``build/views/6_final.gds``   ``make final``,
                                                                                                      ``make views``
netlist                                  ``6_final.v`` beside it, and ``build/views/6_final.v``       ``make final``,
                                                                                                      ``make views``
sign-off results                         ``build/flow-signoff/report.json`` and the own checks'       ``make signoff``
                                         output; figures in ``runs/signoff.csv``
hand-off views                           ``build/views``: LEF, Liberty late and early at SS, FF and   ``make views``
                                         TT, SPEF, standalone SDC for ``func`` and ``shift``, scan
                                         chains, figures
integration notes                        doc/integration.rst, with the generated hand-off figures     (document)
                                         in doc/handoff_figures.rst
spare map                                ``build/views/spares.txt``: each spare group's place and     ``make views``
                                         cells, each spare flop's clock
base-layer digest                        ``eco/base_layers.digest``, of the release's final database  ``make base-digest``
metal-only change flow                   ``eco/README.rst``, ``flow/change.tcl``,                     ``make change``,
                                         ``signoff/change.toml``                                      ``make change-signoff``
layout picture                           doc/layout.png                                               ``make picture``
clock picture                            doc/clock.png                                                ``make clock-picture``
=======================================  ===========================================================  ====================

Known limitations
-----------------

- SRAM models. The 20 SRAMs (``fakeram7_2048x39``, ``fakeram_256x128``) have a typical-only
  Liberty view. Timing derates them by 10 % at every corner, and their power, their clock pin
  arrivals and everything that rests on them (the macros' share of the workload power, the static
  drop, the supply currents) are estimates; the sign-off command says so in its power notes.
- DRC. The sign-off command runs the flow's KLayout deck on a sample of windows (255 of 1,274 on
  the release run), not on the whole layout, and does not judge the 17 rules that stock blocks
  break too (415,859 such markers on the sampled windows of the release run).
- The SRAMs have no layout of their own in the kit: DRC and LVS take them as black boxes with
  their LEF pins, and the GDS holds an empty cell of each SRAM's name where the chip merges the
  SRAM layouts.
- LVS. ASAP7 has no LVS deck. The sign-off command traces the GDS's metal and vias to the cells'
  pins and compares the connections with the netlist; devices are not extracted.
- Power. The workload's activity comes from a simulation without cell delays, so glitch power is
  left out (a note of the sign-off command).
- Extraction has one process corner, so the SPEF is the same at SS, FF and TT. The kit's rules
  assume levels above M7, and the flow's own reports use a seven-layer copy. The flow's final
  report reads setup +68.8 ps at SS against sign-off's +74.1 ps, and hold -1.6 ps against
  sign-off's +3.3 ps at FF; the flow's hold figure was not analysed, and sign-off's is the one
  that is judged.
- Timing models. The arcs of the data ports are moved to the flat timing of the block against the
  port budgets, with the budgets' common clock path credit; they hold for chip paths clocked as
  the budgets assume. The reset and scan-enable arcs are the timer's raw ones, without derates.
- The block is checked in R0 only. A mirrored second copy keeps its sites and M5 pins on grid but
  not its M1, M3 and M7 wiring (doc/integration.rst, Two copies on the die); DRC and LVS of a
  mirrored copy were not run.
- Function. Five mutants of the sign-off command's draw survive the locked bench (28 of 30 and 17
  of 20 caught); tests/cases/README.rst lists each with the reason no run reaches it.
  ``refine.v:107``, which holds refine's output gate copy open in binned frames, is caught by the
  own gate watch (``make test-gate-watch``), and ``raw_bank_group.v:135`` changes nothing at the
  ports or on a clock.
- Size. The specification's estimate is about 50,000 cells; the block synthesizes to 28,950 cells
  (26,844 logic cells) at ``WINDOW_COLS`` 11, the widest allowed. The 696 spare cells are counted
  apart. Nothing was padded or cut.
- Scan. The shift into the SRAMs is run with one seed in CI and one in ``make signoff``, with one
  capture length (100 cycles) and no binned frame after it; the fall of ``scan_en`` with the gates
  open is judged by static timing, not by the simulation, which has no cell delays beyond a 20 ps
  flop output delay.
- Clock parting. The target of at most 150 ps of clock path above either register, from their
  last common point, for every pair under one tap or under two sibling taps, is missed and listed.
  The release run has 3,907 registers beyond 150 ps, up to 225.4 ps within a tap and
  247.6 ps between sibling taps (``make clock-parting``). From a tap, a register's clock passes the balance buffers, a gate copy or the ungated
  branch buffer and at least two tree levels, about 40 to 50 ps each at SS, and between sibling
  taps the tap buffer as well; three arrangements of cells and clusters missed it.
- SRAM lead. Each SRAM gate joins its registers' tree until the macro's clock leads them by 45 ps
  at FF, but a raw gate stops at its pair gate copy's output, so the raw macros lead by less
  (over the 20 macros 17.4 to 38.5 ps at FF in the release run). Their hold on the macro inputs is met by hold buffers.
- Spare flop chains. A gated spare flop is spliced into a chain beside registers of its own gate
  copy unless a place beside another tree saves over 20 um of wire, and an ungated one by distance
  alone, since the chains are stitched before the taps are known.
- Access faults. Every release 1.5 build met ``DRT-1231`` (a pin without an access point) on
  scan-enable pins in the ECO stage's hold step and routed on a later try of the retry; the cause
  was not found. The release 1.6 run routed on its first try.
- Icarus. ``make sim-icarus`` reports every bench run as failed, although each log ends ``BENCH
  PASS``: the installed Icarus prints ``$finish called`` after it, and the locked bench make file
  takes the last line as the verdict. ``make sim-verilator`` and the sign-off bench pass.
- Spare flops. Eight groups (the south band, the pixel outputs at the east edge and the register
  port) have no gated register within 40 um, so both their flops are ungated; a
  fix there that needs a gated flop takes one from a group farther away.
- Spare pin access. ``make spare-access`` finds a router access point for every spare signal pin
  of the release database, but it is a probe and not an own check: its broken input (one spare
  moved onto another) still passes, since the router computes access points for each kind of
  placed cell. An access fault inside an ECO's route is met by the retry above, which was seen
  to work on one case only.
- Scan inputs. From an ideal edge at the ``clk_pix`` pin, as the timing models count it,
  ``scan_in[6]`` has -17.8 ps of hold at SS, so the chip's path to the scan inputs needs at least
  18 ps of delay of its own; with the budgets' ``BUFx2_ASAP7_75t_R`` driver it has +27.9 ps
  (doc/integration.rst, Port budgets).
- Seven-layer derivation. The statement of work asks that the derivation remove M8, M9 and their
  vias and change nothing else. The KLayout layer map, the DRC deck and the stream-out keep the
  pad layer and the placement blockages as in the kit, but the pad layer also leaves the technology
  LEF, the tracks, the RC set-up and the extraction rules, because OpenROAD's detailed router
  crashed in track assignment with a routing layer right above M7 and no cut between them. This is
  a departure from "changes nothing else", held by ``scripts/check_platform.tcl`` to exactly those
  files.
- Port register skew. At FF the ``clk_pix`` port registers spread to 39.0 ps against 41.65 ps, a
  margin of 2.65 ps, on the scan port registers of the guide buffer's bank 3
  (``u_guide_buffer.bank_data3[39]``). The ECO stage's port round moves only leaves over 36 ps
  late, and it predicts a moved leaf's offsets before the leaf's new nets are routed.
- Changes. The change flow refuses a change that adds a cell, so a fix that needs more hold
  delay than the spares within reach give is not a metal-only change.

Pending rows
------------

None: the sign-off command's pending list is empty, and a release allows none.
