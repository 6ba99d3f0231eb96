Metal-only changes
==================

A functional fix made after the base layers are frozen is a metal-only change: it keeps every
cell of the released block, fill included, with its master, place and orientation, and keeps the
pins and the outline; every metal and via layer may change. It uses the spare cells that the base
holds (*Specification*, section "Spare cells and metal-only changes"; the spare map in the
hand-off views lists them).

A change lives in a folder of its own here, ``eco/NAME/``:

``rtl.patch``
    the fix, as a patch (``patch -p1``) to the RTL, from the project's root (``rtl/...``);
``tb.patch``
    where the fix is visible to the bench, a patch to the bench, the reference model or the run
    descriptions (``tb/...``, ``model/...``, ``tests/cases/runs/...``); the bench's vectors are
    generated again from the patched model;
``edits.tcl``
    the edit script: it names free spares (``spare GROUP CELL``) and existing cells and nets
    (``cell``, ``net``, ``pin_net``), makes new nets (``new_net``) and moves pins between nets
    (``attach INST PIN NET``), with the procedures of ``flow/change_edits.tcl``.

``make change CHANGE=NAME`` copies the sources to ``build/eco/NAME/src`` and applies the patches
there, synthesizes the patched RTL as the reference for equivalence, rebuilds the base and
compares its base layers with ``eco/base_layers.digest`` (the release's, written by
``scripts/base_digest.tcl``), applies the edits, times the new paths at SS and FF before routing,
routes (``flow/change.tcl``), and finishes and streams the result as the flow variant ``NAME``
(``build/flow/results/asap7/remosaic/NAME/``). The change stops when the rebuilt base differs from
the digest, when the edits add, remove, resize or move a cell, when a new path misses setup at SS
or hold at FF (a fix that the spares within reach cannot meet is not a metal-only change), or
when the router leaves a marker.

``make change-signoff CHANGE=NAME`` signs the change off with ``signoff/change.toml``: the block's
limits, and a ``[frozen]`` table whose start is the base's final database, with ``base_layers``,
``pins`` and ``outline`` kept. ``make signoff`` builds and signs off every change here. The
block's RTL and scripts stay as they are.
