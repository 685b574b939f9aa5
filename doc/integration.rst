Integration notes
=================

Hawarden-EBC is delivered as one hardened block, ``ebc_top``, which contains
four placed copies of the hardened partition ``ebc_partition``. You place
``ebc_top`` in the motion-planning processor between the voxelizer on its west
side and the graph-search block on its east side, with the DMA and the AXI4-Lite
interconnect to the north and the clocks, resets and test access to the south.
The ports, formats and registers are given in *Interfaces and registers*, and
the sizes, floorplan and budgets in *Specification*.

Hand-off views
--------------

``make handoff`` writes every view of both levels into
``build/handoff/ebc_partition`` and ``build/handoff/ebc_top``. It reads the
routed databases of release 1.1 (``build/part_eco1/6_final.odb``, the
partition after its ECO, and ``build/top_eco1/6_final.odb``, the top's
unchanged database beside the GDS streamed with that partition) with their
GDS, and reruns no flow stage. ``HANDOFF_PART_BUILD`` and
``HANDOFF_TOP_BUILD`` name other folders, such as release 1.0's
``build/part_flow`` and ``build/top_flow``. ``build/handoff/manifest.md5`` lists what it wrote.
For a level ``LEVEL``, a corner ``CORNER`` (``slow``, ``typ``, ``fast``) and a
mode ``MODE`` (``func``, ``bist``, ``shift``), the files are:

=========  ================================  =============================================================
View       File                              Contents
=========  ================================  =============================================================
GDS        ``LEVEL.gds``                     the flow's filled layout, the top's with its four partitions
LEF        ``LEVEL.lef``                     the abstract: signal pins with their layer and shape, the
                                             supply pins, and one obstruction over the outline on each
                                             layer that the level uses
netlist    ``LEVEL.v``, ``LEVEL_pg.v``       the routed netlist without and with supply connections
SPEF       ``LEVEL.CORNER.spef``             the routed wires, extracted with the kit's rules and scaled
                                             by 1.12, 1.0 and 0.88 as in the flow, one corner a session
SDC        ``LEVEL_MODE.sdc``                the sign-off constraints of the mode in one file
Liberty    ``LEVEL_MODE_CORNER.lib``         the timing view of one mode at one corner
min view   ``ebc_top_MODE_CORNER_min.lib``   the top's view with its clock-to-output arcs set for min
                                             delay, read as the min library of the same corner
pin order  ``LEVEL_pins.tsv``                name, side, layer, x and y in um, direction and clock of
                                             each signal port, side by side
=========  ================================  =============================================================

The partition's abstract is the plain one. The copy that the top's flow
places leaves out the TopMetal1 and Metal5 obstructions and clips the rest
to the outline, because the top's floorplan blocks Metal5 over the
partitions by its own obstruction. Over ``ebc_top`` you may route only
where its LEF leaves a layer free.

Each SDC holds the files that the sign-off mode sources, in line, so it needs
nothing else. Port budgets count from the clock arrival at one register of the
clock, the one nearest the mean arrival of its registers. The file names that
register for each clock in a short procedure, ``at_mean_arrival``, at its top.
The file also sets ``clock_tree_built``, since the clocks are propagated in
the routed block, and ``SIGNOFF_MODE``, which makes the partition's SDC hold
its test ports by case analysis. Read on the hand-off netlist and slow SPEF,
each file gives the same worst setup and hold slack as the sign-off SDC.

Each Liberty view is written by ``write_timing_model`` in a session that has
one corner loaded. With several corners loaded, every view gets the slow
corner's clock-to-output. The views are written without the SDC's driving
cell on any input, clocks included. The tool keeps a port's driver, so each
arc would carry the driver's delay into the port's wire, and your own driver
is counted again when you time the block. ``VDD`` and ``VSS`` are power and
ground pins. The ``bist`` views have the same arcs as the ``func`` views, because BIST
mode is constrained as functional operation. In the ``shift`` views of the top, every
arc is given against ``core_clk``. The phase clocks are generated inside the
block, which a view can't express, so you time a scan port against the
``core_clk`` edge that its phase passes (see "Test mode and scan"). The
partition's views hold its test ports as sign-off does in each mode. The top's
views are built on partition views that leave them free, as the top's flow
and sign-off do.

