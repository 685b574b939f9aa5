Partition placement, reworked netlist
=====================================

The partition RTL was reworked after the first placement (see the first
partition placement record) and synthesized again. The outline was then
recomputed from the new synthesis and shrunk to 1,941.60 by 1,213.38 um.

==============================  ===========  ===========
Synthesis                       first        reworked
==============================  ===========  ===========
cells without ABC's buffers     367,460 um2  341,026 um2
flops                           3,665        3,421
placed estimate at 52%          2.418 mm2    2.349 mm2
outline (um)                    1,967 x 1,229  1,942 x 1,213
corridor between the banks      398 um       373 um
==============================  ===========  ===========

The arithmetic is in the floorplan script. The height is rounded up to whole
rows and the width to whole sites at 1.6 times the height.

Results
-------

Setup is at the slow corner and hold at the fast one, with 5% derates, ideal
clocks, placement parasitics, the scan flops in and the chains unstitched.

===============================  ===========  ===========
Figure                           first        reworked
===============================  ===========  ===========
WNS (ns)                         -3.770       -0.157
TNS (ns)                         -3,515.6     -1.078
worst hold, ideal clocks (ns)    -0.317       -0.047
placed utilization               50%          50.2%
place stage (s)                  157          146
===============================  ===========  ===========

The worst path runs from ``u_scatter/g_bank[0].u_word_buffer/from_slot``
through ``u_scatter/g_group[0].u_picker`` to
``u_scatter/g_bank[3].u_word_buffer/from_slot``: 42 cells, 14 of them
fanout buffers, arriving at 8.20 ns against 8.04 ns. Seven endpoints fail on
that path family, and 15 more (to -0.058 ns) from ``u_hash_read`` into
``u_list_fetch``. Both are within the placement goal of -0.43 ns, 5% of the
period.

The signoff early run on the placed database gave::

    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          29 of 29 items passed
    SIGNOFF PARTIAL ebc_partition (not signed off)

``make part-check`` passed, with the chain check skipped because the chains
are not stitched yet. ``make part-faults`` planted nine faults into copies of
the placed database and its SDC, and every one failed the check that it aimed
at.

Congestion and grid
-------------------

A global route of the placed database (``make part-congestion``, Metal2 to
Metal5 with adjustments of 0.65, 0.5 and 0.15) used 27.6% of the resources
and left 1,959 overflows::

    Metal2          137941         53920           39.09%             0 /  1 / 698
    Metal3          248907        104792           42.10%             2 /  1 / 465
    Metal4          333934         65668           19.66%             0 /  1 / 545
    Metal5          380331         79490           20.90%             4 /  0 / 251

Of these, 1,786 lie in gcells at the SRAMs' pin edges whose capacity is zero
under the SRAM obstruction, 157 in the channel between the bank rows and 16 in
the corridor. The logic band has none. The channel is the place to watch at
detailed routing.

An IR estimate on the grid (``make part-ir``) gave 0.22% on VDD and 0.27% on
VSS at 42 mW. It rests on a flat input activity of 0.2 and ideal clocks, not
on the workload, so it is only an estimate against the 1.0% share.

Not checked: detailed routing, the clock tree, and IR drop at the workload's
power.
