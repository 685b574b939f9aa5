Specification
=============

Hawarden-EBC is the roadmap edge-blocking checker of the manipulator
motion-planning processor. For every occupied voxel that the voxelizer reports,
it marks the roadmap edges that the voxel blocks, and at the end of each frame
it hands the blocked-edge vector to the graph-search block. It is built in IHP
SG13G2 with the kit's standard cells and 20 single-port SRAMs of 512 words by
64 bits (``RM_IHPSG13_1P_512x64_c2_bm_bist``), and it is signed off at
115.2 MHz at the slow corner (1.08 V, 125 C).

The block is a top level, ``ebc_top``, placed around four identical hardened
partitions of module ``ebc_partition``. Each partition owns a quarter of the
roadmap's edges. The top's own logic (input stream, readout, configuration and
test) lies in a spine between the partitions. The ports, beat and record
formats, registers, resets and the outcome wherever two requests meet are
given in *Interfaces and registers*, and you should read this document
together with it.

Data flow
---------

The voxelizer sends one 18-bit voxel key per beat on a 32-bit valid/ready
stream, with frame marks. The top registers each key at the west end of the
spine and broadcasts it to all four partitions. A partition looks the key up
in its own index and sets the bits of the edges that the key blocks. When the
frame ends and every partition has finished, the top drains the four vectors
on the 64-bit blocked-edge stream and clears them.

Each partition contains three units:

Hash probe
   A two-way bucket table in one SRAM. The key's upper nine bits are the tag.
   Key bits 17:12 select a 9-bit seed from a 64-entry seed table in flops,
   and the bucket is the key's lower nine bits XORed with the product of that
   seed and ``{1, key[11:9]}`` in GF(2^9). Because the product depends only
   on the tag and the seed table, a bucket and a tag give the key back
   exactly. A hit gives a list pointer and a word count of up to 256 words.

List fetch
   A list is a run of consecutive words spread across four bank SRAMs, six
   10-bit edge IDs a word. Up to eight lists are in flight, and each cycle
   every bank serves the oldest list that wants it.

Scatter-merge
   The fetched IDs are sorted into four edge groups by ID bits 1:0, and the
   two set ports of each group take IDs from the banks' head words in a
   fixed order that starts at a different bank in each group (bank ``g``
   first in group ``g``), so that no bank comes last in every group. Each set
   port ORs one bit into the vector of ``EDGES`` flops.

The top contains three units:

Readout
   Drains the vectors of partitions 0, 1, 2 and 3 in turn, lowest edge first,
   and clears each word as it is read. The voxel port stalls during the
   drain, so frames never overlap.

Configuration
   Loads the index from the chip's DMA while the engine is idle, and holds
   control, status and counters behind an AXI4-Lite slave on ``cfg_clk``. The
   core keeps its own copies of run enable and load mode and takes new values
   only while idle between frames.

Test
   Contains the memory BIST controller, an IEEE 1149.1 TAP that starts it and
   reads its result, and the shift clock gates for scan.

Sizes
-----

The size parameter ``EDGES`` (edges per partition) is a multiple of 64 from
768 to 1,024, planned at 1,024. It is set to the value that brings a
partition's synthesized cell count nearest the estimate of 17,500 cells.
The flow's synthesis (``make part-synth``) gave 28,676 cells a partition at
1,024 edges and 26,051 at 768, the five SRAMs included, so ``EDGES`` is 768
(``rtl/ebc_defines.vh``). The roadmap then holds 3,072 edges. The top's own
logic synthesizes to 3,952 cells (``make top-synth``) against its estimate
of 13,000. Every other size below follows from ``EDGES`` or from the SRAM.

==========================  ===============  ======================================
Quantity                    At 1,024 edges   Arithmetic
==========================  ===============  ======================================
roadmap edges               4,096            4 partitions x ``EDGES`` (3,072 at 768)
vector words a partition    16               ``EDGES`` / 64 (12 at 768)
drain beats a frame         64               4 x 16 (48 at 768)
key slots a partition       1,024            512 buckets x 2 ways
list words a partition      2,048            4 banks x 512 rows, 11-bit pointer
edge ID slots a partition   12,288           2,048 words x 6 IDs
longest list                256 words        8-bit word count (all 1,024 IDs need 171)
seed table flops            576              64 seeds x 9 bits
==========================  ===============  ======================================