Every view carries sign-off's derates (early 0.95, late 1.05) in its input
setup and hold checks, and no clock uncertainty. ``write_timing_model`` sets
the derates aside, and your timer derates a view's delay arcs but not its
checks, so each check is moved by the derates of the level's own paths
(``flow/model_derate.tcl``), as in the partition views that the top's own flow
reads. The next section gives the result against flat timing. In the top's
``shift`` session the port delays of the phase clocks are written without a
reference register, and the scan and AXI4-Lite inputs are timed against
``core_clk`` for the fold once the phase clocks are deleted, because OpenSTA
crashes on a port delay with a reference pin whose clock has been deleted.

In the pin order, the clock is the one that the port's delay names in
functional mode, and a clock port gives its own clock. ``rst_n`` and
``cfg_rst_n`` have none, because only their wire delay is bounded. The scan
chain ports are timed against their shift phase in shift mode.

Liberty view against flat timing
--------------------------------

Every Liberty view carries sign-off's on-chip variation (early 0.95, late
1.05) in its input setup and hold checks. ``write_timing_model`` sets the
derates aside, and your timer derates a view's delay arcs as it derates a
cell, but never its checks. Each input's setup and hold are therefore moved by
the slack that the derates take on the input's worst path inside the level,
timed with the SDC's ``sg13g2_buf_4`` driver, less the shift of the input's own
arrival (``flow/model_derate.tcl``, called from ``flow/handoff/view.tcl``). The
partition views under the top's views are folded in the same way, so the
top's input checks hold the derates of both levels. In ``handoff_2`` the fold
moved the checks as follows:

==================================  ===========  ======  =====================  ========================
Views                               Constraints  Inputs  Largest move (ns),     At
                                                         slow, typical, fast
==================================  ===========  ======  =====================  ========================
``ebc_partition``, ``func``,        532          133     0.262, 0.160, 0.102    ``rd_addr[2]`` setup
``bist``
``ebc_partition``, ``shift``        532          133     0.270, 0.163, 0.106    ``rst_n`` setup
``ebc_partition`` under the top     540          135     0.270, 0.163, 0.106    ``rst_n`` setup
``ebc_top``, ``func``, ``bist``     790          199     0.351, 0.215, 0.142    ``vox_data[31]`` setup
``ebc_top``, ``shift``              795          200     0.351, 0.215, 0.142    ``vox_data[31]`` setup
==================================  ===========  ======  =====================  ========================

Time the block by its view with the same derates as your own logic. If you
time it without on-chip variation, the view reads every input check worse than
flat timing, by 0.036 to 0.363 ns with the port offsets below, and every output
0.014 to 0.016 ns worse (``handoff_3``), which is safe.

``make handoff`` compares the top's ``func`` and ``shift`` views with flat
timing of the routed top at the slow, typical and fast corners. The flat side
reads the top's netlist and SPEF with the partition's netlist and SPEF under
each of the four copies. The view side reads the view in a wrapper with the
same ports. Both sides get the same constraints: the three clocks on their
ports, propagated, the uncertainties of the specification, the
``sg13g2_buf_4`` driver and 20 fF load, the interface budgets of the
specification counted from the clock edge at the port, and sign-off's
derates. The view has no registers to count from, so the absolute slacks
differ from sign-off's, and hold shows the clock insertion as negative slack.
Only the difference between the two sides matters. The ``shift`` views are
compared with ``test_mode`` high and no phase clocks on either side, so that
``core_clk`` reaches the chains through the phase gates as in the view. The
``bist`` views are the ``func`` views under another library name, and ``make
handoff`` checks that they are.

Port offsets
------------

