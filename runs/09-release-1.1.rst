Release 1.1: the release 1.0 layout signed off under the corrected limits
========================================================================

Release 1.0 (runs/08-release.rst) ended ``SIGNOFF OPEN`` on power and ``ir``: its limits set the
power added to each SRAM (``power.macro_mw``) to 0, and the sign-off command, which requires a
power above zero for every macro that ``macro_mw`` names ('signoff help layout', power), stopped
both analyses there. The limits now name no SRAM power, so the workload counts each SRAM at its
Liberty power (about 3.1 mW, above the requirement's 2.0 and 1.5 mW); nothing else in them
changed. This record holds the checks made on the release 1.0 database before the release run,
and the release run itself.

Before the release run
----------------------

Sign-off on the release 1.0 database. In a scratch clone whose ``build/flow`` and
``build/platform`` were links to the release 1.0 build, with the corrected limits and no pending
row, ``signoff run signoff/remosaic.toml -j 14 --record`` ran once whole (it was started by a
``make -n signoff``, which runs the signoff recipe's command line since that line calls
``$(MAKE)``; its own checks were only printed). It ended::

    PASS  power        4 of 4 items passed, 445 s
    PASS  ir           2 of 2 items passed, 993 s
    ...
    SIGNOFF PASS remosaic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with ``lock`` not applicable there (no lock beside the scratch clone). Power: 82.56 mW on the
run test=workload, mode ``func``, SS (clock 8.24, sequential 8.11, combinational 4.32, SRAMs
61.89 mW), 100 % of 125,130 pins annotated. Drop: 2.4686 % (15.6 mV) on ``VDD`` at ``clkload86``
(242.946, 140.13 um) and 2.6916 % (17.0 mV) on ``VSS`` at ``clkbuf_2_3__f_u_window.gated_clk``
(262.17, 157.68 um), against 3 %. The project's drop estimate (``scripts/ir_whatif.tcl``) had read
2.47 % and 2.70 % on the same database. ``--record`` added ``power_mw`` to the recorded figures.

The ECO swap session's setup figure. On the release 1.0 build, ``flow/eco.tcl`` reported::

    before: setup WNS 30.6 ps, TNS 0.0 ps, hold WNS -8.1 ps, 5 slew misses
    ...
    hold round 1: 17 endpoints under 5 ps, 1 cells one flavour slower
    hold round 2: 16 endpoints under 5 ps, 0 cells one flavour slower
    after: setup WNS -1083.3 ps, TNS -1083.3 ps, hold WNS -8.1 ps, 2 slew misses

while ``report_checks`` printed right after it gave +50.49 ps as the worst setup slack of
``clk_pix`` and no path below it in any group. The session was run again on the same
``5_3_fillcell.odb`` with the stage's SPEF and probes between its steps (a scratch copy of the
script, 4 threads). ``worst_slack -max`` read +30.6 ps before the swaps, +50.5 ps after the port
round's clock buffer swaps, after the setup round and after the slew round, and -1,083.3 ps only
after the hold round, which swapped one cell one flavour slower with ``replace_cell`` and read
``slack_max`` of the candidates' pins. At that point every pin's ``slack_max`` (all pins of the
design and all outputs) was at least +50.5 ps (``_44291_/A``). After ``sta::arrivals_invalid``,
which makes OpenSTA compute every arrival and required time again, ``worst_slack -max`` read
+50.5 ps, and after ``sta::delays_invalid`` as well. So the -1,083.3 ps was the incremental worst
slack of this OpenSTA left stale by the hold round's swap, not a path of the design: the swap
decisions rest on path enumeration and pin slacks, which were right. The script's ``figures``
step now calls ``sta::arrivals_invalid`` first. The stage run with the changed script (8 threads,
its own extraction) reported::

    after: setup WNS 50.5 ps, TNS 0.0 ps, hold WNS -8.1 ps, 2 slew misses

in agreement with ``report_checks`` (+50.49 ps), and wrote the same swap list as release 1.0's
stage, so the database does not change.

Clock insertion delay. Three figures of the same database disagreed at SS for ``clk_pix``: the
closure record's tree means of 679 to 704 ps (runs/07-closure.rst), the hand-off figures' mean of
558.3 ps, and the sign-off command's ``clock_arrival_clk_pix_func_SS_ns`` of 643.3 ps. Each was
measured again on the release 1.0 database with the views' SPEF (equal to the sign-off SPEF):

- ``scripts/clock_arrivals.tcl`` (the closure record's script) with the sign-off SPEF gave the
  same tree means, 683.2 to 704.0 ps, and a least and greatest arrival of 648.3 and 768.0 ps over
  the register trees. Those equal the late arrival range of the standalone session, which has the
  1.05 derate and ``BUFx2_ASAP7_75t_R`` at the clock pin. The script reads the project's
  constraints with their derates and driving cells: the record's words 'no derate' were wrong,
  and are corrected there.
- The standalone session (hand-off SDC, with the driving cell) gives a mean of the midpoint of
  early and late arrival of 643.3 ps over all 6,423 ``clk_pix`` flip-flops, the command's figure
  to 0.1 ps; at FF 353.6 ps, the command's 353.6 ps. The command averages the same midpoint: the
  helper that the constraints source for their port budgets (``/opt/signoff/sdc.tcl``) states each
  register's latency as midway between early and late, SRAMs and clock gates left out.
- The model session (model SDC, no driving cell, an ideal edge at the pin) gives the same midpoint
  mean as 558.3 ps. The 85.0 ps between the two is the driving cell: ``BUFx2_ASAP7_75t_R`` gives a
  152.8 ps transition at the ``clk_pix`` pin at SS (67.7 ps at FF), and its delay and the slower
  edge at the first tree buffer add to every arrival.

Over all flip-flops the late arrival with the driving cell averages 689.7 ps, within the closure
record's tree means. ``scripts/views_timing.tcl`` now writes the late and early means and the pin
transition as well, and the hand-off figures give one insertion delay per clock and corner from an
ideal edge, with its late and early means, and a table with the driving cell that ``make views``
checks against the command's ``clock_arrival`` figures (within 0.5 ps).

Release run
-----------

A fresh clone of commit 04eb248 with an empty ``build/`` and a copy of the customer's lock beside
it; ``make signoff`` at 8 threads, then ``signoff run signoff/remosaic.toml --release``, ``make
views``, ``make views-test-checks`` and ``make picture`` on the same build. This section is written
from that run once it has ended.
