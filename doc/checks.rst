Own checks
==========

The ``signoff`` command judges each level on its own. Four targets of the
specification need the two levels together, or a workload that the sign-off
configurations do not run, and a fifth is a rule of the top's ports. The
project checks them with its own scripts:

=========================  ===========================================  ==============================
Target                     Limit                                        Make target
=========================  ===========================================  ==============================
flat setup and hold        no negative slack, every mode, both corners  ``make check-flat-timing``
insertion delay and skew   5.1 ns and 0.8 ns (*Specification*, Clock    ``make check-insertion-skew``
                           tree budget)
hold buffer area           under 10% of the cell area                   ``make check-hold-buffer-area``
static IR drop in shift    each level's ``ir_drop_pct``                 ``make check-ir-shift``
port-to-port paths         no input reaches an output through logic     ``make check-port-paths``
                           only
=========================  ===========================================  ==============================

``make checks`` runs the first four, and ``make signoff`` runs them after the
sign-off runs of both levels. Each check prints its progress and ends with
one line, ``NAME: PASS`` or ``NAME: FAIL`` and the reason, and exits non-zero
when it fails. A missing input, a tool error or crash, a time-out, a name in
the constraints or parasitics that matches nothing, or a figure that the
script cannot read is a failure. The scripts are in ``scripts/checks`` and
write to ``build/checks/NAME``.

Inputs
------

The checks read the outputs of the sign-off runs, ``build/signoff/ebc_top``
and ``build/signoff/ebc_partition``: each level's ``layout/final.v`` and
``layout/final.odb``, and the parasitics that sign-off extracted at the slow
and fast corners (``parasitics/slow_1p08V_125C.spef`` and
``parasitics/fast_1p32V_m40C.spef``). Set ``CHECKS_FROM`` to read another folder of the
same layout.

Before the sign-off runs exist you can make stand-ins from the flow's
databases with ``make checks-standin`` and run the checks with
``CHECKS_FROM=build/checks/standin``. A stand-in has placement estimates for
its parasitics, one set for both corners, so its figures are estimates and
only show that the scripts work. ``STANDIN_PART_ODB`` and ``STANDIN_TOP_ODB``
name the databases, and ``STANDIN_TOP_SDC`` builds a stock clock tree in a top
database that has none.

Flat timing
-----------

The script runs OpenSTA (``sta``) once for each mode (``func``, ``bist``,
``shift``) and corner (slow, 1.08 V and 125 C; fast, 1.32 V and -40 C), three
sessions at a time (``CHECKS_JOBS``), each with a time-out of 30 minutes. A
session reads the kit's Liberty of the corner, the partition's netlist and the
top's, and links ``ebc_top``. It finds the copies of ``ebc_partition`` in the
top's netlist and stops unless there are exactly four. It reads the top's
SPEF, and the partition's SPEF once for each copy with ``read_spef -path``.
Sign-off writes a flat layout's SPEF with ``|`` as its divider, because its
names hold slashes, while the netlist reader escapes those slashes. The script
therefore reads a copy (under ``build/checks/NAME/inputs``) with the divider
``/`` and every slash in a name escaped.

The session then sets ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and
``::clock_tree_built`` as a sign-off session does, and sources the top's SDC
of the mode. Every clock is propagated, with on-chip variation, recovery,
removal and clock gating checks. The parasitics are read again after the
SDC, because the SDC's arrival queries fix each net's reduced model before
the loads are set.

The arcs from a register's clear pin to its output are timed as well. The
core and AXI resets are asserted on an edge of their own clock, and a register
that one of them clears can be sampled by the other domain, by the TAP or
outside the block, so those paths must meet setup and hold like any other.
This build of ``sta`` ignores a plain ``set sta_preset_clr_arcs_enabled 1``,
so the script calls ``sta::set_preset_clr_arcs_enabled`` and stops unless the
timer reports the arcs enabled. Four kinds of path through a clear pin are
treated apart, each for the reason given beside it in the script:

* A path that ends at a register cleared by the same reset is left out,
  because that register is in reset when it samples.
* The clear of the scan enable register is left out, because outside test
  mode the register is 0 before and after it.
* A core reset that clears the BIST result or done flag is bounded to one
  core period into the TAP, like the result itself.