Key capacity
~~~~~~~~~~~~

The key capacity of a partition is the number of keys that the index builder
places without a third key in any bucket. The index builder is part of the
host software, and the reference model contains a copy of it. It chooses the
seeds one tag group at a time. ``model/capacity.py`` measures the capacity
with the model's builder on random and clustered roadmaps, 20 trials a count
in steps of 10 keys. The figures below are from one run of it on the fold
with the GF(2^9) product:

==========================================  ===============  =================
Roadmap                                     Seeded fold      Fixed fold
==========================================  ===============  =================
random roadmap, placed in 20 of 20 trials   810 keys         below 10 keys
random roadmap, half the trials fail at     840 keys         70 keys
clustered roadmap, placed in 20 of 20       480 keys         below 10 keys
uniform random keys, placed in 20 of 20     800 keys         30 keys
==========================================  ===============  =================

The stated key capacity is 480 keys a partition, the figure of the clustered
roadmap. Its keys fall in only eight seed groups, so eight seeds must place
all of them. A random roadmap spreads its keys over all 64 groups and reaches
810 keys, 79% of the 1,024 slots. The seed is multiplied by
``{1, key[11:9]}`` so that two keys of one group share a bucket under at most
one seed. With a plain XOR of the seed, keys of one group that differ only in
bits 11:9 (voxels 8 apart in ``y``) share a bucket under every seed, and the
same script placed only 400 keys of a random roadmap with it. The figures assume
the voxel key ``x | y << 6 | z << 12`` of a 64 by 64 by 64 grid, which the
model uses, and with another key layout they change. The fixed fold (every
seed 0) fails at once on roadmaps under this layout because voxels stacked in
``z`` share bits 8:0.

Pipeline and latency
--------------------

Edges are counted on ``core_clk`` from the edge that accepts the voxel beat.
Each stage is placed where its registers meet the next stage's inputs in one
cycle.

====  ===========================================================  =================================
Edge  Stage                                                        Placed
====  ===========================================================  =================================
0     voxel accepted into the top's input register                 west end of the spine
1     partition key register                                       partition key ports
2     hash SRAM samples the bucket address (seeded fold in front)  hash SRAM address pins
3     probe read register                                          hash SRAM output pins
4     tag compare, context allocation and bank arbitration into    logic band
      the bank address registers
5     bank SRAMs sample the address                                bank SRAM pins
6     bank read registers                                          channel between the bank rows
7     group sort into the set-port registers                       top of the corridor
8     first vector flops set                                       vector, beside the spine edge
====  ===========================================================  =================================

The latency target is 12 core cycles from the accepting edge to the edge that
sets each bit of the voxel's list. The pipeline takes eight, which leaves
four more edges in which each group's two set ports keep setting bits. The
range of lists for which this holds is stated in *Interfaces and registers*,
section "Latency".

SRAM read path
~~~~~~~~~~~~~~

The SRAM's clock-to-output in the kit's slow-corner Liberty is 6.4 to 6.6 ns
of the 8.68 ns period. With the 5% late derate (0.33 ns) and the 0.26 ns setup
uncertainty, at most 8.68 - 6.93 - 0.26 = 1.49 ns is left for the wire and the
capturing register's setup. Every SRAM output therefore goes straight into a
register placed at its pins, with no logic in between. The SRAM's input setup
is about 1 ns, so the address and control inputs also come from registers
near the pins. The SRAM clock pins may be clocked up to 0.4 ns early to widen
the read path (see `Clock tree budget`_).

Throughput and frame budget
---------------------------

The sustained rate is one voxel a cycle with lists that average eight edges
across the four partitions, so each partition sees about two IDs a voxel.
That is one list word against four bank reads and two IDs against eight set
ports a cycle. Only bank hot spots and long lists in one group stall the
stream. Each partition buffers eight keys and returns a registered credit.
The credit round trip is about five cycles, shorter than the eight-entry
buffer, so credits never limit a steady stream.

A frame is counted from the edge that accepts its first beat to the edge that
accepts its last readout beat. For a 4,000-voxel frame with the frame marks on
the first and last key beats, at 1,024 edges:

=====================================================  =======
Event                                                  Edge
=====================================================  =======
first key accepted                                     0
last key accepted                                      3,999
last bit set (at most 12 edges later)                  4,011
first drain beat presented (5 edges later)             4,016
first drain beat accepted                              4,017
last of 64 drain beats accepted (63 edges later)       4,080
=====================================================  =======

