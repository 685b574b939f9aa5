top_route_6: synchronizers off the chains, port buffers and the load bus tree
==============================================================================

Three open items of the trial ``top_route_4`` were taken through the top's
flow from placement to the hand-off: the crossing items of the two
synchronizers in scan chains, the ports without a buffer, and the load bus
flops over their capacitance limit. The RTL, the partition and the floorplan
are those of ``top_route_4``. Each run was judged by a partial sign-off run
(``--only design,crossings,placement,parasitics,slack,clocks,electrical,routing``)
and the last one also by the antenna group and the project's insertion and
skew check. DRC, LVS, IR, the gate-level bench and the other own checks were
not run.

Causes read in ``top_route_4``
------------------------------

- Crossings. The floorplan stage makes every flop on a phase clock a
  ``sg13g2_sdfrbpq_1``, the stages of ``u_bist.u_start_sync`` and
  ``u_cfg_reset`` too, and the crossing check read the second stage's scan
  mux as logic between the stages::

      cfg_rst_n to u_cfg_reset.stage1: logic between stage 1 (u_cfg_reset.stage1)
      and u_cfg_reset.stage2 takes u_clock_unit.shift_enable

- Port buffers. Placement buffered only the north and south ports. The west
  and east ports (``vox_*``, ``blk_*``) never had a buffer, and the 30 that
  sign-off named were those that no hold cell or inverter happened to
  separate from logic. The scan
  stage also joined each chain's first flop to the ``scan_in`` port's own
  net, past the edge buffer, which was left driving nothing.
- Load bus. Each bit of ``ld_data``, ``ld_addr``, ``ld_mem``, the BIST bus,
  the key broadcast and ``rd_addr`` runs from one flop 2 mm along the spine
  to the four partitions. ``repair_design`` sized those flops up to
  ``sg13g2_sdfrbpq_2`` and stopped there, because the estimate put them at
  the cell's 600 fF limit (597 to 603 fF for ``ld_data[37]``, ``ld_addr[0]``
  and ``ld_data[53]`` at placement). The extraction then read up to 673 fF.
  The ECO's ``repair_design -cap_margin 30`` on the global route's estimate
  found only 12 nets over its margin, and left these flops at up to 673 fF.

Changes
-------