* In ``shift`` the reset ports act directly and the tester holds them, so
  paths from them are left out. In ``func`` and ``bist`` a path from ``rst_n``
  or ``cfg_rst_n`` through a clear pin stops the session, since those ports
  must reach only their synchronizers.

The same treatment is in ``flow/top/report.tcl``, which times the flow's
databases. On the top's database of the RTL before the resets were asserted
through their synchronizers, that script stops on the last rule, with ``axi_wready`` and the AXI read
data register among the endpoints that a reset port reaches through clear
pins.

A session fails when a loaded net has no parasitics (dummy clock loads and
unused inputs drive nothing and are left out) or when setup or hold has no
constrained path at all. The check passes when setup and hold WNS are zero or
more in every mode at both corners, fast setup included. The worst paths are
in ``MODE_CORNER.setup.rpt`` and ``MODE_CORNER.hold.rpt``, and the figures in
``slack.txt``.

Note that the SDC's port budgets count from the mean clock arrival of every
register that the timer sees. Flat, that includes the partitions' registers,
so the reference pin of a port can differ from the one that the top's own
sign-off picks.

Port-to-port paths
------------------

Every port of the top is timed against a budget outside the chip, so an
input that reaches an output through logic alone would spend both budgets in
one cycle. ``scripts/checks/port_paths.sh`` loads the top's synthesized
netlist (``build/top_flow/1_synth.v``) in ``sta`` with the slow corner's
cells and the partition's slow view, traces the fan-in of every output and
fails on each input port it reaches, printing the pairs. A cell that links as
a black box fails the check, since its arcs would be missing. On the netlist
of the RTL before the AXI4-Lite readies were registered it fails with four
pairs (``axi_awvalid`` and ``axi_wvalid`` to ``axi_awready`` and
``axi_wready``). It is not run by ``make checks``, because it needs only the
synthesized netlist, but ``make signoff`` runs it.

Insertion delay and skew
------------------------

The script uses the same flat sessions, in ``func`` and ``shift`` at both
corners. The sinks are the clock pins of every edge-triggered register and
the ``A_CLK`` pin of every ``RM_IHPSG13_1P_512x64_c2_bm_bist``. At each sink
the script reads the early and late arrival of each clock's rising edge from
the timer's paths and subtracts the time of the clock edge that launched it.
The phase clocks of ``shift`` are generated clocks of ``core_clk``, so their
latency also counts from the ``core_clk`` port. The arrival at the port
includes the SDC's driving cell, and the late arrivals carry the SDC's 5%
derate.

Insertion is the latest late arrival, and skew is the spread of the late
arrivals. ``report_clock_skew`` is not used, because it reports the skew of
timing paths with their derates and uncertainty, and on this kit it read far
wider than the registers' arrivals spread. The check judges the slow corner:

* In ``func``, ``core_clk`` has an insertion of at most 5.1 ns and a skew of
  at most 0.8 ns.
* In ``shift``, each of ``shift_clk0`` to ``shift_clk3`` has a skew of at
  most 0.8 ns.

The fast corner is printed beside it. Every session must find exactly 20 SRAM
clock pins on the judged clocks and no sink without a clock. Sinks of
``cfg_clk`` and ``tck`` are printed but not judged, since the ``core_clk``
port does not reach them. ``clocks.txt`` holds the table and
``MODE_CORNER.pins`` the arrival at every sink.

Hold buffer area
----------------

The script opens each level's ``layout/final.odb`` in OpenROAD. The base is
the area of the standard cells, without macros (SRAMs, partitions) and
without cells that have no signal pin (fill, decap). A hold buffer is an
instance named ``holdN``, which is the name that ``repair_timing -hold``
gives its buffers in this OpenROAD version (the partition's tree stage
reported 174 hold buffers, and its database holds 174 instances of that
name). The chip total counts the partition four times and the top once. Each
level's share and the chip's must stay under 10%.

A buffer that an ECO adds for hold by ``insert_buffer`` must also be named
``holdN``, or this check will not count it.

IR drop in shift
----------------

This check is a second sign-off run of each level, not a script of its own.
The shift run of the testbench (``+test=shift``) puts alternating data on
every chain, and sign-off then simulates it on the final netlist, extracts
the layout and solves the grid as it does for the functional workload. An own
script could only assume the activity of the chains.