Without stalls the frame takes at most 4,080 cycles against the
specification's bound of 4,199 (under 4,200), which leaves 119 cycles for
stalls. At 768 edges the drain is 48 beats and the frame at most 4,064
cycles. Marks sent on separate marks-only beats add one cycle each.

The testbench's ``+test=workload`` run on the RTL measures 4,063 cycles
(``FIGURE frame_cycles``), with lists of 8.35 edges a voxel on average.
``+test=latency`` measures 12 cycles for the worst list inside the latency
scope, and 12 to 27 cycles for the lists outside it, the longest being a
20-word list with 30 IDs in each group.

Configuration and test
----------------------

The index is loaded over the DMA port in load mode, which the ``CTRL``
register enables while the core is idle. The top drives a registered load bus
along the spine with one valid per partition, so the four partitions stay
identical. Frames are accepted only with the index valid and load mode clear.

Memory BIST runs on ``core_clk``. One controller in the top sends march
operations to all 20 SRAMs at once through each macro's BIST port, and each
partition compares read data beside every SRAM into a sticky fail flag. The
march is the 14N test of *Manufacturing Test* (lecture notes, section "O(n)
March Test for Memories"), and the fault models it must detect (stuck-at,
transition, coupling and address decoder faults) are those of the same notes,
section "Functional Test Generation". A checkerboard element of five
operations a row follows the march, so that every bit falls and rises once
with its neighbours written to the opposite value, each time followed by a
read. The cycle count is:

===================================  =============================
Part                                 Cycles
===================================  =============================
14N march, solid data                14 x 512 = 7,168
checkerboard element                 5 x 512 = 2,560
start and pipeline drain, at most    16
total, at most                       9,744 (84.6 us)
===================================  =============================

This is within the 10,000-cycle target with 256 cycles to spare. The faults
that the march covers, and those it does not, are stated in *Interfaces and
registers*, section "Memory BIST". BIST is started and read through the TAP.
The start request crosses from ``tck`` through a synchronizer, and the result
is read back as static data qualified by a synchronized done flag.

Clocking
--------

=================  =========  ==========  ===============================================
Clock              Frequency  Period      Source and relation
=================  =========  ==========  ===============================================
``core_clk``       115.2 MHz  8.68 ns     port, four times the depth sensor's pixel clock
``cfg_clk``        57.6 MHz   17.36 ns    port, ``core_clk`` divided by two, rising edges aligned
``tck``            10 MHz     100 ns      port, asynchronous to the others
``shift_clk0..3``  28.8 MHz   34.72 ns    derived in the top from ``core_clk``, one core cycle apart
=================  =========  ==========  ===============================================

The modes are functional (``func``), memory BIST (``bist``, on ``core_clk``)
and scan shift (``shift``). A partition is clocked from its ``clk`` port,
which carries ``core_clk`` in ``func`` and ``bist`` and its shift phase in
``shift``.

Paths between ``core_clk`` and ``cfg_clk`` are timed as synchronous paths.
Because every ``cfg_clk`` edge coincides with a ``core_clk`` edge, the
tightest crossing in either direction has one core period, 8.68 ns. The two
trees are balanced. This holds in reset too: ``rst_n`` and ``cfg_rst_n`` are
asserted as well as released through a synchronizer on their own clock, so a
register of either domain changes only just after an edge of its own clock,
and a reset of one domain alone never changes a register that the other
domain is sampling. The timing of these paths includes the arcs from a
register's clear pin to its output. Counters live in the core domain, because a
``cfg_clk`` register would miss every other one-cycle pulse.
The ``tck`` domain meets the core only through the BIST start synchronizer
and the static BIST result.

The AXI slave reads the core through a copy register on ``core_clk`` that has
no reset. The slave hands the read address to the core one ``cfg_clk`` cycle
before it accepts the read, the copy takes the addressed register at the core
edge in between, and the read data register takes the copy. A core reset is
then a path inside the core, from the synchronizer through a clear pin to the
copy, and never reaches a ``cfg_clk`` register through a clear pin. The
address register has no reset either, so the AXI reset reaches core
registers through clear pins only at ``CTRL`` and the counter and W1C clear
pulses. A read returns the core's values one core cycle older than a direct
read would.

Partition resets
~~~~~~~~~~~~~~~~

