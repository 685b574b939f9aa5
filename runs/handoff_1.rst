handoff_1: the hand-off views of both levels
============================================

One ``make handoff`` on the routed databases of ``closure_1b``
(``build/part_flow/6_final.odb``, md5 ``80918ab404e8...``, and
``build/top_flow/6_final.odb``, md5 ``181c1fa1022c...``) and their GDS. No
flow stage was run again. It wrote 40 files into ``build/handoff``: for each
level the GDS, the LEF abstract, the netlist with and without supplies, SPEF
at the slow, typical and fast corners, an SDC for each of ``func``, ``bist``
and ``shift``, a Liberty view for each mode and corner, and the pin order.
Both levels were extracted in the run, one corner a session, with the
flow's rules and spread. The last run ended ``handoff: PASS`` after four
and a half minutes on four threads.

What it showed
--------------

The first builds took the partition's SPEF from the flow's final stage and
extracted the top with the flow's procedure, which extracts the three
corners in one session. A check of the spread between the corners showed the
typical corner light::

    spef_spread: build/part_flow/6_final total capacitance slow 431.996956, typ 344.385326, fast 339.426192
    spef_spread: slow/typ 1.2544, fast/typ 0.9856

``adjust_rc`` scales by the ratio of its factor to that of its previous
call, and a new extraction does not reset it. The typical corner, extracted
after the slow one, thus came out at 1/1.12 of nominal, 10.7% light, while
the slow and fast corners are right. ``make handoff`` now extracts each
corner in a session of its own, and checks the spread. Its slow and fast
SPEF of the partition have the flow's totals, and its typical one carries
385.712 pF against the flow's 344.385 pF. The flow's ``6_final.typ.spef`` and
``8_route.typ.spef`` of the partition and the top's ``9_eco_before.typ.spef``
have the same fault, and the partition's typical view that the top's flow
and sign-off read is built on the first. The flow's extraction procedure was
not changed in this run.

Every hand-off SDC, read back on the hand-off netlist and slow SPEF, gave the
slack of the sign-off SDC that it came from::

    handoff: ebc_partition shift setup slack 15.7503 ns with the sign-off SDC, 15.7503 ns with the hand-off SDC
    handoff: ebc_top func setup slack 0.3293 ns with the sign-off SDC, 0.3293 ns with the hand-off SDC
    handoff: ebc_top shift hold slack 0.3465 ns with the sign-off SDC, 0.3465 ns with the hand-off SDC

The first build wrote the views as the flow's ``part-views`` and
``top-handoff`` do, with the SDC's driving cell taken off the clock ports
only. Against flat timing, the top's view then read input setup up to
0.30 ns too badly and input hold up to 0.28 ns too well at the slow corner,
most on the north and TAP ports. ``write_timing_model`` sets the port delays,
loads and derates aside but keeps the drivers, so every input arc carried
the ``sg13g2_buf_4`` delay into the port's wire, and the wrapper's own driver
counted it again. Two more trials of the ``func`` views at both corners, on
partition views without drivers, gave the choice below. The views are now
written with no driving cell on any input. The flow's own partition views,
which the top's sign-off reads, still carry drivers on their data inputs.

=========================================  ==================  ==================  ==================
Drivers in the view sessions               Slow, input setup   Slow, input hold    Fast, input
                                           (view - flat)       (view - flat)       setup and hold
=========================================  ==================  ==================  ==================
on data inputs, not clocks (first build)   -0.062 to -0.300    +0.062 to +0.277    not run
on every input                             -0.118 to +0.049    -0.050 to +0.098    within 0.038
on clock ports only                        +0.084 to +0.248    -0.197 to -0.082    within 0.079
none (``make handoff``)                    -0.027 to +0.086    -0.058 to +0.030    within 0.029
=========================================  ==================  ==================  ==================

The two trial rows leave out the TAP group. With drivers on the clocks, every
register-to-port arc read 0.06 ns late at the slow corner, against 0.05 ns
early without them.

The final comparison, ``build/handoff/compare/ports.txt``, gives the worst
slack of each port group flat and from the view, in ``func`` and ``shift``,
at both corners, with and without the 5% derates. Its table is in
*Integration notes*, section "Liberty view against flat timing". Some lines::

    slow   func  none  axi           in   setup     9.0223    9.1079   +0.0856
    slow   func  none  blocked_edge  in   hold     -2.2512   -2.2216   +0.0296
    slow   func  none  scan          out  setup    -0.9506   -0.8042   +0.1464
    slow   func  ocv   axi           in   setup     8.6868    9.0921   +0.4053
    slow   shift none  axi           in   setup     0.2905    0.3872   +0.0967

