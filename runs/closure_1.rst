closure_1: the reset, port, grid and repair fixes together
==========================================================

Both levels were built again from synthesis with every fix of this round,
first as ``closure_1a`` and then, after two misses of the partition's
sign-off were fixed in its ECO stage, as ``closure_1b``. The partition of
``closure_1b`` had a whole sign-off run, recorded in ``runs/signoff.csv``. The
top had a sign-off run of every group but DRC, whose extra decks take over
four hours on this top (``signoff_2``), and the project's own checks. The
changes in each level are recorded in ``part_route_5``, ``top_route_5`` and
``top_route_6``; this record gives what they did together.

What changed
------------

RTL, each change after the freeze naming its report line:

- The partition's port data registers (key, load row and word, BIST row and
  background) have no reset, since each access is stopped by its reset
  enable.
- Each partition registers ``rst_n`` once in its own reset stage, which
  drives every clear pin, with the test bypass of the top's synchronizers.
  The flat timing check of ``signoff_1`` had spent 6.6 ns of the period in
  the reset wiring from the top's synchronizer to the partitions' clears.
- The AXI4-Lite readies and responses come from registers, and the slave
  reads the core through an unreset copy on ``core_clk``.

Flow:

- Partition: the reset stage's tree is built by placement (30
  ``sg13g2_buf_8`` leaves under 4 ``sg13g2_buf_16``), and every stage times
  the clear arcs, so repair sees the clear paths into the SRAMs. The repair
  stage is an ECO on the routed database. Its scan inputs are buffered after
  stitching.
- Top: the two stripe sets and TopMetal1 slots of ``top_route_5``, the
  synchronizers off the chains, the port buffers and bus trees of
  ``top_route_6``, and a 0.25 ns hold margin on the DMA inputs for the flat
  check's port reference.
- Testbench: ``scan_capture`` judged at the ports, the clock and reset probes
  in CI, and resets held across the exit from test mode in ``+test=shift``.

Causes found on the way
-----------------------

With the clear arcs timed, the partition's placement first ended at
-1.795 ns and TNS -1,620 ns: ``repair_design`` buffered the reset stage's net
of 3,519 clear pins with chains of ``sg13g2_buf_1`` about 4 ns deep, and
``repair_timing`` stopped after 1,200 iterations. The tree by placement
brought the placed partition to -0.474 ns (the documented ``rd_addr``
exception path). Two paths that only exist in test mode, from ``rst_n`` and
``test_mode`` through the bypass, were left out of the flow's clear timing
for the reason written in ``flow/partition/load.tcl``.

``closure_1a``'s partition failed sign-off on two new items::

    fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], ...
    fail slew/func/typ_1p20V_25C: 369.16 ps (at most 150), u_bank_read1/read_data[58]$_DFF_PN0_/CLK; 2 of 3622 pins over

A chain's ``scan_out`` joins its last flop's output net, and the tree had
hung two flops on an upper level's net 290 um away. The ECO now buffers
such output ports and such clock pins (14 ports, 2 pins in ``closure_1b``).

``closure_1a``'s top missed setup by -0.775 ns at ``vox_data[30]``: the
flow's hold margin of 0.35 ns on every ``core_clk`` input had put three
``sg13g2_dlygate4sd3_1`` into the voxel logic. The margin is now 0.25 ns on
the DMA inputs only, where the flat check had found the hold miss. Its
gate-level bench failed ``+test=shift``: the core ran two cycles on the
chains' data before the synchronizers asserted the reset, and the readout
sent a beat. The test now holds the resets across the exit from test mode, as
``doc/interface.rst`` tells a tester to.

Results
-------

=============================  ===============  ===============  ================
Figure                         ``signoff_1``    ``closure_1a``   ``closure_1b``
=============================  ===============  ===============  ================
Partition verdict              OPEN             FAIL (2 items)   PASS, 29 checks
Partition setup / hold         +0.012 / -0.004  +0.247 / +0.062  +0.216 / +0.084
Top setup, worst mode          -0.309 ns        -0.848 ns        +0.363 ns
Top hold, worst mode           -0.090 ns        +0.043 ns        +0.084 ns
Top capacitance, port buffers  13, 19           met              met
Top slew                       met              met              4 pins, 2.687 ns
Crossings, clocks, IR, LVS     open             met              met
Top routing                    8 shorts         2 spacing        2 spacing
Gate-level bench               scan_capture     shift            24 of 24
=============================  ===============  ===============  ================

Timing is in nanoseconds from sign-off's own groups. The top's figures of
``closure_1b`` are from ``build/signoff/ebc_top`` of that run, which ended::

    SIGNOFF FAIL ebc_top (not signed off): 27 passed; failed: routing, electrical; not run: frozen, drc, rebuilt, faults, record

Left open
---------

- Four pins of the top over their slew limit at the slow corner: two
  ``sg13g2_a22oi_1`` (``_5423_``, ``_5384_``) drive long wires to an
  ``sg13g2_inv_4`` (2.687 ns against 2.507 ns). The top's repair stage has no
  extraction-based driver sizing as the partition's has.
- Two TopMetal1 spacing markers where ``tck``'s wire leaves its slot at the
  top edge of partition 1 (2,275.7 to 2,280.2 um, 1,213 to 1,215 um), next to
  the spine's narrow supply pair.
- The top's DRC was not run on ``closure_1b``; its last DRC result is that
  of ``signoff_2`` on the ``top_route_4`` layout.

Own checks on ``closure_1b``
----------------------------

=====================  ==========================================================  ======
Check                  Figure                                                      Result
=====================  ==========================================================  ======
flat timing            setup -2.401 ns in func and bist (503 endpoints), hold met  FAIL
insertion and skew     4.028 ns insertion, 0.682 ns skew on core_clk               PASS
hold buffer area       1.37% of the chip's cell area, 2.91% of the top's           PASS
IR drop in shift       0.042% partition, 0.192% top                                PASS
port-to-port paths     none                                                        PASS
floorplan, scan flush  as before                                                   PASS
four-state reset       RTL and both netlists                                       PASS
=====================  ==========================================================  ======

The flat check's worst path starts at ``u_part2/reset_stage``, runs through
the partition's reset tree to ``u_vector/rd_valid`` and leaves the partition
into the top's output queue, through the slow ``_5423_`` of the electrical
row (2.16 ns). The capturing registers are cleared by the top's core reset
one edge before the partition's stage asserts, and held until their release,
so these are clear paths inside one reset domain that the check leaves out
only when both ends share one reset source. No exception was added for them
here; they stand open in ``signoff/pending``.