A partition registers its ``rst_n`` once on ``clk``, in a flop without a
reset of its own (``reset_stage``), and that flop drives every clear pin of
the partition. In test mode ``rst_n`` bypasses the flop and goes straight to
the clears, as at the top's synchronizers, so that the tester drives them
while the partition's clock is stopped between shifts.

The stage is there for timing. The clear-to-output arcs are timed, and a
clear that reaches an SRAM input through logic is a data path. Fed straight
from the port, such a path starts at the top's synchronizer, which is clocked
at the insertion delay of the top's tree, and then crosses the top's
test-mode multiplexer, the spine's buffers, the partition's port and the
partition's own fanout tree before logic begins. That leaves too little of
the 8.68 ns period for the logic into the SRAM's enable and address. From the
local stage the path starts at a partition clock pin, clocked with the SRAMs
it ends at, and only the partition's own tree lies ahead of the logic. The
wire from the top becomes an ordinary input of the partition with the 40%
port budget, and it ends at one D pin.

The partition enters and leaves reset one ``clk`` edge after the top. With ``a`` and ``b`` the core edges of *Interfaces and
registers*, section "Resets", the top's registers are cleared just after
``a + 1`` and load again at ``b + 2``, and the partition's are cleared just
after ``a + 2`` and load again at ``b + 3``. At edge ``b + 2`` the partition
still ignores its inputs. The top sends nothing in that cycle, because every
input that it drives into a partition comes from a register that the core
reset clears, or is 0 while those registers hold their reset values
(``key_valid`` and ``key_end`` are decoded from the input buffer's head).
The first key, load word, read or BIST access can therefore reach a partition
at edge ``b + 3`` at the earliest, and in practice much later:

=============  ===================================================================
Transfer       Earliest after a core reset
=============  ===================================================================
key            after a complete load session, since ``index_valid`` is cleared
load word      after ``dma_ready`` rises at ``b + 2``, a null record and a header
read           in the drain after a frame end, which also needs a loaded index
BIST access    after a new TAP request crosses the two-stage start synchronizer
=============  ===================================================================

No change of the top is needed. On assertion the partition works one edge
longer than the top. At edge ``a + 2`` it loads its registers once more,
from inputs that the top has already cleared, and its SRAMs carry out any
access that its registers held from edge ``a + 1``, such as a load write.
What it drives at that edge falls on top registers that are in reset. The
stage copies ``rst_n`` edge for edge, so the partition is held in reset for
as many edges as the top, and one edge is all that it needs.

The local reset clears every register of the partition but the stage itself
and the five in the table below, and so every register that holds state or
control: valid bits,
the registers behind the SRAM enables and write strobes, pointers, counters,
list contexts and their ages, the seed table, the set-port registers, the
vector and the BIST fail flags.

The registers below only carry data from a port into an SRAM, so they
have no reset, and no clear path runs through them:

=====================================  ======  =====================================  ========================================
Register                               Bits    Carries                                Used only with
=====================================  ======  =====================================  ========================================
``u_key_buffer.port_key``              18      key, to the seed select and bucket     ``port_valid``
``u_load.write_addr``                  9       load row, to SRAMs and seed table      the write strobes of ``write_valid``
``u_load.write_data``                  64      load word, to SRAMs and seed table     the write strobes of ``write_valid``
``u_bist.sram_bist_addr``              9       BIST row and checkerboard phase        ``sram_bist_valid``, ``sram_bist_en``
``u_bist.background``                  2       BIST background                        ``sram_bist_valid``, ``sram_bist_en``
=====================================  ======  =====================================  ========================================

Each of them loads its port at every edge, and the clock runs through every
reset, so it is known after the first edge of a reset. Until then, and while
it still holds a value from before the reset, the cleared register in the
last column keeps it unused. An access is therefore stopped through its
enable, and an unknown or stale value never reaches an SRAM enable, a
control register or an output.

The read port's registers (``u_vector.rd_data`` and ``u_vector.rd_valid``)
and the hit flag (``u_hash_probe.hit``, port ``st_hit``) are cleared
synchronously, at the first ``clk`` edge that sees the local reset asserted
(edge ``a + 3``), and are released with the others. The read port drives the
top's readout and output queue within one cycle, and the hit flag the top's
hit counters. Cleared through the reset tree, the read port changed 2.2 ns
after the edge, and the flat timing check missed by 2.4 ns into the output
queue (``closure_1b``); the hit flag changed 3.4 ns after the edge and missed
by 1.5 ns into the counters (``closure_2``). A synchronous clear changes them
on the clock edge only. The top's output queue and counters are in reset from
edge ``a + 1``, so the later clear is not seen at the ports.

Registers that control logic loads keep their reset even where they carry
data, namely the key buffer's entries, the seed table and the bank address
registers. Without it, the clear paths of that control logic would end at
their inputs, and those paths are as long as or longer than the ones that
their own clears start. The seed table must also return to 0, as
*Interfaces and registers*, section "Resets", states. Some clear paths
into the hash SRAM remain: from the hash probe's valid bits and the list
contexts through the probe admission into the enable, and from the key
buffer's read pointer and occupancy through the issue multiplexer into the
address. These are control paths. They start at the local stage, so the
partition's reset tree and that logic must fit in one period.

Clock tree budget
~~~~~~~~~~~~~~~~~

``core_clk`` and ``cfg_clk`` enter at the middle of the south edge and run up
the south channel to a clock unit at the centre of the spine, where the phase
gates sit. A balanced trunk reaches each partition's ``clk`` port, which lies
at the same place on every partition's spine edge. The top's own flops are
balanced to the partitions' flops.

========================================  ===========
Part                                      Slow corner
========================================  ===========
top tree, port to partition ``clk``       1.5 ns
partition tree, ``clk`` to flop or SRAM   2.0 ns
planned insertion delay                   3.5 ns
target                                    5.1 ns
margin                                    1.6 ns
========================================  ===========

The insertion target holds from the ``core_clk`` port to every flop and SRAM
clock pin, and the chip balances the voxelizer and graph-search trees to it.
Skew across ``core_clk``, and within each shift phase, is held to 0.8 ns. If
the SRAM clock pins are clocked the full 0.4 ns early, the flops share the
remaining 0.4 ns.

Shift clocks
~~~~~~~~~~~~

A free-running 2-bit phase counter on ``core_clk`` enables one integrated
clock gate per phase, so each shift clock is a train of single ``core_clk``
pulses, one in four. Partition ``p`` is clocked through gate ``p``. The top's
flops are split into four groups, each behind its own gate, and in test mode
a clock mux moves the ``cfg_clk`` domain onto one phase. The phases exist
because the package cannot supply every flop shifting on one edge. Each core
edge clocks about a quarter of the block's flops during shift.

The counter is brought out on ``scan_phase``, so the tester can align to it.
The edge that ends a cycle of phase 3 is the phase wrap. The top samples
``scan_en`` only at a wrap, and drives the sampled value to the scan enable
of every scan flop, in the top and in the partitions. A shift period
therefore always has one shift of every chain, and a change of ``scan_en``
between wraps takes effect at the next wrap. When a wrap ends shifting, every
gate is closed for three cycles and then passes the next wrap as the single
capture edge on ``core_clk``. The gates stay closed after it until a wrap
samples ``scan_en`` high again. The capture edge comes four core cycles after
the last shift of phase 3 and later after the other phases, so the functional
mode's timing, one core period or more on every path, covers capture in
every domain.

The background on supply noise during shift is in *Coping with Physical
Failures, Soft Errors, and Reliability Issues*, chapter 8.

Scan chains
~~~~~~~~~~~

Chains stay within one phase, hold at most 256 flops each and capture on
``core_clk``. The TAP and its registers, the phase counter and the shift
enable and capture registers are left out of the chains, because they set up
the test.

=============  ======  ======  =========================================
Level          Flops   Chains  Flops a chain
=============  ======  ======  =========================================
partition      3,623   16      218 to 227
top            804     8       52 to 208, two a phase
block          15,296  72      4 x 16 + 8
=============  ======  ======  =========================================

A phase holds one partition and a quarter of the top, about 3,820 flops.
The counts are those of release 2.1's closing runs after scan insertion,
the partition's from its floorplan stage and chain check, the top's from
the scan pattern simulation. The partition's chains have room for 473 more
flops.

Floorplan
---------

The four partitions form a 2x2 array around a horizontal spine. The south
pair (``u_part0`` west, ``u_part1`` east) is placed as drawn (R0), and the
north pair (``u_part2`` west, ``u_part3`` east) is mirrored about the
horizontal axis (MX). All four spine edges face the spine, and their pins line
up.

Partition outline
~~~~~~~~~~~~~~~~~

The outline is a 1.6:1 rectangle at 52% utilization. The 52% counts the
standard cells and SRAMs of the placed design, so the outline is sized from
the synthesized area with scan and tree allowances added:

====================================================  ================
Part                                                  Area
====================================================  ================
synthesized cells (estimate)                          290,000 um2
scan, 15 um2 a flop for 2,900 flops                   43,500 um2
clock tree and repair, 15%                            50,025 um2
five SRAMs, 784.48 x 191.34 um each                   750,512 um2
placed total                                          1,134,037 um2
outline at 52%                                        2,180,840 um2
====================================================  ================

At 1.6:1 that is 1,868 by 1,168 um, rounded up to an outline of 1,870 by
1,170 um (2.19 mm2, 51.8%). If tree and repair take 20% instead of 15%, the
same rule gives 2.21 mm2 (1,882 by 1,176 um). You recompute the outline from
the first synthesis and check it after placement.

Recomputed from the flow's synthesis at 768 edges (run record
``part_place_2``), the cells take 341,026 um2 once the synthesis buffers are
removed, with 3,421 flops. With 15 um2 a flop for scan, 20% for tree and
repair and the SRAMs, the placed estimate is 1,221,300 um2 and the outline at
52% is 2.349 mm2. Rounded up to whole rows and sites at 1.6:1, the outline is
1,941.60 by 1,213.38 um, with a corridor of 372.6 um and a channel of
99.7 um. The placed partition measures 50.4% utilization with its scan
flops, and the routed one 52.8% after the tree, repair and the repair on
its extraction (run record ``part_route_3``). The estimate of 20% for tree
and repair held: the cells grew from 437,902 um2 placed to 494,391 um2
routed, 12.9%. This outline is the one frozen with the RTL.

