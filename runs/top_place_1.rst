Top placement, first netlist
============================

This run took the first complete top RTL through synthesis with the partition
as a black box, the floorplan, the power grid and global placement, with the
partition's timing views and abstract written from its placed database
(``make -f flow/top/top.mk top-place top-report top-picture top-early``). The
partition views rest on placement parasitics and ideal clocks, so every figure
here is an estimate.

Synthesis gave 3,952 cells and 64,979 um2, of which 758 flops make 57%.
Placement added 882 buffers, for 4,562 cells and 71,767 um2.

Die and spine
-------------

The die follows the partition outline that the partition's floorplan writes,
1,941.60 by 1,213.38 um in this run.

=============  ==================================  ===========
Dimension      Sum                                 um
=============  ==================================  ===========
width          1,941.60 + 39.84 + 1,941.60         3,923.04
height         1,213.38 + 181.44 + 1,213.38        2,608.20
=============  ==================================  ===========

The channel is the widest gap of at most 40 um that keeps the east pair's
origin on the 0.48 um site grid, so that their pins stay on the vertical
tracks. The spine is 48 rows of 3.78 um.

The top's cells fill only 9.4% of the 767,437 um2 of rows in the spine and the
channels, and would fit in a spine of about 40 um at 50%. The spine is sized by
its wires instead. At the centre of the die 581 signal nets cross from west to
east, against about 860 horizontal tracks on Metal3 and Metal5 in 181.44 um at
a pitch of 0.42 um. The spine therefore stays at 180 um until global routing
shows its real use.

Timing-driven placement
-----------------------

The first placement stopped inside the timing-driven mode's rebuffering::

    [CRITICAL RSZ-2008] buffering pin _4230_/X: wire step options empty

``_4230_`` drives the core reset to every register across the die. With that
net held untouched the placer stopped again on a buffer that ``repair_design``
had just added (``wire651/X``). Global placement now runs on wirelength alone,
and ``repair_design`` and ``repair_timing`` follow on the placed wires.

Flow constraints
----------------

The first flow SDC put the four phase clocks on the gate outputs beside
core_clk (``create_generated_clock -add``). OpenSTA then stops core_clk at
those pins, so every register behind a gate was timed only at the 34.72 ns
phase period, and repair saw almost none of the functional misses. The flow
SDC now times the functional clocks with test_mode held low and scan_en free,
and its figures equal those of the func mode.
A scan chain stays within one phase, and each phase pulse is a core_clk edge,
so core_clk times its shift paths for hold.

In shift mode the AXI ports were first timed against cfg_clk, which the test
clock mux stops in that mode, and they missed by 8.05 ns against the phase 3
registers. They are now timed against shift_clk3.

=======================================  ================  ===============
Figure (func, slow corner, estimated)    phase clocks on   functional
                                         the gates         clocks only
=======================================  ================  ===============
flow's own TNS after repair (ns)         -48.47            -25.48
func WNS (ns)                            -2.93             -2.35
func TNS (ns)                            -94.45            -25.48
shift WNS (ns)                           -8.05             -2.35
=======================================  ================  ===============

The two columns also differ by a change of the RTL between them.

Results
-------

==========================  ==============================================
Figure                      Value
==========================  ==============================================
stage reached               global placement, repair, detailed placement
WNS, TNS func and bist      -2.35 ns, -25.48 ns
WNS, TNS shift              -2.35 ns, -25.46 ns
hold (ideal clocks)         +0.25 ns
utilization                 9.4% of the rows
cells, area                 4,562, 71,767 um2
signoff early               SIGNOFF PARTIAL (lock, constrained, exceptions
                            and sdc pass)
signoff crossings           13 of 13 items pass on the placed database
==========================  ==============================================

Every miss starts at a port and runs through deep logic in one cycle, so no
placement closes it:

=============================================  ==========  =========
Path                                           Worst (ns)  Endpoints
=============================================  ==========  =========
``dma_data`` header check, load error and      -2.35       6
index valid to ``vox_ready``
``vox_valid`` to the 32-bit stall counter      -1.32       15
``blk_ready`` to the frame counter             -1.17       10
``blk_ready`` to the readout's last-word flag  -0.22       1
=============================================  ==========  =========

The spine's long paths hold. The key broadcast from the input register to the
four partitions has 1.49 ns of slack, the load bus 5.21 ns and the readout
from the partition ports to the output queue 0.29 ns.

Not checked
-----------

A trial global route over the whole die ran for 15 minutes without a result
and was stopped, so congestion in the spine is not measured. The clock tree,
the fast corner, power and IR drop were not run. Scan is not inserted, so the
partitions' scan outputs have no clock and are listed as static crossings.
