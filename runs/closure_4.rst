closure_4: derates in the partition views, partition clock trim, hand-off on the new top
=====================================================================================

``closure_3`` left flat timing at -0.053 ns on three endpoints, a path
that the top's own view read with +0.185 ns. This record finds the cause
in the partition's timing view, fixes it in the flow, and builds the top
again twice: ``closure_4a`` with the fixed views (commit ``68f65a9``), which
met flat timing but missed the skew limit, and ``closure_4b`` with a new
clock trim stage as well (commit ``0437151``), which passes every own check.
The partition was not built again: both tops read ``closure_3``'s routed
partition and its whole sign-off run (SIGNOFF PASS, 29 checks), whose
database is unchanged. Figures are from sign-off's own groups unless a
check is named.

Cause: the partition view leaves the derates out
------------------------------------------------

The top's flow and the top's sign-off time the partitions by the Liberty
views that ``flow/top/views.tcl`` writes with ``write_timing_model``. The
view of ``closure_3`` gives ``key_valid`` a setup of -0.600 ns against
``clk`` at the slow corner, and the top's sizing stage read the path with
+0.185 ns::

    wire1714/X (sg13g2_buf_8)                 10.516
    u_part3/key_valid (ebc_partition)         10.550   data arrival
    u_part3/clk (ebc_partition)               10.360
    library setup time                         0.600   data required 10.735
                                               0.185   slack (MET)

Flat, inside the partition, the same input reaches ``port_valid`` through
its input buffer in 0.594 ns (``input897``, ``sg13g2_buf_1``, 96 fF), the
flop needs 0.501 ns, and the clock reaches the flop 1.574 ns after ``clk``:
a setup of 0.594 + 0.501 - 1.574 = -0.479 ns at the pin, 0.121 ns less
than the view's. The constraints carry sign-off's 5% derates (early 0.95,
late 1.05), and without them the same sum is 0.566 + 0.501 - 1.657 =
-0.590 ns, the view's figure. A view written from constraints with the
derates taken out was identical to the last digit, so
``write_timing_model`` sets the derates aside. The top derates the view's
delay arcs as cells (a partition output's clock-to-output at the fast
corner read 1.074 ns, below the view's zero-load table value of 1.105 ns,
so the early derate was applied), but a setup or hold constraint is a check,
which it does not derate. Every partition input was therefore read too well
by the derates on the partition's own clock tree and input path. The other
0.089 ns of the difference came from the arrival at the pin, the top's flow
extraction against sign-off's.

Fix: ``flow/model_derate.tcl``, sourced by ``flow/top/views.tcl`` after
``write_timing_model``, times the worst path from each edge of every input
that has a constraint in the view, with the derates and without, and moves
the constraint by the slack that the derates take, less the shift of the
input's own arrival (the input delays count from a register's clock, which
the derates move as well; the view counts from the edge at the port). The
input delays are left alone: OpenSTA can't replace one that has a reference
pin (the SDC helper refuses it). ``key_valid``'s setup became -0.494 ns
(slow); the largest move was 0.259 ns at ``rst_n`` (slow), 0.158 ns (typical)
and 0.104 ns (fast), on 540 constraints of 135 inputs in each view. An
earlier version that set the input delays to zero gave the same values
within 0.3 ps.

A comparison on ``closure_4b`` timed every partition input (536 pins of
the four copies, ``clk`` left out) in the top with the partition's view and
flat, both in func mode with sign-off's SPEF and the func constraints, and
took the worst slack through each pin (flat: over the pin's leaf loads
inside). View minus flat, in ns:

==========================  =======  =======  =======  =======  ========================
View                        min      5%       median   95%      max
==========================  =======  =======  =======  =======  ========================
setup, slow, without fold   -2.887   +0.058   +0.095   +0.140   +0.404 (``scan_en``)
setup, slow, folded         -3.145   -0.060   -0.017   +0.020   +0.162 (``scan_en``)
hold, fast, folded          -0.084   -0.046   +0.053   +0.059   +0.062 (``ld_data``)
==========================  =======  =======  =======  =======  ========================

