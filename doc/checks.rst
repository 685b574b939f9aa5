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
antenna, stricter reading  no gate over the cumulative ratio of 200,    ``make check-antenna-part``,
                           a diffusion counted from the layer that      ``make check-antenna-top``
                           joins it
register equivalence,      every register's next state, every output    ``make check-equiv-top``
top (stand-in)             and every partition input of the final
                           netlist equal the synthesized netlist's,
                           with ``scan_en`` = 0
latch-up rules ``LU.c``    no marker of either rule of the kit's        ``make check-latchup-top``
and ``LU.c1``, top, in     extra deck in the chip's GDS
windows
=========================  ===========================================  ==============================

``make checks`` runs the first four. ``make signoff`` runs them on the top's
extraction from ``signoff run --only parasitics`` (in
``build/signoff/ebc_top_extract``, the same netlist and SPEF that the whole run
writes) and the partition's whole run, beside the top's whole run. Each check prints its progress and ends with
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
same layout, or ``CHECKS_TOP`` and ``CHECKS_PART`` for one level's folder
(``make signoff`` sets ``CHECKS_TOP``, and ``TOP_NETLIST`` for the
simulations, to ``build/signoff/ebc_top_extract``).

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

Latch-up rules at the top in windows
------------------------------------

Sign-off's ``drc`` runs the kit's extra deck at the top flat, one part a
core, over the whole die. Its part with the latch-up rules ``LU.c`` and
``LU.c1`` is the longest: 12,399 s in release 2.0's closing run, and over
5 h 20 min in release 1.1's runs, where it never ended. Each rule grows the
contacts of every abutted well tie by 6 um in steps of 0.21 um inside the
active area, and the cells' tie strips join each row into one polygon up to
the die's width. This check reads the same two rules in windows in about
half an hour, so that a closing run has a reading of them even when the
deck reaches its time-out.

``scripts/checks/latchup_check.py`` reads the kit's ``sg13g2_maximal.drc``
from ``$PDK_ROOT`` at each run and writes a deck that holds the kit's header
and helper methods, the layer sources and derived layers that the two rules
read, and the two rule blocks, all as the kit gives them. It fails if a rule
block, a layer or the deck's completion line is missing, or if a layer it
needs is assigned twice. It then cuts the chip's GDS into windows of
400 um with a border of 20 um, runs the deck flat on each window
(``LATCHUP_JOBS`` KLayout processes side by side, 4 by default), and keeps
each marker in the window whose core holds its lower-left corner. A window
fails on a time-out, a KLayout error, a missing completion line or an
unreadable report, and also when an active area that the window's top or
bottom edge cuts reaches its core, or when a kept marker runs to the
window's edge. The check fails on any marker, and writes them to
``build/checks/latchup/ebc_top/markers.txt``.

The windows are exact at their top and bottom edges, since no active area
of the chip is taller than 17.63 um. They are not exact at their left and
right edges, which cut the rows' tie strips: a strip cut there is judged
from the contacts inside the window and its border only. Every cell of the
chip's layout has contacts on both of its tie strips, which makes a wrong
result at a cut unlikely, but the check does not prove it. On a window of 440 x 440 um of the spine and
on one of 100 x 100 um, the derived deck and the kit's whole extra deck gave
the same result (no marker), and on the planted window below the same two
polygons.

``make check-latchup-top-fault`` runs the check on a copy of the chip's GDS
with three devices below and to the left of the layout: a PMOS whose N-well
tie runs 9 um past its only contact, an NMOS whose substrate tie does the
same, and a PMOS whose 4 um tie keeps within the rule. It passes only if the
check fails with markers of both rules.

Register equivalence at the top (stand-in)
------------------------------------------

This check stands beside one item of sign-off's own check, ``equiv``
``registers`` at the top. In whole runs of release 1.1's top configuration
sign-off 1.6d reported "803 of 880 registers' next states differ", exactly
the top's scan flops, while every run of the same netlists that left some
groups out proved all of them (``runs/release_1_1.rst``). That configuration
held only the ``scan_en`` port, and the scan flops take their enable from a
register. The top's configuration now also holds their ``SCE`` pins at 0
under ``[[inserted]]``, and the recorded whole run of release 2.0's top
closing run passed the item, 881 of 881 (``runs/release_2_0.rst``). The
check still runs in the top's closing run beside it, and covers the same
claim and no more.