Partition arrangement
~~~~~~~~~~~~~~~~~~~~~

A partition is drawn with its spine edge at the top.

* The four bank SRAMs sit in two rows along the far edge, all mirrored so
  that their pins face up. Banks 0 and 1 are at the far edge and banks 2 and
  3 above them. In each row one SRAM is flush with the west edge and one with
  the east edge.
* The channel between the two rows holds the read and address registers of
  banks 0 and 1. Their read data runs along the channel to the corridor
  between the SRAMs and up the corridor to the scatter-merge. Banks 2 and 3
  face the logic band directly. No signal crosses an SRAM, which blocks
  Metal1 to Metal4. The first global route, with banks 2 and 3 facing down
  into the channel as well, overflowed the channel and routed over the
  SRAMs (run record ``part_route_1``).
* The hash SRAM sits at the west end of the spine edge, pins facing down
  into the logic band, beside the key ports.
* The logic band between the hash SRAM and the bank rows holds the list
  fetch, the scatter-merge and the vector flops. The vector lies next to the
  spine edge, close to the readout ports.
* Every signal port is on the spine edge, on Metal2 and Metal4, in groups:
  key, load and BIST ports beside the hash SRAM, readout and status ports
  above the vector, then the scan ports. ``clk`` is at the centre of the
  edge.

