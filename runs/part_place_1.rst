Partition placement, first netlist
==================================

This run took the first complete partition RTL through synthesis, floorplan,
power grid and global placement (``make part-place``), with the outline sized
from that synthesis at 1,967.04 by 1,228.50 um.

Synthesis gave 367,460 um2 of cells once ABC's 2,659 buffers were removed, and
3,665 flops. With 15 um2 a flop for scan, 20% for the tree and repair and the
five SRAMs, that is a placed estimate of 1,257,400 um2, 52.0% of the outline.

Placement stopped twice before it finished.

SRAM read data limit
--------------------

``repair_design`` stopped on the first SRAM pin that it met::

    [ERROR RSZ-0169] Max cap for driver u_hash_sram/u_macro/A_DOUT[9] of type
    RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

The kit's Liberty gives ``A_DOUT`` a ``max_capacitance`` of ``6.4e-14`` in a
library whose unit is the picofarad, while its own load tables end at 0.064 pF.
The flow now reads a run-time copy of the slow and fast views with the limit
set to 0.064, and the SDC holds the pins to 0.064 pF. The signoff
configuration lists the pins under ``[[timing.macro_pin]]`` with that reason.

Open scan inputs
----------------

``scan_replace`` leaves the new scan flops' ``SCE`` and ``SCD`` pins open, and
the place stage's own check then failed::

    Warning: There are 3665 unconstrained endpoints.
    check failed: check_setup reported problems

The floorplan now connects every ``SCE`` to ``scan_en`` and, until the chains
are stitched, every ``SCD`` to the flop's own ``Q``. The shift paths are then
timed, and hold repair will see them.

Timing
------

The first pass repaired only slew, capacitance and fanout. A setup repair on
the placed wires (``repair_timing -setup``, as the stock flow runs after
placement) was added. Both are at the slow corner with 5% derates, 0.26 ns of
setup uncertainty, ideal clocks and placement parasitics.

===========================  =============  ==================
Figure                       repair_design  and repair_timing
===========================  =============  ==================
WNS (ns)                     -7.660         -3.770
TNS (ns)                     -5,553.9       -3,515.6
violating endpoints          2,991          2,929
utilization (cells, SRAMs)   50%            50%
===========================  =============  ==================

No placement can close the remaining paths, which lie in the RTL:

=========================================================  ==========  =========  =====
Path (start to end)                                        Worst (ns)  Endpoints  Cells
=========================================================  ==========  =========  =====
scatter word buffer ``count`` through the group picker     -3.77       802        about 60
to another bank's word buffer
scatter word buffer to list fetch                          -2.35       12         about 50
``rd_addr`` port to the vector's read mux                  -2.10       692        about 14
hash read register to list fetch                           -1.46       370        about 35
``scan_en`` and ``rst_n`` ports to the flops               -0.96       about 600  18 to 22
=========================================================  ==========  =========  =====

The last row is buffering of two nets of about 3,600 loads each, which repair
shortens once the other paths no longer hold it up.

Not checked in this run: congestion, the signoff early run and the fault
plants, which were first run on the next netlist.
