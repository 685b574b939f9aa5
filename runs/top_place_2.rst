Top placement, registered port events
=====================================

The first top placement missed by 2.35 ns on paths that ran from the DMA,
voxel and blocked-edge ports through deep logic in one cycle (see the first
top placement record). Three RTL changes followed, each taken from those
paths, and the top was placed again with ``make top-place top-report``. The
partition views were the same in every run.

==================================================  ==========  ==========
Change                                              WNS (ns)    TNS (ns)
==================================================  ==========  ==========
first top RTL                                       -2.35       -25.48
loader error, stall and frame events registered     -0.59       -1.15
DMA beat registered at the port before decoding     -0.68       -0.68
input cells moved to the west ports (not kept)      -0.93       -0.94
vox_ready from registered state and two port bits   +0.02       0.00
==================================================  ==========  ==========

Setup is at the slow corner in func mode, with 5% derates, the 0.26 ns
uncertainty, ideal clocks and placement parasitics. Hold was positive in every
run (+0.24 ns and better).

The second run left two endpoints, both from ``dma_data`` through the record
header check (row plus count against the memory's rows) into
``u_loader.load_state``, at 8.77 ns against 8.18 ns. The DMA budget of 4.7 ns
leaves 3.7 ns after the port, and the check needs about 3.8 ns. Registering
the accepted beat at the port removed those paths.

The third run left one endpoint, ``vox_data[30]`` to ``u_input.vox_ready``::

     3    0.243    0.229    0.457    3.557 v vox_data[30] (in)
     4    0.097    0.697    0.787    4.344 ^ _4139_/Y (sg13g2_nor2_2)
     2    0.149    0.525    0.687    5.070 v _4175_/Y (sg13g2_nor2_2)
     2    0.161    1.081    0.995    6.157 ^ _4176_/Y (sg13g2_a21oi_2)
     1    0.067    1.284    1.484    7.723 v _4180_/Y (sg13g2_nand4_1)
     1    0.026    0.683    0.900    8.652 ^ _4182_/Y (sg13g2_nor3_1)
                                    -0.677   slack (VIOLATED)

The path has five gates, and its time is in the wires: 0.15 to 0.16 pF nets
and slews above 1 ns. Wirelength-driven placement pulls the input buffer's
logic from the west port towards the partitions' key ports, and
``repair_timing`` ended with this endpoint left (RSZ-0062). The same logic
met timing in the second run, so the miss moves with the placement rather
than with the RTL.

An inclusive region for the 60 ``u_input`` registers at the west end of the
spine was tried next. Global placement stopped at its first iteration::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

and again with ``-init_density_penalty 0.00001``, so the region was taken
out and the placement script is as in the third run.

A scratch copy of the placement script then moved the 109 cells of the input
unit and the loads of the ``vox_*`` ports to the west end of the spine after
global placement and legalized them before ``repair_design``. The same
endpoint got worse::

    final | 0 | 91 | 82 | 0 | 28 | +0.0% | -0.933 | -318.8 | -0.9 | 1 | u_input.vox_ready$_DFF_PN0_/D

The ready logic also reads the core control's ``accept_enable`` and the
readout's ``drain_busy``, whose registers stay in the spine's centre, so
moving one end only lengthens the other. The change was not kept. The fix
that follows from this is in the RTL: compute ``vox_ready`` from registered
state alone, letting the second entry of the input buffer absorb the beat
after a frame end, with the interface's statement of when ``vox_ready`` falls
changed to match.

That change was made next. ``vox_ready`` now counts every accepted beat as
pushed into the input buffer and every end mark as a close, whatever the
frame state, so only ``vox_valid`` and ``vox_data[31]`` reach it from the
port. A beat that is dropped as a protocol error can cost one cycle of ready,
which the interface now states. All twelve bench runs pass unchanged
(``FIGURE frame_cycles 4063``, ``latency_cycles 12``). The top then placed
with positive slack in every mode::

    func: worst slack max 0.02 tns max 0.00
    bist: worst slack max 0.02 tns max 0.00
    shift: worst slack max 0.02 tns max 0.00

Not checked here: the clock tree, global routing of the spine, and the fast
corner with a built tree.