=========================  ==================================================  ==========
Size                       Arithmetic                                          Result
=========================  ==================================================  ==========
corridor width             1,870 - 2 x 784.48                                  301 um
bank channel width         planned                                             100 um
bank channel tracks        100 / 0.42 on each horizontal layer                 238
bank block height          2 x 191.34 + 100                                    483 um
logic band height          1,170 - 483                                         687 um
=========================  ==================================================  ==========

The SRAM data pins span the full 784 um of the macro's long edge, so each
half of the channel carries two banks' 128 read bits toward the corridor,
with their address and BIST lines, on 238 tracks of each horizontal layer.

Partitions route signals on Metal1 to Metal5. The partition grid has
horizontal Metal5 straps across the whole outline, over the SRAMs too, to
meet their vertical Metal4 supply pins, and vertical TopMetal1 straps that
are the partition's supply pins. The TopMetal1 straps leave routing gaps for
the top, and the partition's abstract blocks TopMetal1 only over the straps.

Top and die
~~~~~~~~~~~

Plain channels between the west and east partitions are 40 um, the
specification's maximum. The south channel carries the clocks and resets. The
spine runs the full width of the die. Its first height of 180 um is above
what the top's cells need at 52%:

==================================================  ================
Part                                                Figure
==================================================  ================
top cells, 13,000 at 16.57 um2 (partition mean)     215,400 um2
scan, 15 um2 a flop for 1,500 flops                 22,500 um2
clock tree and repair, 15%                          35,700 um2
top placed total                                    273,600 um2
spine height at 52% over 3,780 um                   139 um
==================================================  ================

