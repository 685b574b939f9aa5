``handoff_3``: port offsets of the top's views from flat timing
================================================================

The top's views of release 1.1, with the derates folded in and the clock tree
arcs written from flat insertion (``handoff_2``), still read several port
groups better than flat timing of the layout with the derates. The AXI4-Lite
input setup read 0.091 ns better at the slow corner, the voxel input hold
0.032 ns, and the scan output setup 0.170 ns. ``make handoff`` held only the
inputs to 0.10 ns either way and asked the integrator to keep a margin by
hand. This run is ``make handoff`` on release 1.1's databases with each port
group's arcs moved by its own residual and a guard, in the same run:

::

    HANDOFF_DIR=<fresh folder> HANDOFF_JOBS=3 HANDOFF_PART_BUILD=build/part_eco1 \
        HANDOFF_TOP_BUILD=build/top_eco1 scripts/handoff/handoff.sh

It ended ``handoff: PASS (875 s)``, three sessions at a time, against 666 s
for the last run without the offsets. The extra time is the typical corner's
two flat sessions and the second timing of the views. A whole run before the
last edits to the scripts, which changed comments and removed an unused
option, ended ``handoff: PASS (911 s)`` with the same residuals, moves, views
and figures. The port figures below are from the last run and the sessions on
its output.

One arc can't serve both checks
-------------------------------

The written clock-to-output arcs read every output about 0.05 ns early at the
slow corner, so setup at the receiver reads too well and hold too badly. In
Liberty one arc per pin and clock edge gives both the max and the min delay.
A move ``s`` of that arc changes the setup slack by ``1.05 s`` and the hold
slack by ``0.95 s`` with the derates, so the scan outputs would need ``s`` of
at least 0.162 ns for setup and at most 0.051 ns for hold, before any guard.
At the slow corner no group had room for both, even without a guard.

Two parallel ``rising_edge`` arcs in one cell were tried first, on a one-cell
library with arcs of 1.0 and 0.8 ns. OpenSTA 3.1.0 timed only the first arc of
the pair, at 1.05 ns max and 0.95 ns min, and with the order swapped at
0.84 and 0.76 ns. A min library read with ``read_liberty -min`` gave 1.05 and
0.76 ns, the max and min of their own arcs. Each of the top's views is
therefore written with a min view, ``ebc_top_MODE_CORNER_min.lib``, which
differs only in its clock-to-output arcs.

The fix
-------

``make handoff`` now keeps the top's views as they stand after the tree arcs
(``ebc_top/work/*.unshifted.lib``) and times them against flat timing at the
slow, typical and fast corners in ``func`` and ``shift`` mode. The residual of
each group and check is the view's worst slack less the flat one with the
derates. ``flow/handoff/offset.tcl`` moves the group's setup or hold
constraints by the residual plus a guard of 0.015 ns, its clock-to-output arcs
by that sum divided by 1.05 for setup, and the same arcs in the min view by the
negative sum divided by 0.95 for hold. The ``bist`` views take the ``func``
residuals, since they are the ``func`` views under another name, which the
judgement now checks. The views are then timed again with their min views and
judged. The judgement fails any group, inputs and outputs, that reads better
than flat timing with the derates at any corner. It now also holds the outputs
to the 0.10 ns margin, and the typical corner's ports and tree arcs to the
same rules as the other corners.

::

    handoff: unshifted views: 68 checks read better than flat timing with the derates
    slow   func  scan          out  setup    +0.1702   +0.1764    148
    slow   func  scan          out  hold     -0.0487   +0.0355    148
    judge: PASS no port group reads better than flat timing with the derates, every one within 0.10 ns, clock tree arcs within 0.01 ns of flat insertion
    handoff: PASS (875 s)

The worst view-less-flat slack with the derates over every group of both modes,
in ns, before the offsets (first timing) and after them (second timing), both
from this run:

=============  =================  =================  =================
Check          Slow               Typical            Fast
=============  =================  =================  =================
input setup    +0.091 / -0.015    +0.051 / -0.015    +0.026 / -0.015
input hold     +0.032 / -0.015    +0.015 / -0.015    +0.021 / -0.015
output setup   +0.170 / -0.015    +0.101 / -0.015    +0.060 / -0.015
output hold    -0.029 / -0.015    -0.016 / -0.015    -0.008 / -0.015
=============  =================  =================  =================

Every group lands at -0.0150 ns, and three checks at -0.0151 ns from
rounding. Before the offsets, output hold read worse than flat in every
group, by 0.029 to 0.095 ns at the slow corner. The min views take it back to
the guard. Without the derates, inputs read 0.036 to 0.363 ns worse than flat
after the offsets and outputs 0.014 to 0.016 ns worse.

Bad input
---------

``scripts/handoff/handoff_optimistic.sh`` times the kept unshifted views
against the run's flat figures and judges them. It ended ``handoff-optimistic:
PASS the unshifted views read better than flat timing at 68 checks in 12
input and output groups``, naming each, among them::

    handoff-optimistic: slow  func  axi           in  setup view +0.0908 ns against flat
    handoff-optimistic: slow  func  scan          out setup view +0.1702 ns against flat
    handoff-optimistic: slow  func  voxel         in  hold  view +0.0321 ns against flat

The judgement also listed six output setup checks beyond the 0.10 ns margin
(scan and ``tdo``), and nothing else. On the copy of release 1.1's earlier
hand-off output on which the steps were developed, ``flow/handoff/offset.tcl``
stopped with ``no residual for slow,func,dma,in,setup`` once that row was taken
out of its table, and the judgement failed a ``bist`` min view with one value
changed (``ebc_top_bist_fast_min.lib differs from ebc_top_func_fast_min.lib
beyond its library name``). ``scripts/handoff/handoff_bad.sh``,
extended to the typical corner, still fails the views as the tool wrote them
(180 problems) and ends ``handoff-bad: PASS``.

Side sessions
-------------

The views with their offsets were timed in the same way with the same driver
on every input on both sides, at the slow corner in ``func`` mode only. With
``sg13g2_buf_2`` they read up to 0.052 ns better than flat (AXI4-Lite input
setup) at 12 checks, and with ``sg13g2_buf_8`` up to 0.022 ns better (``tdo``
hold) at 8 checks. A scalar view can't follow the driver, so the offsets hold
for ``sg13g2_buf_4``, the driver of sign-off's constraints. The view read
without its min view gives output hold up to 0.119 ns better than flat at the
slow corner (scan), 0.080 ns at the typical and 0.058 ns at the fast corner.

Not checked
-----------

The partition's views are neither offset nor compared with flat timing. The
reset inputs (``rst_n``, ``cfg_rst_n``, ``trst_n``) belong to no group, and
their checks are left as written. The ``bist`` views are judged only through
their equality with the ``func`` views. The offsets were not tried with a
load other than 20 fF, with another timer or with OpenROAD's reader of the min
view, and the driver was varied at one corner and mode only. The move is per
group, so the ports other than a group's worst carry more pessimism than the
guard, and that was not measured per port. The hand-off simulations were not
rerun, since the netlists and SPEF are unchanged.
