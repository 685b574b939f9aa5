Top route with the ports straight over the partitions
=====================================================

This pass found why the top's global route of ``top_route_2`` left 13,107
overflows and its detailed route 6,524 violations, fixed each cause in the
flow, and took the top through every stage to a whole sign-off run. The
causes were found on the views of the partition at commit ``9f6b29d``. The
final pass ran on the RTL of the review changes (commit ``eda9a3f``, with the
partition of ``part_route_4``) and the flow of commit ``6f6f98f``. Each cause
below was read from the router's own reports.

Global route
------------

The congestion report of ``top_route_2`` put 11,081 of the overflows on
Metal5 over the partitions, on the nets of the north and south ports. Their
guides stepped sideways across a partition, one gcell at a time::

    guide TopMetal1 1612800 2534400 1620000 2608200
    guide Metal5 1612800 2534400 1692000 2541600
    guide TopMetal1 1684800 2527200 1692000 2541600
    guide Metal5 1684800 2527200 1965600 2534400

Three causes were found, one after the other.

* Cells in the channels. The placer put 322 of the top's cells in the 40 um
  channels, most of them near the north ports (AXI and load logic), so their
  port nets ran along the die's edge to reach them. A soft blockage over the
  channels, with buffers at the partitions' pins on port nets, took the
  overflow to 8,868, but the cells stayed: global placement ignores a soft
  blockage and the legalizer fills it.
* TopMetal1 halved over the partitions. The gcell grid that the router saved
  showed two of the three TopMetal1 tracks in each gcell over a partition
  taken before any net was routed::

      y 2016000: 2/3 2/3 2/3 3/3 3/4 3/3 3/3 2/3 3/3 2/3 3/4 2/3

  The router halves a layer whose via is wider than 0.8 of its pitch
  wherever a block obstructs the layer below it, and the abstract obstructs
  Metal5. One free track a column left no slack, so one net stepping into
  another port's column pushed that net sideways in turn. The abstract at
  the top now has no Metal5 obstruction, and the floorplan blocks Metal5 over
  each partition with a routing obstruction of the top's own, which the
  router does not halve above. TopMetal1 resources rose from 211,003 to
  553,361 and overflow fell to 1,501. Closing TopMetal1 over the partitions'
  supply straps by region adjustments changed nothing, because the router
  already counts a block's pins, and was taken out again.
* Channels and ports. The channels' rows are now removed, except in the
  south channel, which keeps its rows under a blockage for the clock's
  repeaters. TAP and scan ports take the free track nearest the mean x of
  the partition pins on their net (in name order, partition 0's outputs had
  reached ports over partition 1), the AXI and load handshakes sit between
  the halves of their buses, and every north and south port has a buffer at
  the spine edge straight below it. Overflow fell to 3, and to 0 in the
  final pass.

A taller spine (240 um for 180 um) was also tried on its own, since the
spine's Metal3 rows between the partitions ran at 90% of their tracks. It
changed the overflow by 2%, but is kept, because the port buffers and every
repair buffer are placed in it now.

Repair and antenna repair are back in the stage. The incremental route after
repair stopped with GRT-0232 on the overflow that the first route left, so
every net is routed again, and ``repair_antennas`` stopped the same way, so
antennas are repaired after the detailed route, as in the partition.

Clock tree
----------

Each partition's clock gate (``sg13g2_lgcp_1``, the kit's only size) drove
the wire to the partition's clk pin, 0.29 pF, with 1.8 ns of slew. A
``sg13g2_buf_16`` beside each gate now drives it. The root's wire from the
``core_clk`` port up the south channel took 1.2 ns to the tree's root, and
two fixed repeaters now split it. The tree builder then balanced the flop
groups only coarsely (group 0 at 3.24 ns against the partitions at 4.1 ns),
so each early branch is delayed at its gate or mux input to the latest
branch. Estimated insertion from the ``core_clk`` port at the slow corner:

=============================  ================  ==================
Sinks                          ``top_route_2``   this pass
=============================  ================  ==================
partitions' flops (view path)  5.47 to 5.58 ns   4.54 to 4.69 ns
flop groups 0 to 3             5.46 to 5.81 ns   4.53 to 4.94 ns
AXI domain                     5.59 to 5.87 ns   4.63 to 4.66 ns
=============================  ================  ==================

Detailed route and repair
-------------------------