Without the fold the view read 532 of the 536 inputs' setup too well. The
large negative values are the ``rst_n`` inputs, which the view reads with
more than 2.8 ns less slack than flat timing, which has over 5 ns. No input
has less than 0.5 ns of setup flat. At the fast corner the folded view still
reads hold about 0.05 ns too well on most inputs (369 inputs have under
0.5 ns of hold flat). The view is written with an ideal edge at ``clk``, and
``doc/integration.rst`` measured its insertion 0.02 to 0.03 ns short of flat
at the fast corner; the top's flow repairs hold with a 0.1 ns margin, and
flat hold is met (+0.026 ns). Giving the view session the clock slew that
the top delivers at ``clk`` was measured the same way and not adopted:
views written with an input transition of 0.188 ns (slow) and 0.10 ns (fast)
at ``clk`` read hold with a median of +0.019 ns (95%: +0.025 ns) against
flat, but setup with a median of +0.063 ns (95%: +0.101 ns, the largest
+0.242 ns), too well, where the folded view reads it 0.017 ns too badly.
The flow keeps the ideal edge and its hold margin.

The hand-off views (``make handoff``) were not changed. Folding the
derates into them too was tried: the partition's views and the top's
``func`` and ``bist`` views took it, but the top's ``shift`` session, which
deletes the phase clocks that its scan inputs' delays refer to, crashed in
OpenSTA's path search (signal 11 in ``enqueueRefPinInputDelays``), so the
hand-off views stay as ``doc/integration.rst`` describes them: without
derates, with the margins that costs at the ports stated there.

``closure_4a``: the top with the fixed views
--------------------------------------------

``make top-gds`` from the views on (views, floorplan to GDS, 21 minutes on
six threads). The sizing stage read +0.099 ns before and +0.379 ns after
resizing one cell; the route had no violation and no antenna violation. The
own checks, on a parasitics-only run of the top
(``signoff run --only parasitics``, 153 s):

=====================  ==========================================================  ======
Check                  Figure                                                      Result
=====================  ==========================================================  ======
flat timing            setup +0.009 ns (func and bist, slow); hold +0.047 ns       PASS
                       func, +0.026 ns shift (fast)
insertion and skew     4.225 ns insertion, 0.831 ns skew on core_clk (slow)        FAIL
hold buffer area       1.22% of the chip's cell area, 2.37% of the top's           PASS
scan flush, four-state every chain, RTL and both netlists                          PASS
reset, part-check
IR drop in shift       0.041% partition, 0.212% top                                PASS
port-to-port paths     none                                                        PASS
=====================  ==========================================================  ======

The credit path of ``closure_3`` is gone. The worst flat setup path is now
a partition's reset stage through the clear arc of
``u_hash_read.read_data[52]`` and a hold delay cell (``hold6259``,
``sg13g2_dlygate4sd3_1``, 1.066 ns) to ``scan_out[43]``, which func mode
times against its 3.472 ns budget.

Skew missed: the earliest sink was ``u_part1``'s earliest flop at 3.394 ns
and the latest ``u_part2``'s at 4.225 ns. Inside each partition the flops
spread over 0.686 ns; the four partitions' ``clk`` pins came 0.138 ns apart
(1.629 to 1.767 ns). The repair stage balances the clock branches with
whole ``sg13g2_buf_1`` delay buffers of 0.105 ns, and its own log shows the
rounding it left::

    eco: branch partition0   +3 delay buffers, +0.328 ns left
    eco: branch partition1   +3 delay buffers, +0.365 ns left
    eco: branch partition2   +4 delay buffers, +0.396 ns left
    eco: branch partition3   +3 delay buffers, +0.291 ns left

(the gap before the buffers went in: partition 1 was left 0.050 ns early,
partition 2 0.024 ns late); the repair and sizing stages' own routes gave
the rest.

``closure_4b``: the partition clock trim
----------------------------------------