- ``scan.tcl``: each synchronizer stage that is a scan flop is made again as
  an ``sg13g2_dfrbpq_1`` under its own name and place, and stays off the
  chains (4 flops, recorded in *Integration notes*, section "Test mode and
  scan"). Each chain starts from the output of its ``scan_in`` edge buffer.
- ``place.tcl``: every west and east port gets a ``sg13g2_buf_4`` at the
  die's edge, an output buffered alone so that its flop keeps its own loads.
  Each bus bit that a flop sends to all four partitions gets an
  ``sg13g2_buf_8`` beside the flop and an ``sg13g2_buf_4`` in the middle of
  the spine at each side's pin pair (112 bits), and, from the third run, a
  diode at each branch buffer's input. Each port's own wire (port to buffer,
  378 nets) is set dont_touch until the shift stage.
- ``cts.tcl``: the buffer that ``repair_clock_nets`` put on tck's port wire
  is moved under the port with the tree's root.
- ``shift_repair.tcl``: the port wires are released before the global route
  stage, whose antenna repair cannot join a diode to a dont_touch net
  (``ODB-0373 Attempt to connect iterm to dont_touch net axi_araddr[0]``
  stopped the first attempt).
- ``eco.tcl``: delay cells that hold repair put on a port's own wire are
  moved behind the edge buffer, and the wires are held through the ECO's
  repairs and released before its antenna repair, which runs a second round
  with its own detailed route when the first inserted diodes (from the fourth
  run). Its detailed route takes the flow's four threads in place of eight.

Runs
----

First run (sign-off ``build/signoff/top_f1``): the synchronizer, port and bus
changes. Crossings, slack and electrical passed every item, and the load
bus's flops drove about 30 fF. The routing group found 12 TopMetal1 shorts,
now on ``scan_in[7]`` and ``tck``::

    VDD and scan_in[7] at 1770.000 378.000 um, VDD and scan_in[7] at 1890.000 362.000 um,
    VDD and tck at 2071.440 870.000 um and 9 more

The ECO's hold repair had put a delay cell on ``scan_in[7]``'s wire in the
south channel (``hold2457`` at 1944, 612 um), 200 um to the side of the port,
and ``repair_clock_nets`` had put ``wire1645`` on tck's wire in the channel.
The earlier shorts of ``scan_in[2]`` came from the same kind of cell
(``hold2429`` at 1974, 612 um). This run's route and ECO stages ran on eight
threads, as ``route.tcl`` and ``eco.tcl`` then set.

Second run (sign-off ``build/signoff/top_f2``): port wires held and tck's
wire buffer moved. The global route stage's hold repair still put delay
cells on ``scan_in[2]``, ``scan_in[3]``, ``scan_in[5]`` and ``axi_wdata[2]``
(the wires are free there, for its antenna repair), and the ECO moved them::

    eco: moved 1 delay cells and 3 diodes of scan_in[2] behind edge_buffer198398

The router ended with 0 violations and sign-off's routing group passed. The
antenna group, run on its own (``build/signoff/top_f_antenna``), found three
of the new trunk nets over the rule::

    net708 on Metal3 at ld_data_1_west707/A (ratio 303.93, at most 200.00)

Third run (sign-off ``build/signoff/top_f3``, with the antenna group): a
diode at each branch buffer. Every item of the groups above passed, and the
antenna group found one trunk over the rule, where the router joined the
diode to the trunk above Metal3, so the Metal3 run still reaches the gate
alone::

    net729 on Metal3 at ld_data_26_east727/A (ratio 411.23, at most 200.00)

Fourth run (sign-off ``build/signoff/top_f``, with the antenna group): the
ECO stage alone again, with a second round of antenna repair and detailed
route. The router ended with 0 violations and every item of the nine groups
passed::

    PASS  antenna      1 of 1 items passed, 22 s
    PASS  clocks       42 of 42 items passed, 135 s

The project's insertion and skew check ran on the third and fourth runs'
extractions, with the partition's extraction from a sign-off run of its
parasitics group
(``build/signoff/part_f``, on the partition flow's database of
``part_route_4``)::

    func   slow  core_clk     15231     20          4.122    0.721      yes
    shift  slow  shift_clk0    3824      5          4.122    0.655      yes
    insertion_skew: PASS

The fourth run's figures are those of the third, except cell area (133,952
um2), hold in func and bist (0.031 ns) and the antenna group (pass), and the
check gave the same skew and insertion. The second to fourth runs' stages
ran on four cores (``taskset``), because ``route.tcl`` still asks for eight
threads.

Results
-------

Slow corner unless stated. The figures of ``top_route_4`` are from its
partial sign-off run and its run of the insertion and skew check.

==============================  ======================  ======================  ======================  ======================
Figure                          ``top_route_4``         first run               second run              third run
==============================  ======================  ======================  ======================  ======================
Crossings                       2 items fail            pass                    pass                    pass
Pins over capacitance           10 (673.3 fF)           0 (211.5 fF worst)      0 (199.6 fF worst)      0 (204.5 fF worst)
Ports without a buffer          30                      0                       0                       0
TopMetal1 shorts                8 (scan_in[2])          12 (scan_in[7], tck)    0                       0
Router violations after ECO     8                       12                      0                       0
Setup, func (internal)          0.578 ns                0.603 ns                0.651 ns                0.619 ns
Output setup, func              -0.004 ns               0.085 ns                0.074 ns                0.031 ns
Setup, shift                    met                     0.603 ns                0.651 ns                0.619 ns
Hold, fast, every mode          0.006 ns                0.027 ns                0.036 ns                0.026 ns
Clock slew, typical             141.8 ps                124.6 ps                145.6 ps                125.0 ps
Skew, core_clk (own check)      0.730 ns                not run                 not run                 0.721 ns
Insertion, core_clk             4.108 ns                not run                 not run                 4.122 ns
Cell area of the top            130,252 um2             133,146 um2             132,698 um2             133,946 um2
Antenna group                   pass                    not run                 3 nets                  1 net (0 after the ECO's second round)
==============================  ======================  ======================  ======================  ======================

The groups that failed in the first and second runs failed only on their
``signoff/pending`` rows, under which nothing fails any more (``nothing fails
under the pending row ebc_top:crossings: remove the row``, and alike for
slack, electrical and, from the second run, routing). Those rows are not
changed here, so ``signoff/pending`` still describes ``top_route_4``.

Left open: the global route stage still puts hold
cells on port wires (the ECO moves them), because the wires must be free
there for its antenna repair. DRC, LVS, IR, power and the gate-level bench
were not run on these databases.