``signoff/ebc_partition_shift.toml`` and ``signoff/ebc_top_shift.toml``
include the level's own configuration, so they have the same limits and
layout, and set the power mode to ``shift``, the workload to the shift run
and a window of 1,000 ns to 10,000 ns, inside the shift. The script runs
``signoff run CONFIG --only power,ir`` at each level. A run with ``--only``
never gives SIGNOFF PASS, so the check reads the states of ``power`` and
``ir`` in the run's ``report.json`` and passes when both pass. The limits are
each level's ``ir_drop_pct`` (1.0% for the partition and 0.6% for the top, at
the workload's own power, which the specification derives from 2% at 1.25
times the power).

Left to itself, the top's run would count each partition copy at the power of
the partition's functional sign-off run. The script therefore writes
``build/checks/ir_shift/ebc_top_shift.toml``, which includes the top's shift
configuration and sets ``power.macro_mw`` of ``ebc_partition`` to the power
of the partition's shift run. The top's run comes second for that reason.

Bad-input tests
---------------

Each check has a second target that plants a fault in a copy of its input
and passes only if the check then fails for the planted reason.
``make checks-faults`` runs all four.

================================  ===========================================  ==========================
Target                            Bad input                                    Expected failure
================================  ===========================================  ==========================
``check-flat-timing-fault``       the partition's SPEF read at a hundred       setup WNS in ``func`` at
                                  times its capacitance (``*C_UNIT``)          the slow corner
``check-insertion-skew-fault``    the same SPEF                                ``core_clk`` insertion
``check-hold-buffer-area-fault``  cells of 15% of the partition's area named   the partition's share
                                  as hold buffers
``check-ir-shift-fault``          1 W more in each of the partition's five     a ``drop`` item of the
                                  SRAMs, 5 W in all                            partition's ``ir`` check
================================  ===========================================  ==========================

The two flat tests run only ``func`` at the slow corner, which is enough to
see the failure. The bad inputs are written under ``build/checks/faults``.

Hand-off views
--------------

``make handoff`` (``scripts/handoff/handoff.sh``) writes the views that
*Integration notes* lists, and checks them before it ends with
``handoff: PASS``. It runs OpenROAD and OpenSTA sessions of one thread each,
four at a time (``HANDOFF_JOBS``), each with a time-out of an hour. It fails,
and prints the reason after ``handoff: FAIL``, on any of the following:

- a missing or empty input: either level's routed database or GDS
- a session that ends with an error, crashes or times out, that prints a
  name in the constraints or parasitics that matches nothing, or that finds a
  net with an input load but no parasitics
- an extraction whose total capacitance at the slow and fast corners is not
  1.12 and 0.88 times the typical one, within 0.1%
  (``scripts/handoff/spef_spread.sh``)
- a view that was not written, or a Liberty view without setup, hold or
  clock-to-output arcs
- a hand-off SDC whose worst setup or hold slack, read back in OpenSTA on the
  hand-off netlist and slow SPEF without the sign-off helper, differs by more
  than 0.5 ps from the sign-off SDC's in the session that wrote it
- a comparison session that prints fewer figures than the others, or a path
  group of the top's ``func`` or ``shift`` view that has a path on one side
  only, or whose port-to-register slack without derates differs from flat
  timing by more than 0.10 ns (``HANDOFF_MARGIN_NS``), at the slow or fast
  corner

The comparison with flat timing and the insertion delay tables are written to
``build/handoff/compare``. Their method and figures are in *Integration
notes*. The spread check finds corners that are swapped or scaled wrongly,
but not an extraction that is wrong at every corner alike.

The script and its parts were seen to fail on five bad inputs (run
``handoff_1``). The runs of the script wrote to their own folders under
``build/handoff_faults``.

==================================================  ===========================================================
Bad input                                           Failure
==================================================  ===========================================================
the partition's GDS missing                         ``missing input .../6_final.gds`` before any session
the top's database given as the partition's         every partition session, as the constraints name a
                                                    clock port that does not exist
the flow's own SPEF, given to ``spef_spread.sh``    slow/typ 1.2544 and fast/typ 0.9856
the top's slow SPEF cut before its 3,000th net,     ``2612 loaded nets have no parasitics``
read by the top's ``func`` view session
a margin of 0.01 ns (``HANDOFF_MARGIN_NS=0.01``)    the groups beyond it, listed after the tables
==================================================  ===========================================================