A new stage after sizing extracts the sized top in a session of its own
(``9_trim_extract``, ``flow/top/trim_extract.tcl``) and then trims the four
partition branches on that extraction (``9_trim``, ``flow/top/eco_clock.tcl``):
it resizes their delay buffers among ``sg13g2_buf_1``, ``_2`` and ``_4``,
one at a time and each timed before it is kept, until the ``clk`` pins meet
their mean within 5 ps or no resize brings the farthest branch closer, then
legalizes the resized cells with every other cell held and routes their
nets again. On ``closure_4a``'s sized database (95 s)::

    eco_clock: before: clk pins u_part0 1.757, u_part1 1.708, u_part2 1.821, u_part3 1.762 ns, spread 0.113 ns
    eco_clock: partition2_delay01910 to sg13g2_buf_2, u_part2 0.051 ns from the target
    eco_clock: partition1_delay11906 to sg13g2_buf_4, u_part1 0.010 ns from the target
    eco_clock: partition2_eco_delay32239 to sg13g2_buf_2, u_part2 0.048 ns from the target
    eco_clock: partition1_delay41909 to sg13g2_buf_2, u_part1 0.002 ns from the target
    eco_clock: after: clk pins u_part0 1.757, u_part1 1.760, u_part2 1.810, u_part3 1.762 ns, spread 0.053 ns

Partition 2 stayed 0.048 ns late: no further resize in its chain moved it
by 2 ps. The route of the eight nets had no violation and no antenna
violation. Own checks on a parasitics-only run of this top:

=====================  ==========================================================  ======
Check                  Figure                                                      Result
=====================  ==========================================================  ======
flat timing            setup +0.030 ns (func and bist, slow); hold +0.047 ns       PASS
                       func, +0.026 ns shift (fast)
insertion and skew     4.226 ns insertion, 0.764 ns skew on core_clk (slow);       PASS
                       0.686 ns on each shift phase
hold buffer area       1.22% of the chip's cell area, 2.37% of the top's            PASS
scan flush             every chain                                                 PASS
four-state reset       RTL and both netlists                                       PASS
IR drop in shift       0.041% partition, 0.213% top                                 PASS
port-to-port paths     none                                                        PASS
=====================  ==========================================================  ======

The worst flat setup path is the ``closure_4a`` class above, at
``scan_out[59]`` from ``u_part3``'s reset stage (+0.030 ns).

A sign-off run of this top with every group but DRC (``--only``, all 29
other groups, ``build/signoff/ebc_top_nodrc``, 6 cores, started 10:07)
ended::

    SIGNOFF PARTIAL ebc_top (not signed off): 29 passed; not run: frozen, drc, rebuilt, faults, record

with setup +0.413 ns (func, slow corner), hold +0.061 ns (shift, fast
corner), IR drop 0.336% (4.0 mV), no router violation, LVS clean and levels
PASS on the partition's verdict. It has no DRC: the kit's general and
latch-up extra decks take about 4.9 hours at the top, so its whole run could
not end in this session with room to record it (see the whole run of
``closure_4a`` below, whose layout differs from this one in four resized
delay buffers and their eight nets).

The flat check's parasitics
---------------------------