A view reads better than the layout where it gives an input a smaller setup
or hold constraint, or an output a smaller max delay (setup at your receiver)
or a larger min delay (hold at your receiver). Each of these shows as a
larger slack in the view than in flat timing. The views as written and folded
read several port groups better, because a scalar view can't follow the edge
that your driver gives a data or clock port. Its input checks are fixed
numbers, and its clock-to-output arcs start from an ideal clock edge.

``make handoff`` therefore times every view against flat timing twice. The
first timing gives each group's residual, the view's worst slack less the flat
one with the derates, which is positive where the view reads better. The
group's arcs are then moved by the residual and a guard of 0.015 ns, as
follows, and the second timing is the one that is judged:

============  ==========================================  ===========================
Check         Arcs moved                                  Move (ns)
============  ==========================================  ===========================
input setup   setup constraints of the group's inputs     residual + guard
input hold    hold constraints of the group's inputs      residual + guard
output setup  clock-to-output arcs of the view            (residual + guard) / 1.05
output hold   clock-to-output arcs of the min view        -(residual + guard) / 0.95
============  ==========================================  ===========================

A constraint is never derated, so it moves the slack one for one. Your timer
derates a clock-to-output arc like a cell, so that move is divided by the
derate that applies. A view that read worse than flat has a negative residual
and gets a smaller move, or one the other way where it read worse by more than
the guard, so every group ends at the guard. The move is the same for every port of a group, so ports other than the group's
worst carry more than the guard. The widest case is the scan outputs, whose
move is set by the ``scan_out`` bits whose last flop is inside a partition,
since those paths also pass through the partition's own view. The guard is
there for what the comparison does not repeat, such as another timer's delay
calculation on the same tables or a load other than 20 fF at an output. It is
set above the 0.01 ns to which the clock tree arcs are held and stays well
inside the 0.10 ns port margin.

Liberty gives one clock-to-output arc per pin and clock edge for both max and
min delay, and OpenSTA times only the first of two parallel arcs. As written,
the arcs give every output about 0.05 ns less delay than flat timing at the
slow corner, which is too good for setup at your receiver and too bad for
hold. No single value serves both, so each of the top's views comes with a min
view, ``ebc_top_MODE_CORNER_min.lib``. It is the same view with only the
clock-to-output arcs moved, for hold, and you read it as the min library of
the same corner. In OpenSTA, read both before you link:

.. code:: tcl

   read_liberty ebc_top_func_slow.lib
   read_liberty -min ebc_top_func_slow_min.lib

The min view's clock-to-output arcs lie 0.030 to 0.141 ns below the view's. If
you time the block by the view alone, output hold at your receiver reads up to
0.119 ns better than flat timing at the slow corner (scan), 0.080 ns at the
typical and 0.058 ns at the fast corner (``handoff_3``).

The residuals of ``handoff_3`` are given below in ns, positive where the view
read better than flat timing with the derates. The ``shift`` column is given
where it differs from ``func``.

=============  =============  ========  ========  ========  ========
Group          Check          Slow      Slow      Fast      Fast
                              func      shift     func      shift
=============  =============  ========  ========  ========  ========
voxel          input setup    -0.032              -0.006
voxel          input hold     +0.032              +0.006
voxel          output setup   +0.054              +0.013
voxel          output hold    -0.048              -0.012
blocked-edge   input setup    -0.033              -0.007
blocked-edge   input hold     +0.026              +0.004
blocked-edge   output setup   +0.054              +0.013
blocked-edge   output hold    -0.048              -0.012
DMA            input setup    +0.080              +0.026
DMA            input hold     -0.060              -0.014
DMA            output setup   +0.054              +0.013
DMA            output hold    -0.049              -0.012
AXI4-Lite      input setup    +0.091    +0.074    +0.026    +0.024
AXI4-Lite      input hold     -0.062    -0.048    -0.016    -0.014
AXI4-Lite      output setup   +0.072    +0.088    +0.023    +0.025
AXI4-Lite      output hold    -0.029    -0.043    -0.008    -0.010
TAP            input setup    -0.004              -0.001
TAP            input hold     +0.015              +0.006
TAP            output setup   +0.105              +0.029
TAP            output hold    -0.095              -0.026
scan           input setup    -0.005              -0.010
scan           input hold     -0.047    -0.048    +0.021    -0.014
scan           output setup   +0.170              +0.060
scan           output hold    -0.049              -0.012    -0.010
=============  =============  ========  ========  ========  ========