With the global route at 0 overflows, the detailed route ended at 0
violations in about five minutes, where ``top_route_2`` was cut off after
ten passes. Two faults showed up on the way and were fixed:

* tck's root buffer went to the south channel, the rows nearest the port,
  and the port's wire ran along the die's edge to it across two partition
  straps (two TopMetal1 shorts). The clock stage now moves it under the port.
  A buffer at the spine edge in place of the tree was tried first, and left
  tck's 62 flops on that one buffer (347 ps of clock slew).
* Antenna repair with jumpers stopped with GRT-0232, because a jumper climbs
  to TopMetal2, where the router has no capacity. The nets it had ripped up
  stayed unrouted, and sign-off found 21 opens. The top now repairs with
  diodes only.

A repair stage on the extracted wires (``flow/top/eco.tcl``, new) repairs
setup and hold, routes every net again, repairs slew, capacitance and hold
on the new global route and routes in detail. On its extraction before the
repair, the routed top had +0.173 ns of setup and -0.100 ns of hold.

Results
-------

The final pass (``build/top_flow``):

========================  =================  =================
Figure                    ``top_route_2``    this pass
========================  =================  =================
global route overflow     13,107             0
router violations         6,524 (cut off)    8
antenna nets              160                0
insertion, flow's final   5.39 to 6.7 ns     3.81 to 4.47 ns
setup, flow's final       -1.208 ns (tree)   +0.123 ns
hold, flow's final        +0.054 ns (tree)   -0.048 ns
die                       3,923 x 2,608 um   3,923 x 2,669 um
========================  =================  =================

The eight violations are TopMetal1 shorts of one net, ``scan_in[2]``, which
the repair stage's new global route ran sideways over partition 1, across
two of its supply straps and five port wires. They are what the top's
sign-off run holds against routing, DRC and LVS.

Sign-off
--------

The top's whole sign-off run (``build/signoff/ebc_top``, recorded in
``runs/signoff.csv``) gave, group by group:

* lock, size, design, placement, grid, corners, constrained, exceptions,
  sdc, bench, macros, coverage and mutants pass.
* parasitics, antenna, power, equiv and rtl failed only because their rows
  in ``signoff/pending`` were stale when the run started (``nothing fails
  under the pending row``). structure was open on by-design constant
  outputs and unread inputs, which are now listed under ``[[allow]]`` with
  their reasons. A second run of those groups alone on the committed
  configuration (``build/signoff/top_groups``) passed all of them.
* slack: func and bist meet setup at the slow corner (+0.063 ns); hold
  -0.084 ns at the fast corner from ``scan_in[3]`` into a counter's scan
  input; in shift, setup -0.309 ns from ``u_clock_unit.shift_enable`` to
  the partition gates and output hold -0.090 ns at ``blk_data``.
* clocks: nine clock pins over 150 ps of slew at the typical corner (worst
  220 ps).
* electrical: 13 pins over their capacitance limit, the load bus's flops
  among them (683 fF against 600).
* crossings: two synchronizer first stages feed the next flop of a scan
  chain.
* ir: VSS drops 0.97% against the top's share of 0.6%.
* gatesim: every run passes on the routed netlist but
  ``+test=bist,scan_capture``, whose capture test counts a counter's clock
  edges while the chains shift; on the stitched netlist the shift moves chain
  data through that counter. The BIST part of that run passed (9,755
  cycles).
* routing and lvs: the eight shorts of ``scan_in[2]``.
* drc: the main decks found no marker. Of the kit's extra decks, which the
  run takes in for a level of under 10,000 cells, five ended and one of
  them found 20 Metal2 area markers (M2.d) where the top's wires end on the
  north partitions' pins; the last (``extra4``) had run for two hours,
  single-threaded, when this record was written, so the run has no verdict
  yet. Whether the
  partitions' own pin shapes would cover those 20 stubs in the merged
  layout was not checked.

The project's own checks on these outputs: the scan flush, the four-state
reset, the hold-buffer area (1.58% of the chip's cell area) and the shift IR
drop (0.535% at the top) pass. Flat timing fails (-6.350 ns in func, from the
clear-to-output arcs of R14 into the hash SRAMs' address pins, which the
script's same-domain exclusion does not reach), and so does skew (1.376 ns on
``core_clk``, with insertion at most 4.681 ns against 5.1 ns).