Without derates, every port-to-register figure is within the 0.10 ns margin,
in ``func`` and in ``shift``, where the AXI4-Lite inputs came closest at
0.097 ns. Two findings stand beside it. The views carry no on-chip
variation, so under the sign-off derates the view reads input setup up to
0.42 ns and input hold up to 0.24 ns too well at the slow corner. And the
top's view gives ``core_clk`` a ``max_clock_tree_path`` of 1.618 ns at the
slow corner, under its own minimum of 3.058 ns and close to the partitions'
clock inputs (1.660 ns flat), so it appears to leave out their trees, while
the latest flop is at 3.857 ns flat.

========================  =========  =========  =========  =========
``core_clk`` insertion    Slow       Slow       Fast       Fast
(ns, flat, no derates)    first      last       first      last
========================  =========  =========  =========  =========
top's flops               3.170      3.440      1.256      1.463
partitions' clock inputs  1.660      1.754      0.712      0.756
partitions' flops         3.266      3.857      1.427      1.729
SRAM clock pins           3.264      3.460      1.418      1.515
========================  =========  =========  =========  =========

Flat timing read twice
----------------------

The first flat sessions read the parasitics before the constraints and
again after them, as the project's flat checks do. A second
``read_spef -path`` of the partition's SPEF adds to each copy's loads in
``sta``: the net driven by ``u_part3/clkbuf_1_1_0_clk_regs`` then showed
0.102 pF in the path report, where ``report_net`` gives 0.059 pF with
0.043 pF of wire. The top's own nets did not change. Read once, after the
constraints, the partitions' figures fell:

=================================================  ============  ==========
Figure, slow corner                                Read twice    Read once
=================================================  ============  ==========
latest partition flop, ``core_clk`` insertion      4.294 ns      3.857 ns
latest SRAM clock pin                              3.733 ns      3.460 ns
``scan_out`` setup, flat (view -0.804 ns)          -1.708 ns     -0.951 ns
partition's view against flat, clock input to      0.26 to       0.07 to
its sinks                                          0.51 ns       0.08 ns
=================================================  ============  ==========

The project's flat checks (``scripts/checks/flat_load.tcl``) read every
copy's SPEF with ``read_spef -path`` before and after the SDC in the same
way. The check was run here on the sign-off runs' files, ``func`` at the
slow corner only, as it stands and with its second read limited to the
top's SPEF (a copy outside the project, in ``build/handoff_flatcheck``)::

    as it stands:       RESULT func slow setup wns -2.4010 tns -428.2740 violations 503
    top read again:     RESULT func slow setup wns -2.4046 tns -389.1704 violations 434

The second variant left 314 nets without parasitics, so it is no fix, but
the worst path moved by 4 ps only: the double read does not explain the
check's miss, while its total negative slack and its insertion figure
(4.028 ns on ``closure_1b``, not run again) may be inflated. The sign-off
runs' SPEF files that the check reads carry the nominal total capacitance
at every corner (385.712 pF for the partition, 251.094 pF for the top),
while the figures above rest on the flow's extraction at 1.12 times
nominal. Neither was looked into further.

Bad inputs
----------

Each of five bad inputs made the script or one of its parts fail. The runs
of the script wrote to their own folders under ``build/handoff_faults``::

    handoff: FAIL missing input build/handoff_faults/inputs/missing/6_final.gds
    handoff: FAIL view_free_slow ended with status 1; view_free_slow: Error: ebc_partition_free_slow.sdc, 38 core_clk is a virtual clock and reaches no register; ...
    spef_spread: FAIL build/part_flow/6_final is not spread 1.12 and 0.88 about its typical corner
    Error: view.tcl, 46 2612 loaded nets have no parasitics, the first at axi_araddr[0]
    handoff: FAIL the top's view and flat timing differ beyond 0.01 ns

The first left out the partition's GDS, and the second gave the top's
database as the partition's. The third ran the spread check on the flow's
own SPEF files. The fourth ran the top's ``func`` view session at the slow
corner on its SPEF cut before the 3,000th net. The fifth set
``HANDOFF_MARGIN_NS=0.01``, which 34 groups of the ``func`` and ``shift``
views exceeded.

Not done
--------

- The views were not read by any tool other than OpenROAD and OpenSTA, and
  the GDS and LEF were copied and written, not checked against each other.
- The top's ``func`` and ``shift`` views were compared with flat timing, the
  ``shift`` views with ``core_clk`` through the phase gates on both sides, so
  the phase clocks' own edges were not checked against the view. The
  ``bist`` views, with the same arcs as the ``func`` ones, and the partition's own views
  were not compared.
- The spread check finds corners that are swapped or scaled wrongly, but
  not an extraction that is wrong at every corner alike.
- The flow's ``part-views`` and ``top-handoff`` targets, which ``make
  signoff`` still runs, keep their drivers on data inputs, ``top-handoff``
  reads the top's nominal SPEF at every corner, and both read or write the
  light typical SPEF. The top's sign-off reads the flow's partition views,
  so its hold at the partition inputs may read too well by the driver's
  delay. Flat timing is the check that covers it.