``scripts/checks/equiv_top.sh`` reads the synthesized netlist
(``EQUIV_SYNTH``, by default ``build/top_flow/1_synth.v``) and the final
netlist (``layout/final.v`` of the top's extraction) in Yosys, with cell
models from the slow corner's Liberty functions, the clock gate's model from
``tb/models/ebc_kit_cells.v`` and the partition as a black box from its slow
view. Both netlists are flattened. Yosys names each register's output after
the register's instance (``NAME.IQ``), so once every other internal wire is
hidden, ``equiv_make`` pairs the registers, latches, ports and partition
instances by name, and ``equiv_simple`` proves each pair from its fan-in,
with every other pair as a cut point: a register's next state, an output,
or a partition input. ``scan_en`` is held at 0 in both, as the
configuration's ``[[inserted]]`` hold does, and ``scan_out`` is not
compared, since synthesis ties it low.

The top's scan flops take their enable from a register, the clock unit's
``shift_enable``, not from the port, so holding the port alone leaves their
scan inputs free. The check first proves, in each netlist, that this
register holds 0 in functional mode: it resets to 0, and with ``scan_en`` = 0
and its own output 0 its next state is 0 (``sat -seq 1 -prove``, the
partitions' outputs left free). The main proof then ties its output to 0 on
both sides. It fails unless both hold proofs succeed, the number of register
pairs equals the number of registers in each netlist (the two netlists must
have the same register names), and ``equiv_status`` reports no unproven
pair. It does not compare the registers' clocks and resets (sign-off's items
``clocks`` and ``resets``, which pass in the whole runs) or anything inside
the partitions, whose own sign-off proves them. It takes about 20 seconds.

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
without cells that have no signal pin (fill, decap). A hold cell is an
instance named ``holdN`` or ``fix_holdN``. ``repair_timing -hold`` and the
partition's repair stage give the first name, and the partition's post-repair
stage gives the second to its delay cells. The chip total counts the
partition four times and the top once. Each level's share and the chip's must
stay under 10%.

A cell that a flow stage or an ECO adds for hold by ``insert_buffer`` must be
named in one of these two ways, or this check will not count it. The bad
input renames cells of 15% of the partition's area, every other one to each
name, so a check that counted only one name would read about 7.5% and pass.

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

Stricter antenna reading
------------------------

The kit's antenna deck counts a gate as protected once any diffusion of more
than 0.16 um2 is on its net, at whatever layer the wires reach it, and
sign-off's ``antenna`` group reads the LEF's antenna values the same way. A
gate whose net reaches its driver only on a high layer is then taken as
protected while the lower layers are made. ``scripts/checks/antenna_strict.sh``
derives a stricter copy of the kit's deck at run time (none is committed):
the diffusion counts only at the layers from which the wires join it, and
each gate's cumulative metal area is held to the kit's Ant.b ratio of 200
("SG13G2 Layout Rules", section 7.1). The script refuses a kit deck that the
derivation no longer matches, runs the copy with KLayout on the level's GDS
(``ANTENNA_THREADS``, 2 by default), and fails on any marker, on a report
without the Ant.b categories and on any deck error. ``make check-antenna-part``
reads the partition's GDS (``build/part_flow/6_final.gds``) and
``make check-antenna-top`` the chip's (``build/top_flow/6_final.gds``). Both
write to ``build/checks/antenna``.

The bad input of each reading is a copy of the level's GDS with one gate that
no diffusion protects, which ``scripts/checks/antenna_plant.py`` draws 100 um
below and left of the layout. An Activ rectangle is crossed by a GatPoly strip
(a gate of 0.13 x 1 um), a Cont lands on the poly outside the Activ, and a
Metal1 plate of 60 x 60 um covers the Cont, so the gate's cumulative Metal1
ratio is about 27,700. On a layout of one kit inverter with this gate, the
stricter deck on one thread reported one marker in each of the seven Ant.b
rules (Ant.b_Metal1 to Ant.b_TopMetal2, ratio 27,692) and none without it.

Bad-input tests
---------------

Each check has a second target that plants a fault in a copy of its input
and passes only if the check then fails for the planted reason.
``make checks-faults`` runs the first four.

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
``check-antenna-fault``           the partition's GDS with the planted gate    markers in the ``Ant.b``
                                                                               rules
``check-antenna-top-fault``       the chip's GDS with the planted gate         markers in the ``Ant.b``
                                                                               rules
``check-equiv-top-fault``         the final netlist with ``u_axi.axi_bvalid``  an unproven pair at
                                  fed from its own output; and with            ``axi_bvalid``; the
                                  ``shift_enable`` fed from 1                  enable's hold not proved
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
- a comparison session that prints fewer figures than the others, or a port
  group of the top's ``func`` or ``shift`` view, input or output, that has a
  path on one side only, that reads better than flat timing with sign-off's
  derates by any amount, that differs from it by more than 0.10 ns either way
  (``HANDOFF_MARGIN_NS``), or whose inputs without the derates read better
  than flat by more than that, at the slow, typical or fast corner
  (``scripts/handoff/judge.sh``)
- a ``bist`` view, or its min view, that differs from the ``func`` one in
  more than the library name
- a residual missing for a group, or a port in no group, when the port
  offsets are applied (``flow/handoff/offset.tcl``)
- a ``core_clk`` clock tree arc of the top's views that differs from the flat
  insertion to the flops and SRAM clock pins by more than 0.01 ns, or a
  minimum above its maximum, at the slow, typical or fast corner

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

The top's views are written twice. The first pass measures each port
group's residual against flat timing with the derates, and the offset step
moves the group's input constraints and output arcs by the residual and a
guard of 0.015 ns, writing each view with a min view for output hold
(*Integration notes*). The judge then runs again on the moved views.
``make handoff-optimistic`` (``scripts/handoff/handoff_optimistic.sh``)
judges the views of the first pass, as ``handoff_2`` delivered them, and
passes only if some group reads better than flat timing. In ``handoff_3``
it found 68 checks in 12 input and output groups (``runs/handoff_3.rst``).

``make handoff-bad`` (``scripts/handoff/handoff_bad.sh``) judges the top's
views as the tool wrote them, before the derates are folded in and the tree
arcs are written, which is how release 1.0 delivered them. It passes only if
both checks above fail. In ``handoff_2`` they failed on 28 input groups (up
to 0.413 ns) and 15 tree arcs (``runs/handoff_2.rst``).

Release package
---------------

The partition is released as version 2.0. ``make release-partition``
(``scripts/release/pack.sh``) writes its package at the end of the
partition's closing run, from the files that
``release/ebc_partition/2.0/contents.txt`` lists:

===========================  ==============================================================  ======================
Written by                   Build files                                                     Placed
===========================  ==============================================================  ======================
``make top-views``           ``build/top_flow/views/ebc_partition.lef`` and                  committed under
                             ``ebc_partition_{slow,typ,fast}.lib``                           their names
the partition's flow         ``build/part_flow/1_synth.v``, ``6_final.odb`` and              release store
                             ``6_final.gds``
the recorded sign-off run    ``build/signoff/ebc_partition/layout/final.v``,                 release store
                             ``final.odb`` and ``parasitics/*.spef`` (three corners)
the recorded sign-off run    ``build/signoff/ebc_partition/report.json``                     ``report_record.json``
the release run              ``build/signoff/release_partition/report.json``                 ``report_release.json``
===========================  ==============================================================  ======================

The committed files and the manifest (``MANIFEST.tsv``, every file with its
MD5 sum and content digest) are written to ``build/release/ebc_partition/2.0``
and belong in ``release/ebc_partition/2.0``. The stored files go to
``ebc_partition/2.0`` in the release store (``RELEASE_STORE``,
``/var/cache/ebc/release`` by default), outside the checkout.

The package is held to the committed one. It fails, and prints the reason
after ``pack: FAIL``, on a file of ``contents.txt`` missing from the build, a
file whose content digest differs from the committed manifest's
(``scripts/release/compare.sh``, which leaves out the GDS headers' times and
the SPEF date line), a file on one side only, or a missing committed
manifest. The store is replaced only when the comparison passes. The first
package of a release has no manifest to be held to, so you write it with
``make signoff-partition PACK_FIRST=1`` (or ``make release-partition
PACK_FIRST=1``) and commit it. Without ``PACK_FIRST=1`` a missing manifest
is a failure.

``make restore-partition`` (``scripts/release/restore.sh``) checks every
file's MD5 sum against the committed manifest before it copies any into
``build/``, and fails on a missing store, file or sum. ``make release-fault``
passes only if the comparison fails on a manifest with one stored file's
digest changed and the restore fails on one with a view's MD5 sum changed
(``runs/release_1_1.rst``). With ``PACK_FIRST=1`` it damages the manifest
just written in ``build/release`` in place of the committed one.

Hand-off simulations
--------------------

Chip integration receives the memory BIST and shift-mode simulation results
with the views. Three targets make them from the sign-off runs' netlists
(``PART_NETLIST`` and ``TOP_NETLIST``, by default each level's
``layout/final.v``), and ``make handoff-sims`` runs all three. Each script
prints its progress, ends with ``NAME: PASS`` or ``NAME: FAIL`` and the
reason, and exits non-zero when it fails. A missing tool, netlist, database
or SDF, a failed build, a time-out, a simulation that ends without its verdict
line and an unknown run name are failures. The outputs are under
``build/sim``.

Memory BIST
^^^^^^^^^^^

``make bist-handoff`` runs ``tb/handoff/bist_handoff_tb.sv`` three ways: on
the RTL, on the routed netlists with the kit's SRAM model, and on the routed
netlists with the fault-injecting SRAM model of ``tb/models``. The routed
runs link the top's netlist over the partition's, so all four copies of the
partition are its routed netlist. They are zero-delay Verilator builds with
cell models that Yosys writes from the kit's Liberty functions, as in the
scan flush. The testbench works at the ports as a tester would:

#. It resets every domain, reads IDCODE and checks over AXI4-Lite that
   ``STATUS.idle`` is set and ``STATUS.load_active`` clear.
#. It loads ``BIST_START``, shifts a 1 and passes Update-DR, and notes the
   core cycle of the falling ``tck`` edge that leaves Update-DR.
#. It reads ``BIST_STATUS``, which must be 0 while the march runs.
#. It polls the ``BIST`` register until done and takes the cycles from
   Update-DR to the read that shows done. More than 10,000 fails.
#. It reads ``BIST_STATUS`` until done and prints each SRAM's flag (bit
   ``5p + m`` of the fail flags: partition ``p``, memory ``m``, 0 for the
   hash SRAM and 1 to 4 for banks 0 to 3). ``BIST_STATUS`` and the ``BIST``
   register must agree, the start must not read refused, and the pass bit
   and every flag must be as expected (all clear unless ``+expect_flag``
   names one).

It also counts, at each partition's pins, the cycles with ``bist_mode`` high
and the march operations (``bist_valid``) and writes, and fails unless each
partition receives the 9,728 operations of the march. The fault runs plant
one fault of each class in a different SRAM and expect that SRAM's flag alone:
stuck-at 0 and 1, transition up and down, inversion coupling between rows,
two addresses on one row, and a fall of one bit that forces its neighbour to
0. The full fault list of the BIST fault testbench (``make bist-faults``)
runs on the RTL only.

Scan patterns
^^^^^^^^^^^^^

``make shift-sdf`` writes the SDF of the flat layout in ``shift`` at the slow
and fast corners (``build/sim/sdf/shift_slow.sdf`` and ``shift_fast.sdf``).
It uses the sessions of the flat timing check, with the same netlists,
parasitics and constraints, and calls OpenSTA's ``write_sdf`` in each. Cell
and wire delays are written as triples of minimum, typical and maximum, since
Icarus takes no value from a triple whose typical value is empty, and Icarus
simulates the typical one.

``make scan-pattern`` then runs ``tb/handoff/scan_pattern_tb.sv`` on the top,
whose 72 chains include the 64 of the four partition copies:

#. It traces every chain of each routed database (``final.odb``) from its
   ``scan_in`` port through buffers and delay cells to its ``scan_out`` port
   and writes each chain's length and first and last flop. Every scan flop
   must be in a chain.
#. It runs the tester's sequence zero-delay in Verilator: ``test_mode`` high,
   ``rst_n`` and ``cfg_rst_n`` low for four cycles, two wraps with
   ``scan_en`` low, then three shift periods of 256 shifts with ``scan_en``
   changed only in cycles with ``scan_phase`` at 0, and one capture after
   each of the first two. The responses of both loads are unloaded while the
   next load shifts in. The resets fall from high 1 ns into the run, because
   the two-state cell models clear a flop on the reset's edge. The same build
   then runs five more times with every flop and SRAM word starting at ones
   and at random values (seeds 1 to 4), and each of these runs must pass.
#. It runs the same sequence in Icarus with the kit's cell and SRAM models
   and each corner's SDF, the two corners side by side.

Each chain's ``scan_in`` bit changes at the falling edge after its shift, and
its ``scan_out`` is strobed 0.68 ns before the chain's next edge. After a
shift that is the fourth core edge. After a capture, which falls on a wrap,
the chains of phase ``q`` shift again at the ``(q + 1)``-th core edge, so
their captured bit is strobed before it.
``scan_phase`` is strobed in every cycle and must count up by one from 0.
In each run, the shortest length from 1 to 248 that returns all three loads
bit for bit is the chain's length, and it must equal the traced length, so
an unknown bit in a load fails. A response bit is counted as captured when
it differs from what the load left in its flop, and a run in which no bit
differs fails, because then no capture took place. In Icarus a response bit
is unknown where the capture takes state that no load sets, such as the
SRAMs' unwritten contents. Such bits are counted and left out of the
comparison, and so are the unknown bits that the first load unloads from the
state after reset. Every known response bit must equal the zero-delay run's.

A response bit that differs between the six zero-delay runs depends on the
start state and is left out as well. Such bits exist because the SRAMs are
read and written on the shift clock while their BIST and load registers,
which are scan flops, shift. In the first load some of those registers
(``sram_bist_addr`` and the load port's address and word have no reset) still
hold their start value, and a read register can then capture a word that
the loads do not set. Icarus does not always show such a bit as unknown.
Its model drops a write whose address has an unknown bit, so a later read of
the same row returns the older, known word. The count of these bits is
printed for each run.

Icarus needs the SDF rewritten, which ``scripts/sim/sdf_for_icarus.py`` does
for each run:

* Each wire's delay is folded into a cell's arcs. A load whose cell has
  arcs from that pin only (a buffer, inverter or delay cell, which every
  clock tree buffer is) takes its own wire's delay into its own arcs, which
  is exact. The driver's arcs take the mean of its other loads' wires, and
  a load with no arc (an antenna diode) is left out. A sum below zero is
  written as zero and counted. A run with Icarus's own wire delays
  (``-ginterconnect``) had not finished after 27 minutes, when it was
  stopped, and Icarus cannot place a wire delay whose driver and load lie on
  different sides of a partition's boundary (1,284 wires at each corner).
  The script prints the widest spread between the loads folded at one
  driver, which is the error of this step, and the wire delays from input
  ports, which are left out. Until ``closure_4`` every wire was folded at its
  driver with the mean of all its loads; on ``closure_4a`` that moved whole
  clock subtrees by up to half of 0.259 ns (the fast corner's widest spread,
  four buffers of one partition clock net), and the fast run lost three
  flops of shift in chains 0 and 15 of every partition, where flat timing
  (``shift``, fast corner) gives every scan input of chain 0 at least
  0.117 ns of hold. Folded as now, the widest spread is
  0.131 ns, on data nets; on clock nets it is 0.007 ns.
* The SRAM cells are left out, because Icarus cannot annotate a path to one
  bit of a bus, and a parse error there ends the annotation of the rest of
  the file. The SRAM model keeps its own clock-to-output delay of 1.0 ns.
* Timing checks are left out, since Icarus does not run them, and so is the
  header's voltage, process and temperature.
* Icarus splits an instance name at an escaped dot, so the dots inside
  escaped names read ``/``, in the SDF and in copies of both netlists. The
  script checks that no two names of a netlist become one.

Any line that Icarus then refuses fails the run. Annotating the 130,000
cells takes Icarus about ten minutes, and the two corners run side by side.
For a shorter run, ``scripts/sim/scan_pattern.sh PART TOP zero`` traces the
chains and runs the zero-delay sequence alone, in about four minutes, most
of it Verilator's build.

Bad inputs
^^^^^^^^^^

==========================  ==========================================  ===================================
Target                      Bad input                                   Expected failure
==========================  ==========================================  ===================================
``bist-handoff-bad``        bit 5 of row 17 stuck at 0 in bank SRAM 1   that SRAM's flag (12) alone, on the
                            of ``u_part2``, on the routed netlists      routed run as handed over
``scan-pattern-bad``        one leaf clock buffer of ``u_part1``        the fast run, in chains of
                            (``clkbuf_leaf_100_clk_regs``) given 6 ns   partition 1 (port bits 24 to 39)
                            in the fast corner's SDF                    and no others
==========================  ==========================================  ===================================