The extra height holds the key broadcast and load bus repeaters and the
clock unit. The spine is resized from the top's placement.

With the recomputed partition outline the die is 3,923.04 by 2,668.68 um: a
channel of 39.84 um keeps the east pair on the 0.48 um site grid, and the
spine is 64 rows (241.92 um). The spine was first 48 rows (181.44 um, run
record ``top_place_1``), where 581 signal nets cross the die's centre from
west to east against about 860 horizontal tracks on Metal3 and Metal5. The
global route of that spine ran its Metal3 rows between the partitions at 90%
of their tracks, and the spine now also holds a buffer under every north and
south port, so it was made 16 rows taller (run record ``top_route_3``). Only
the spine and the south channel have rows. The south channel's rows hold only
the two repeaters of ``core_clk``, and the top's other cells stay out of the
channels, so that every north and south port's wire runs straight over a
partition to the spine.

=============  ==========================  ==========
Die            Arithmetic                  Result
=============  ==========================  ==========
width          2 x 1,870 + 40              3,780 um
height         2 x 1,170 + 180             2,520 um
area                                       9.53 mm2
=============  ==========================  ==========

The north and south ports are 1,170 um from the spine. Their wires run on
TopMetal1 over the partitions, each in a slot of its own between the
partitions' TopMetal1 straps, one global-route cell (7.2 um) wide. The top
blocks TopMetal1 over every partition outside these slots, so that no router
can move a wire sideways across the partition's straps or the other ports'
wires. South ports keep 300 um from the channel between the partitions. The
top routes signals up to TopMetal1, and TopMetal2 carries power only. The pin sides of the top are listed in *Integration
notes*, section "Pin sides".

Power
-----

TopMetal2 horizontal straps at the top join the partitions' TopMetal1 pins
and the spine's grid, and the chip's TopMetal2 straps drop onto them at six
taps per rail. The spine's TopMetal1 straps continue every partition strap,
so they come in two sets on the partitions' 120 um pitch, one from the west
partitions and one from the east partitions, which start 1,981.44 um over.
A narrow pair 30 um east of each strap feeds the spine's rows between them.

The static drop is limited to 2% per rail at 1.25 times the power of the
sustained long-list workload, and at 1.25 times the power of all chains
shifting alternating data. The functional power is taken over a window inside
the sustained 4,000-voxel frame of the testbench's workload run, not over its
index load. Static drop scales with current, so at the workload's own
power the limit is 2% / 1.25 = 1.6%. The drops of the two levels add, so the
limit is shared out:

===========  ================  ===================
Level        At the power      At 1.25 times
===========  ================  ===================
partition    1.0%              1.25%
top          0.6%              0.75%
total        1.6%              2.0%
===========  ================  ===================

The top's share counts from the taps to the partitions' supply pins and the
spine's cells. Flop-dense scatter-merge regions are the likely hot spots.

Timing targets
--------------

Setup and hold are met at the slow corner, and hold also at the fast corner,
in ``func``, ``bist`` and ``shift``. The setup uncertainty is 0.26 ns and the
hold uncertainty 50 ps on every clock. Hold buffers take under 10% of the cell
area. The other targets (insertion delay, skew, IR drop, latency, frame
cycles, BIST cycles, utilization, channel width and chain length) are given
with their budgets above.

The cell estimates are 17,500 a partition and 13,000 in the top, which makes
30,500 unique cells and 83,000 placed. The sign-off limits allow twice each
estimate as a ceiling.

Port budgets
------------

Input and output delays are given outside the block, and the rest of the
period, less the setup uncertainty, is left inside. Port delays count from
the mean clock arrival at the port registers, so insertion delay is not
charged to them.