Earlier records said the flat checks might read high, because they read
each partition copy's SPEF twice with ``read_spef -path``. A probe on
``closure_4a`` settled it. Reading the top and the copies once, twice (as
the checks do), and as one merged flat SPEF, in which a script joined the
two sides of every net that crosses a partition's boundary at the pin (671
nets), gave the same clock arrivals to the picosecond and data arrivals
within 2 ps (``u_part1``'s earliest flop 3.393896 ns in all three). Reading
the top's SPEF again after the copies, however, took the partition side of
the boundary nets off and moved that flop to 3.220 ns, so the order of the
reads matters, and the checks' order is right. The merge script was not
kept. The second read leaves a partition clock net at its single-read load
(0.0487 pF at ``u_part3/clkbuf_1_1_0_clk_regs``).


The whole run of ``closure_4a``
-------------------------------

``make top-signoff SIGNOFF_ARGS=--record`` (``signoff run -j 8 --record``)
on ``closure_4a``, started 09:34 beside the work above, ended at 13:54::

    PASS  drc          3 of 3 items passed, 15573 s
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 8,187: the extra rules were run
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ebc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.411 ns and hold +0.062 ns, and its 16 figures written to
``runs/signoff.csv``. It is the top's first whole run to end SIGNOFF
PASS. Every DRC deck passed; the general extra deck took 2 h 19 min
and the latch-up deck 4 h 10 min, on one core each. The extra5 deck again
drew two ``M3.d`` markers at (2,859.27, 1,211.18) and (2,859.27,
1,457.30) um, 2 um inside the partitions' spine edges, where the streamed
GDS holds 0.1459 um2 of Metal3 against the 0.144 um2 rule; sign-off did not
count them (its ``checked.gds`` cuts a partition's shapes 3.5 um inside its
outline). The top of this run misses the own skew check (0.831 ns), so
together with the partition's run it is not a sign-off of the design;
``closure_4b``, which meets it, had no whole run.

Hand-off views and simulations on ``closure_4a``
------------------------------------------------

``make handoff`` (4.5 minutes) wrote the 40 views of both levels from
``closure_4a`` and passed; the partition's views are written as before,
without the derates (see above). The tables of ``doc/integration.rst``,
section "Liberty view against flat timing", now come from this run: every
input's setup and hold from the top's view lies within 0.092 ns of flat
timing without derates (AXI4-Lite setup, slow corner), against the 0.10 ns
margin that ``make handoff`` holds.

The hand-off simulations ran on the netlists of the parasitics-only run and
the partition's whole run (``TOP_NETLIST=build/signoff/ebc_top_extract/layout/final.v``):

=========================  ========  =============================================================
Target                     Time      Result
=========================  ========  =============================================================
``make bist-handoff``      382 s     PASS: RTL and routed, 9,754 cycles, 20 of 20 SRAMs pass;
                                     the routed fault runs caught 7 of 7
``make bist-handoff-bad``  194 s     PASS: the routed run failed on ``u_part2`` bank SRAM 1 alone
``make shift-sdf``         98 s      PASS: 260,246 cells at each corner
``make scan-pattern``      1,443 s   FAIL (first run): the fast run differed from the zero-delay
                                     run in 27 chains
``make scan-pattern-bad``  1,243 s   PASS: the fast run failed in chains 24 and 25 alone
``make scan-pattern``      1,184 s   PASS (second run, new SDF fold): 15,295 flops in 72
                                     chains, longest 227; 28,106 known response bits of both
                                     loads equal the zero-delay run's at each corner, 2,484
                                     unknown bits left out
=========================  ========  =============================================================

The first fast run measured chains 0 and 15 of every partition three flops
short (224 for 227, 216 for 218), as if data passed three flops in one edge,
and single bits differed in 19 more chains::

    scan: FAIL fast: the responses differ from the zero-delay run in chains 8 10 12 18 19 20 21 22 23 24 26 28 31 32 39 40 41 42 51 55 56 57 58 65 66 69 71

Flat timing (``shift``, fast corner) gives every scan input of chain 0 at
least 0.117 ns of hold, like its other chains (chain 3: 0.101 ns). The SDF
rewrite for Icarus had folded each wire's delay into its driver's arcs with
the mean over its loads, and the widest spread between the loads of one
driver was on the partition's clock tree::

    0.2589 u_part0.clkbuf_7_84_0_clk_regs.X 4
    0.1719 u_part0.clkbuf_7_80_0_clk_regs.X 4
    0.1671 u_part0.clkbuf_1_1_1_clk.X 3

so whole clock subtrees were moved by up to half of that. The rewrite now
folds a wire's delay into its load's own arcs where the load's cell has arcs
from that pin only (36,421 wires, every clock tree buffer among them), and
only the other loads' mean into the driver; a load without arcs (an antenna
diode) is left out. The widest remaining spread is 0.131 ns (fast) and
0.180 ns (slow), both on data nets; on clock nets it is 0.007 ns. Sixty arc
values at the fast corner and 16 at the slow came out below zero and were
written as zero (at most 0.041 ns). The bad-input run above already used
the new rewrite. The first run's failure is kept here as found.


Left open
---------

- The top is not signed off. ``closure_4b``, which the committed flow
  builds, has no whole run with DRC; ``closure_4a``'s whole run covers a
  layout that differs from it only in four resized clock delay buffers and
  their eight nets, and that layout misses the skew limit
  (``signoff/pending``).
- One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout takes
  about 6.3 hours (partition flow 55 minutes, top flow 25, the top's whole
  run about 5 hours, most of it two extra DRC decks on one core each), so it
  has to start at the very beginning of a working session.
  ``SIGNOFF_RELEASE=1`` runs the release runs beside it.
- Flat setup holds +0.030 ns, on a partition's reset stage through a hold
  delay cell to a ``scan_out`` bit, which func mode times against its
  3.472 ns budget.
- The hand-off views carry no derates (see above), and the partition view
  that the top's flow reads still reads input hold about 0.05 ns too well at
  the fast corner.
- Release 1.0 is not made.