With the offsets, every group of both modes reads 0.015 ns worse than flat
timing with the derates, at every check and corner (``handoff_3``: 0.0150 ns,
and 0.0151 ns at three checks from rounding). That is the pessimism that the
views carry at each group's worst port.

The residuals hold for the conditions of the comparison, which are those of
sign-off: ``sg13g2_buf_4`` at every input, the clock ports included, and 20 fF
at every output. A scalar view can't follow another driver. In side sessions
of ``handoff_3`` at the slow corner in ``func`` mode, with the same driver on
every input on both sides, the views with their offsets read up to 0.052 ns
better than flat timing with ``sg13g2_buf_2`` (AXI4-Lite input setup, and
0.050 ns at ``tdo`` setup), and up to 0.022 ns better with ``sg13g2_buf_8``
(``tdo`` hold, where a faster ``tck`` edge makes flat timing's ``tdo``
earlier). If you drive the block's ports with another cell, time those ports
flat from the hand-off netlists and SPEF.

``make handoff`` fails any group of either mode at any corner that reads
better than flat timing with the derates or lies more than 0.10 ns from it
either way, and any input group that reads better than flat by more than
0.10 ns without the derates. It writes the residuals and moves to
``build/handoff/compare/offsets.txt``, and the first timing to
``build/handoff/compare/unshifted``. The views as they stood before the
offsets are kept as ``build/handoff/ebc_top/work/*.unshifted.lib``.
``scripts/handoff/handoff_optimistic.sh`` judges them again and passes only if
the judgement fails on groups that read better than flat timing.

Insertion delay
---------------

The insertion delay of ``core_clk`` from the port to each kind of sink was
measured flat, without derates, in ``handoff_2``, with the port driven by
``sg13g2_buf_4`` as in the comparison above. A partition's clock input is
read at the first cells on its ``clk`` net inside. Figures are in ns.

=========================  ======  =========  =========  =========  =========
Sinks                      Count   Slow       Slow       Fast       Fast
                                   first      last       first      last
=========================  ======  =========  =========  =========  =========
top's flops                759     3.290      3.618      1.316      1.521
partitions' clock inputs   8       1.693      1.773      0.727      0.768
partitions' flops          14,492  3.288      4.065      1.437      1.847
SRAM clock pins            20      3.493      3.949      1.520      1.756
=========================  ======  =========  =========  =========  =========

In shift mode 813 of the top's flops see ``core_clk``, because the AXI4-Lite
registers move onto phase 3, and the figures are the same.

Every view of the top gives the earliest and the latest of these arrivals,
over the top's flops, the partitions' flops and the SRAM clock pins, as the
clock tree arcs of ``core_clk`` (``min_clock_tree_path`` and
``max_clock_tree_path``, for both edges). ``write_timing_model`` ends the tree
at the partitions' ``clk`` pins and leaves out the trees inside them. As
written, in ``signoff_4`` and again in ``handoff_2``, the arcs gave 1.579 to
1.629 ns at the slow corner, and at the fast corner a minimum of 1.281 ns
above a maximum of 0.711 ns. ``make handoff`` therefore measures the insertion
flat at each corner, in functional and shift mode, and writes it into the arcs
of the ``func``, ``bist`` and ``shift`` views (``flow/handoff/tree.tcl``). It
then holds the arcs of every mode at every corner to the flat figures of its
comparison sessions within 0.01 ns, and fails beyond it or where a minimum
lies above its maximum. The arcs are written from flat timing
of the same extraction, so they agree to the picosecond. The margin leaves
room for rounding and stays an order below the port margin, since an error in
the insertion passes whole into the voxel and blocked-edge ports' timing. At
the typical corner the arcs span 2.029 to 2.663 ns in ``handoff_3``.

==============================  =========  =========  =========  =========
View                            Slow min   Slow max   Fast min   Fast max
==============================  =========  =========  =========  =========
``ebc_top``, ``core_clk``       3.288      4.065      1.316      1.847
``ebc_partition``, ``clk``      1.520      2.214      0.682      1.056
==============================  =========  =========  =========  =========

The latest sink is a partition's flop, at 4.065 ns at the slow corner, within
the specification's 5.1 ns. Balance your trees to the top's arcs. The
partition's arcs are as ``write_timing_model`` writes them, from an ideal edge
at ``clk``, and ``make handoff`` does not hold them to flat timing. The clock
tree arcs of ``cfg_clk`` and ``tck`` are also left as written, since no
partition lies on those clocks.

Clocks
------

=============  ==========  ===============================================================
Port           Frequency   What you provide
=============  ==========  ===============================================================
``core_clk``   115.2 MHz   the core clock, shared with the voxelizer
``cfg_clk``    57.6 MHz    ``core_clk`` divided by two, rising edges aligned with it
``tck``        10 MHz      the test clock, asynchronous to the others
=============  ==========  ===============================================================

Every path between ``core_clk`` and ``cfg_clk`` is timed as a synchronous
path, so you must deliver the two clocks to the block's ports with their rising
edges aligned. Any skew between them at the ports comes out of those paths'
slack. The clock ports are at the middle of the south edge.

The insertion delay from the ``core_clk`` port to every flop and SRAM clock
pin inside the block is at most 5.1 ns. You balance the voxelizer and
graph-search clock trees to the block's insertion delay given in section
"Insertion delay", because the voxel and blocked-edge ports are timed against
them.

In scan shift you drive ``core_clk`` as usual, and the block makes its own
shift clocks from it. ``cfg_clk`` is not used in test mode.

Resets
------

=============  ==========  ============================  ====================================
Port           Domain      Clocks that must run          Minimum length
=============  ==========  ============================  ====================================
``rst_n``      core        ``core_clk``                  4 ``core_clk`` cycles
``cfg_rst_n``  AXI         ``cfg_clk`` and ``core_clk``  2 ``cfg_clk`` cycles (4 ``core_clk``
                                                         cycles)
``trst_n``     TAP         ``tck``                       2 ``tck`` cycles
=============  ==========  ============================  ====================================

``rst_n`` and ``cfg_rst_n`` are asserted as well as released synchronously.
Each is sampled by a two-stage synchronizer on its own clock, and the
synchronizer's output clears the domain, so a register changes only just
after an edge of its own clock. A reset that no clock edge samples has no
effect, so the clocks must run for the whole reset. If edge ``a`` of the
clock is the first that samples the reset low and edge ``b`` the first that
samples it high again, the domain is cleared just after edge ``a + 1`` and
loads again at edge ``b + 2``. ``trst_n`` is asserted asynchronously, as
IEEE 1149.1 requires, and released through a synchronizer on ``tck``.

No order is needed between the three resets, and each may be asserted alone at
any time. What each reset does to the other domains is given in *Interfaces
and registers*, section "Resets". At power-up you assert all three together,
start the clocks, hold the resets for at least their minimum length with the
clocks running and then release them in any order.

In test mode the reset synchronizers are bypassed and the reset ports act
directly and asynchronously, so hold them released during shift and capture.

Bring-up
--------

After reset the block refuses voxels until an index is loaded. Use this
sequence over AXI and the DMA port:

#. Write ``CTRL.load_mode`` to 1 and wait until ``STATUS.load_active`` is set.
#. Send a null record, a single header beat with count 0 and ``dma_last``
   set. Every load session must begin with one, because after a reset or a
   change of load mode the loader cannot tell whether the DMA is in the middle
   of a record.
#. Send the records of every partition: the hash table, the four banks and
   the seed table.
#. Write ``CTRL.load_mode`` to 0, then check that ``STATUS.index_valid`` is set
   and ``STATUS.load_error`` is clear.
#. Write ``CTRL.run_en`` to 1 and wait until ``STATUS.run_active`` is set.

The block then accepts frames on the voxel port and drains each frame on the
blocked-edge port. A BIST or an ``rst_n`` leaves the block without a valid
index, and you repeat the sequence. So does a ``cfg_rst_n`` during a load
session, because that session never sets ``index_valid``.

If the first beat of a session is not a null record, nothing is written up to
and including the next ``dma_last``, ``STATUS.load_error`` is set, and the
session never sets ``index_valid``. The loader ignores a null record wherever
it expects a header, so you may also send one between any two records.

The index comes from the host software's index builder. Each hash way holds
the word count of its list minus one in bits 28:21, so a list may have up to
256 words, and bits 31:29 are written 0. The way format and the bucket that a
key is probed at are given in *Interfaces and registers*, section "Hash table
and lists".

At power-up ``STATUS.cfg_reset_seen`` is set when the core leaves reset before
the AXI domain does, so clear it during bring-up.

Power
-----

The block has one supply net (``VDD``) and one ground net (``VSS``). The top
carries them on horizontal TopMetal2 straps, and the chip's TopMetal2 straps
connect to the block at six taps per rail. The taps are the block's supply
pins in its LEF. Connect all six of each rail, because the block's grid and
its IR-drop budget assume current enters at every tap.

The block's static IR-drop limit counts from the taps, so the drop in your
own grid down to the taps is part of the chip's budget, not the block's.
TopMetal2 over the block carries power only. Route over the block only where
its LEF leaves a layer free.

Pin sides
---------

==================  ================================================  ======================
Interface           Ports                                             Side
==================  ================================================  ======================
voxel in            ``vox_valid``, ``vox_ready``, ``vox_data``        west, at the spine
blocked-edge out    ``blk_valid``, ``blk_ready``, ``blk_data``,       east, at the spine
                    ``blk_last``
DMA load            ``dma_valid``, ``dma_ready``, ``dma_data``,       north
                    ``dma_last``
AXI4-Lite           ``axi_*``                                         north
clocks and resets   ``core_clk``, ``cfg_clk``, ``rst_n``,             south, at the channel
                    ``cfg_rst_n``
TAP                 ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``    south
scan                ``test_mode``, ``scan_en``, ``scan_in``,          south
                    ``scan_out``, ``scan_phase``
==================  ================================================  ======================

The voxel and blocked-edge budgets assume that the voxelizer and the
graph-search block are placed against the west and east edges.

Instantiation
-------------

The block has no parameters. Its size (``EDGES``, edges per partition) is
fixed in ``rtl/ebc_defines.vh`` and can be read back from the ``ID``
register. Instantiate it as follows:

.. code:: verilog

   ebc_top u_ebc (
       .core_clk    (core_clk),
       .cfg_clk     (cfg_clk),
       .rst_n       (core_rst_n),
       .cfg_rst_n   (cfg_rst_n),
       .vox_valid   (vox_valid),
       .vox_ready   (vox_ready),
       .vox_data    (vox_data),
       .blk_valid   (blk_valid),
       .blk_ready   (blk_ready),
       .blk_data    (blk_data),
       .blk_last    (blk_last),
       .dma_valid   (ebc_dma_valid),
       .dma_ready   (ebc_dma_ready),
       .dma_data    (ebc_dma_data),
       .dma_last    (ebc_dma_last),
       .axi_awvalid (ebc_awvalid),
       .axi_awready (ebc_awready),
       .axi_awaddr  (ebc_awaddr),
       .axi_wvalid  (ebc_wvalid),
       .axi_wready  (ebc_wready),
       .axi_wdata   (ebc_wdata),
       .axi_wstrb   (ebc_wstrb),
       .axi_bvalid  (ebc_bvalid),
       .axi_bready  (ebc_bready),
       .axi_bresp   (ebc_bresp),
       .axi_arvalid (ebc_arvalid),
       .axi_arready (ebc_arready),
       .axi_araddr  (ebc_araddr),
       .axi_rvalid  (ebc_rvalid),
       .axi_rready  (ebc_rready),
       .axi_rdata   (ebc_rdata),
       .axi_rresp   (ebc_rresp),
       .tck         (tck),
       .tms         (tms),
       .tdi         (ebc_tdi),
       .tdo         (ebc_tdo),
       .trst_n      (trst_n),
       .test_mode   (test_mode),
       .scan_en     (scan_en),
       .scan_in     (ebc_scan_in),
       .scan_out    (ebc_scan_out),
       .scan_phase  (ebc_scan_phase)
   );

Tie ``test_mode`` and ``scan_en`` low outside scan test. ``tdo`` is driven 0
outside the Shift-IR and Shift-DR states rather than released, so connect it
to the next device of your TAP chain or through a multiplexer, never to a
shared line.

Test mode and scan
------------------

Set ``test_mode`` high for the whole scan test. The top's two-bit phase
counter runs on ``core_clk`` in every mode and is driven from its register to
``scan_phase``. It is 0 in the first core cycle after the core reset is
released and counts up by one each cycle. The edge that ends a cycle with
``scan_phase`` at 3 is a phase wrap. Partition ``p`` shifts on phase ``p``,
and the top's eight chains are split two to a phase. The 72 chains and their
scan port bits are listed in *Interfaces and registers*, section "Scan".

The top samples ``scan_en`` at the wraps alone, and the sampled value is the
scan enable of every scan flop until the next wrap. After a wrap that samples
it high, each chain shifts once, at the edge that ends the cycle of its own
phase, and phase 3 shifts at the next wrap. When a wrap samples ``scan_en`` low
after shifting, every phase gate stays closed for three edges and then passes
the next wrap, which is the single capture edge. The gates stay closed after
the capture until a wrap samples ``scan_en`` high again.

Apply a pattern as follows:

#. Release ``rst_n`` with ``test_mode`` high, and hold it released.
#. Find the wraps from ``scan_phase``. Change ``scan_en`` in a cycle with
   ``scan_phase`` at 0 or 1 to keep it clear of the wraps.
#. For a load of ``L`` shifts, drive ``scan_en`` high so that the wraps
   ``W0`` to ``W(L-1)`` sample it high, and low for ``W(L)``. A chain on phase
   ``q`` shifts at the edges that end the cycles with ``scan_phase`` at ``q``
   after ``W0``, up to and including ``W(L)``. Present each bit on
   ``scan_in`` before that edge, and read the next bit on ``scan_out`` after
   it.
#. Every flop captures once at ``W(L+1)``, four core cycles after ``W(L)``.
#. Keep ``scan_en`` high at ``W(L+1)`` to unload the response while the next
   pattern loads, or low to hold the chains until a later wrap.

A pattern of ``L`` shifts and its capture take ``4 * (L + 1)`` core cycles.
No chain holds more than 256 flops, so a full load and its capture take 1,028
``core_clk`` cycles (8.92 us at 115.2 MHz). The scan chain ports have 13.89 ns
of the 34.72 ns shift period outside the block, and ``scan_en`` and
``scan_phase`` have 3.47 ns of the 8.68 ns core period. The TAP, the phase
counter and the registers that sample ``scan_en`` are not in any chain, so the
TAP stays usable throughout the scan test.

The stages of the two synchronizers on phase clocks are plain flops outside
the chains as well. A scan multiplexer between a first and a second stage
would put the scan enable into the crossing, so nothing but a wire joins
them. Scan can neither load nor observe these four flops, and their faults
count as not covered by scan. The top's flops are accounted for as follows
(scan stage of the top flow, as built for ``closure_2``):

=====================================================================  =====  =========
Flops                                                                  Count  Clock
=====================================================================  =====  =========
in the eight chains (99, 99, 98, 98, 74, 75, 208, 52)                  803    phases
TAP, its reset synchronizer and the BIST done synchronizer             62     ``tck``
phase counter, shift enable, capture flag and core reset synchronizer  6      core_clk
BIST start synchronizer (``u_bist.u_start_sync``)                      2      phase 2
AXI reset synchronizer (``u_cfg_reset``)                               2      phase 3
total                                                                  875
=====================================================================  =====  =========

The chains thus hold 803 of the 807 flops on the phase clocks, 99.5%.

BIST through the TAP
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, BYPASS, IDCODE
and two private instructions for BIST. The block has no boundary-scan
register. The instruction codes and data register layouts are in
*Interfaces and registers*, section "TAP".

To run the memory BIST:

#. Check over AXI that ``STATUS.idle`` is set and ``STATUS.load_active`` is
   clear. Otherwise the start is refused, or ignored while a BIST runs.
#. Load the ``BIST_START`` instruction, shift a 1 into its data register and
   pass through Update-DR.
#. Load ``BIST_STATUS`` after the wait that *Interfaces and registers* gives
   in section "TAP".
#. Capture and shift ``BIST_STATUS`` until its done bit is set. A BIST takes
   at most 9,744 ``core_clk`` cycles (84.6 us), as derived in
   *Specification*, section "Configuration and test".
#. Read the pass bit. If it is clear, the fail bits name the SRAMs that
   failed. The refused bit shows a start that was refused.
#. Load the index again before you enable frames.

The same result can be read over AXI in the ``BIST`` register.

Simulation results
------------------

The memory BIST and shift-mode results below come from the routed netlists
of both levels of the closing run ``signoff_4`` (the top's netlist from its
parasitics-only sign-off run, the partition's from its whole sign-off run),
with the partition's netlist under each of the top's four instances. The run
record ``signoff_4`` gives the commands and the tools' lines; ``closure_4``
the first fast scan run's failure and its cause; ``bist_results_1`` and
``shift_results_1`` describe the same runs on ``closure_1b`` and what they
leave out, and *Own checks*, section "Hand-off simulations", describes the
checks.

=====================================  ==============================================  =====================
Result                                 Figure                                          Record
=====================================  ==============================================  =====================
March BIST through the TAP             9,754 cycles from Update-DR of BIST_START to    ``signoff_4``
                                       done, against 10,000; 9,740 cycles with
                                       ``bist_mode`` high at every partition
SRAM pass flags                        20 of 20 pass, on RTL and on the routed         ``signoff_4``
                                       netlists
BIST fault runs, RTL                   29 of 30 planted faults caught, the one         ``bist_results_1``
                                       escape a listed one (bits of one word that
                                       are not neighbours)
BIST fault runs, routed                7 of 7, one of each class                       ``signoff_4``
Scan chains                            72 chains, 15,295 flops, longest 227, every     ``signoff_4``
                                       scan flop in a chain
Scan flush                             every chain returns its data at its own phase   ``signoff_4``
Load, capture and unload               two loads of 256 shifts, responses equal to     ``signoff_4``
                                       the zero-delay run at the slow and fast
                                       corners' delays
Shift-mode timing, sign-off            top: hold +0.061 ns (fast corner), setup        ``signoff_4``
                                       +0.728 ns (slow); partition: hold +0.078 ns
=====================================  ==============================================  =====================

Every run is a simulation of the netlists, without silicon. The BIST runs are
zero-delay, so the timing of the BIST paths rests on sign-off's ``bist``
mode. In the shift runs with delays, Icarus used each corner's typical
values and no timing checks. A wire's delay goes into its load's own arcs
where the load is a single-input cell, every clock tree buffer among them,
and the mean of the other loads' into the driver's (*Own checks*, section
"Hand-off simulations"). The SRAMs kept their model's own delay of 1.0 ns,
and the 2,484 response bits that depend on the SRAMs' unwritten contents
were left out of the comparison.