===================  ========  ==========  ============  ======================
Interface            Clock     Period      Outside       Inside, less 0.26 ns
===================  ========  ==========  ============  ======================
voxel in             core      8.68 ns     3.1 ns        5.32 ns
blocked-edge out     core      8.68 ns     3.5 ns        4.92 ns
DMA load             core      8.68 ns     4.7 ns        3.72 ns
AXI4-Lite            cfg       17.36 ns    7.8 ns        9.30 ns
TAP in               tck       100 ns      40 ns (40%)   59.74 ns
TAP ``tdo``          tck       100 ns      40 ns (40%)   9.74 ns
scan chains          shift     34.72 ns    13.89 ns      20.57 ns
scan enable, phase   core      8.68 ns     3.47 ns       4.95 ns
===================  ========  ==========  ============  ======================

``tdo`` changes on the falling edge of ``tck``, so it has half a period to
reach its output delay. Hold is checked with a minimum outside delay of zero.

Every input is budgeted to a register and every output from one, so no input
may reach an output through logic alone, where the two outside delays would
add up within one period. The AXI4-Lite readies and responses come from
registers for this reason, and each ready waits for its valid.
``make check-port-paths`` traces every output of the synthesized top back to
its registers and fails on any input port that it reaches.

Timing exceptions
-----------------

The partition's sign-off constraints have no path exception. The top's have
ten, all in ``flow/top/ebc_top.common.sdc`` and so in every mode. Each
bounds a crossing into a two-stage synchronizer or a held value to one core
period of wire and logic, and takes the hold check off the same path. The
endpoints are those that sign-off's audit counted for each command in
``closure_2``, by mode; sign-off's own figure is 12 exceptions and 1,734
excepted endpoints over the three modes.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Exception (``set_max_delay 8.68`` and ``set_false_path -hold`` on the
       same path)
     - Endpoints, func/bist/shift
     - Reason
   * - from ports ``rst_n``, ``cfg_rst_n``
     - 6/6/781
     - sampled by two-stage synchronizers for assertion and release; in shift
       the test bypass takes the ports to the clear pins, which the tester
       holds released
   * - ``u_tap.start_toggle`` to ``u_bist.u_start_sync.stage1``
     - 1/1/1
     - a toggle from ``tck`` into a two-stage synchronizer on ``core_clk``
   * - ``u_bist.result_done`` to ``u_tap.u_done_sync.stage1``
     - 1/1/1
     - the done flag from ``core_clk`` into a two-stage synchronizer on
       ``tck``
   * - ``u_bist.result_pass``, ``result_refused``, ``result_fail`` to
       ``u_tap.dr_shift``
     - 22/22/22
     - while done is set, the result changes only a few core cycles after
       the Update-DR of a new request, at least two ``tck`` cycles before the
       next Capture-DR, and it is captured two ``tck`` edges after the
       synchronized done flag
   * - ``u_core_reset.stage2`` to the clear of ``u_tap.start_toggle``
     - 1/1/0
     - the toggle is read only through the start synchronizer, which the same
       reset holds

The analysis scripts time the registers' clear-to-output arcs, which the
sign-off constraints leave to recovery and removal, and set these
exceptions there only: the flow's repair of the partition
(``flow/partition/load.tcl``), the top's report (``flow/top/report.tcl``) and
the flat timing check (``scripts/checks/flat_timing.tcl``).

- Clear paths that end at a register cleared by the same synchronizer output
  or reset stage are false paths: the capturing register is held in reset
  from the same edge until the release. In ``closure_2``'s flat check these
  are the clear pins of 726 registers and partitions from ``u_core_reset``,
  42 from ``u_cfg_reset``, 61 from ``u_tap_reset`` and 13,820 from the
  partitions' reset stages in func. The bench's probe runs assert that each
  synchronizer output stays low for at least three ``core_clk`` edges (two
  ``cfg_clk`` edges, one ``tck`` edge) and that each partition's reset follows
  the core synchronizer (``make probe-runs``, ``reset_sync_probe`` and
  ``partition_probe`` in the testbench guide).
- The clear of ``u_clock_unit.shift_enable`` is a false path: outside test
  mode the register loads 0 at every wrap and resets to 0, so the clear never
  changes it. ``clock_unit_probe`` asserts that the register already holds 0
  whenever its clear is asserted with ``test_mode`` low.
- The core reset's clear of the BIST result and done registers into the TAP
  is bounded like the result itself (``set_max_delay 8.68``, no hold check).

In shift mode the reset ports' paths through the clear pins are false as
well, because the tester holds every reset released through shift and
capture; in the other modes the flat check stops if a reset port reaches any
register through a clear pin other than its synchronizer's.

