Interfaces and registers
========================

This document gives everything that is seen at the ports of ``ebc_top`` and
``ebc_partition``: port lists, beat and record formats, the register map, the
TAP instructions, reset behaviour and the outcome wherever two requests meet.
A testbench can be written from it alone. Edges are counted on ``core_clk``
unless another clock is named, and an edge "accepts" a transfer when valid and
ready are both high at that edge.

The size parameter ``EDGES`` (edges per partition) is set once for both levels
in ``rtl/ebc_defines.vh``. ``W = EDGES / 64`` is the number of 64-bit vector
words in one partition. Edge IDs are local to their partition, so global edge
``g`` of the roadmap is local edge ``g mod EDGES`` of partition ``g div EDGES``.

Top-level ports
---------------

All signals are active high unless the name ends in ``_n``.

=================  =====  ======  ==========  ====================================================
Port               Dir    Width   Clock       Description
=================  =====  ======  ==========  ====================================================
``core_clk``       in     1       ..          115.2 MHz core clock
``cfg_clk``        in     1       ..          57.6 MHz, divided from ``core_clk``, rising edges aligned
``rst_n``          in     1       async       core reset
``cfg_rst_n``      in     1       async       AXI-domain reset
``vox_valid``      in     1       core_clk    voxel beat valid
``vox_ready``      out    1       core_clk    voxel beat ready (registered)
``vox_data``       in     32      core_clk    voxel beat, see `Voxel beat`_
``blk_valid``      out    1       core_clk    blocked-edge beat valid (registered)
``blk_ready``      in     1       core_clk    blocked-edge beat ready
``blk_data``       out    64      core_clk    blocked-edge word (registered)
``blk_last``       out    1       core_clk    last beat of a frame (registered)
``dma_valid``      in     1       core_clk    load beat valid
``dma_ready``      out    1       core_clk    load beat ready (registered)
``dma_data``       in     64      core_clk    load beat, see `DMA records`_
``dma_last``       in     1       core_clk    last beat of a record
``axi_awvalid``    in     1       cfg_clk     AXI4-Lite write address channel
``axi_awready``    out    1       cfg_clk     (registered)
``axi_awaddr``     in     12      cfg_clk
``axi_wvalid``     in     1       cfg_clk     AXI4-Lite write data channel
``axi_wready``     out    1       cfg_clk     (registered)
``axi_wdata``      in     32      cfg_clk
``axi_wstrb``      in     4       cfg_clk
``axi_bvalid``     out    1       cfg_clk     AXI4-Lite write response channel (registered)
``axi_bready``     in     1       cfg_clk
``axi_bresp``      out    2       cfg_clk     always OKAY (``2'b00``)
``axi_arvalid``    in     1       cfg_clk     AXI4-Lite read address channel
``axi_arready``    out    1       cfg_clk     (registered)
``axi_araddr``     in     12      cfg_clk
``axi_rvalid``     out    1       cfg_clk     AXI4-Lite read data channel (registered)
``axi_rready``     in     1       cfg_clk
``axi_rdata``      out    32      cfg_clk     (registered)
``axi_rresp``      out    2       cfg_clk     always OKAY (``2'b00``)
``tck``            in     1       ..          10 MHz test clock, asynchronous
``tms``            in     1       tck         sampled on the rising edge
``tdi``            in     1       tck         sampled on the rising edge
``tdo``            out    1       tck         changes on the falling edge; 0 outside Shift-IR and Shift-DR
``trst_n``         in     1       async       TAP reset
``test_mode``      in     1       static      scan test mode
``scan_en``        in     1       core_clk    scan shift enable, sampled at each phase wrap, see `Scan`_
``scan_in``        in     72      shift_clk*  scan chain inputs, see `Scan`_
``scan_out``       out    72      shift_clk*  scan chain outputs, see `Scan`_
``scan_phase``     out    2       core_clk    shift phase of the current core cycle (registered)
=================  =====  ======  ==========  ====================================================

``test_mode`` and ``scan_en`` must be 0 in functional operation and BIST.

Voxel beat
----------

=========  ===========================================================
Bits       Field
=========  ===========================================================
17:0       voxel key
28:18      reserved, ignored
29         marks only: the beat carries frame marks and no key
30         frame start
31         frame end
=========  ===========================================================

A frame opens at a beat with bit 30 set and closes at a beat with bit 31 set.
One beat may carry both, which makes a frame of at most one key. Every key
beat (bit 29 clear) inside an open frame is probed in all four partitions.
The following beats are protocol errors. Each sets ``STATUS.proto_error`` and
is otherwise handled as stated:

==========================================  =========================================================
Beat                                        Handling
==========================================  =========================================================
frame start while a frame is open           the start mark is ignored; the key, if any, is probed
key beat while no frame is open             the key is dropped
frame end while no frame is open            dropped (unless the same beat carries frame start)
==========================================  =========================================================

``vox_ready`` is high only when all of these hold: the core is out of reset,
the core's run enable copy is set, the index is valid, the core's load mode
copy is clear, no BIST is running, no drain is in progress and the input
buffer has room. ``vox_ready`` falls at the edge that accepts a frame-end
beat and rises again at the edge after the one that accepts the frame's last
readout beat. Frames therefore never overlap. A beat that is dropped as a protocol error, or a
marks-only beat, may hold ``vox_ready`` low for one extra cycle.

Flow control inside the block is by credits. Each partition buffers up to
eight keys, and the top sends a key to the partitions only when all four have
room, so a stall in one partition stops all four and, once the input buffer
is full, the voxel port. Throughput is one key per cycle while no partition
runs out of bank or set-port bandwidth.

Blocked-edge readout
--------------------

When a frame closes and every partition has finished its keys, the top drains
the four blocked-edge vectors on the ``blk`` port as ``4 * W`` beats: partition
0 words 0 to ``W-1``, then partitions 1, 2 and 3. Bit ``i`` of the beat for
word ``k`` of partition ``p`` is local edge ``64 * k + i`` of partition ``p``,
and is 1 when some key of the frame has that edge in its list. ``blk_last`` is
set on the final beat only. An empty frame still drains ``4 * W`` beats of
zeros. Each word is cleared as it is read, so the next frame starts with
empty vectors.

``blk_valid`` is held with ``blk_data`` and ``blk_last`` stable until the
beat is accepted. Backpressure on ``blk_ready`` may last any number of cycles
and loses nothing. With ``blk_ready`` held high the drain sends one beat a
cycle.

Drain timing is fixed, so latency can be measured at the port. The first
beat of a drain is presented (``blk_valid`` rises) at edge ``s + 5`` and can
be accepted from edge ``s + 6``, where ``s`` is the edge that sets the last
vector bit of the frame in any partition, provided the frame-end beat was
accepted by edge ``s - 3``. The five cycles are the partition's ``done``
register, the top's drain start, the read request, the partition's read
register and the top's output register.

Latency
-------

The voxel-to-bit latency counts from the edge that accepts the voxel beat
(edge 0) to the edge that sets a bit of its list in the vector. The pipeline
sets the first bits at edge 8. Each of the four edge groups (ID bits 1:0) has
two set ports, so edges 8 to 12 set up to ten IDs of one group. The bound of
12 cycles therefore holds for every bit of a list that satisfies both of
these, with no other list in flight:

* the list has at most four words, so the four banks read it in one cycle
* no edge group holds more than ten of its IDs

This is the latency scope of the design. A list outside it (five or more
words, or more than ten IDs in one group) is read at up to one word per bank
per cycle and set at up to two IDs per group per cycle. A lone list of ``n``
words with at most ``g`` IDs in one group sets its last bit no earlier than
edge ``7 + max(ceil(n / 4), ceil(g / 2))``. A list of consecutive edges, whose
words hold their IDs evenly over the four groups, sets it at most 3 edges
later. A list of all 1,024 edges of a partition in order (171 words, 256 IDs
a group) therefore sets its last bit by edge 138 and a list of 128 words (768
edges in order) by edge 106. Any other list can take longer, by an amount
that depends on the order of its IDs and is not specified, because each bank
offers the set ports only its oldest word. Younger lists that want the same
banks wait behind a long list, so their latency exceeds 12 cycles too.

Partition ports
---------------

Every output comes from a flip-flop, and every input is registered at the
partition's boundary except ``rd_en`` and ``rd_addr``, which reach the
``rd_data`` register through the read multiplexer so that a word returns one
cycle after its request. The partition is clocked from its ``clk`` port, which carries
``core_clk`` in functional and BIST modes and the partition's shift phase in
shift mode.

================  =====  ======  =====================================================
Port              Dir    Width   Description
================  =====  ======  =====================================================
``clk``           in     1       clock
``rst_n``         in     1       core reset, synchronous to ``clk`` and followed one edge later (see "Resets")
``key_valid``     in     1       a key for this partition
``key_data``      in     18      the key
``key_end``       in     1       frame end: no later key belongs to the frame
``key_credit``    out    1       one pulse for each key that leaves the input buffer
``ld_valid``      in     1       one load write
``ld_mem``        in     3       memory: 0 hash, 1 to 4 banks 0 to 3, 5 seed table
``ld_addr``       in     9       row
``ld_data``       in     64      word (seed table: bits 8:0)
``rd_en``         in     1       read and clear vector word ``rd_addr``
``rd_addr``       in     4       vector word, 0 to ``W-1``
``rd_data``       out    64      the word, one cycle after ``rd_en``
``rd_valid``      out    1       high for one cycle with each read word
``done``          out    1       frame end seen and every buffer, context and pipeline stage empty
``bist_mode``     in     1       SRAMs on their BIST ports; a rising edge clears the fail flags
``bist_valid``    in     1       one march operation
``bist_write``    in     1       1 write, 0 read and compare
``bist_addr``     in     9       row
``bist_data``     in     2       background: bit 0 inverts, bit 1 selects checkerboard
``bist_fail``     out    5       sticky fail flags: 0 hash, 1 to 4 banks 0 to 3
``st_hit``        out    1       one pulse for each key that hits in the hash table
``test_mode``     in     1       scan test mode
``scan_en``       in     1       scan shift enable, sampled by the top at the phase wrap
``scan_in``       in     16      scan chain inputs
``scan_out``      out    16      scan chain outputs (tied low until scan insertion)
================  =====  ======  =====================================================

``key_end`` may come with a key or alone. ``done`` rises once a ``key_end`` has
been seen and all work is finished, and falls at the edge that samples the
first ``rd_en`` after it.
The top holds at most eight keys outstanding in each partition (sent and not
yet returned by ``key_credit``), and its credit counters start at eight after
reset.

Hash table and lists
--------------------

The hash SRAM holds 512 buckets of two ways. A way is 32 bits, way 0 in bits
31:0 of the word and way 1 in bits 63:32.

=========  =================================================
Way bits   Field
=========  =================================================
0          valid
9:1        tag, key bits 17:9
20:10      list pointer ``P``, 0 to 2047
28:21      word count minus one (1 to 256 words)
31:29      spare, written 0, ignored
=========  =================================================

A key is probed at bucket

   ``bucket = key[8:0] XOR (seed[key[17:12]] * {1, key[11:9]})``

where ``seed`` is the partition's 64-entry table of 9-bit seeds and ``*`` is
the product in GF(2^9) with the field polynomial x^9 + x^4 + 1. The seed and
the 4-bit multiplier ``{1, key[11:9]}`` are taken as polynomials over GF(2),
bit ``i`` being the coefficient of x^i, and their product is reduced modulo
the field polynomial. With seed bits ``s8`` to ``s0`` and ``m = {1, key[11:9]}``,
the product is the XOR of ``s * x^3`` and of ``s * x^i`` for each set bit ``i``
of ``key[11:9]``, where one step ``s * x`` is ``{s[7:0], 1'b0}`` XORed with
``9'h011`` when ``s8`` is set. A seed of 0 gives ``bucket = key[8:0]``.

A key hits when a way is valid and its tag equals ``key[17:9]``. If both ways
match, way 0 is used. The key is given back by its bucket and tag, since
``key[17:9]`` is the tag and
``key[8:0] = bucket XOR (seed[tag[8:3]] * {1, tag[2:0]})``, so two keys never
collide on their tag within one bucket. Two different keys of one seed group
(equal ``key[17:12]``) share a bucket under at most one seed. With equal bits
11:9 they never do, and otherwise they do only under the seed
``(a[8:0] XOR b[8:0]) / (a[11:9] XOR b[11:9])``, the quotient taken in
GF(2^9).

Word ``i`` of a list with pointer ``P`` is in bank ``(P + i) mod 4`` at row
``((P + i) div 4) mod 512``. A list word holds six edge IDs:

=========  =================================================
Word bits  Field
=========  =================================================
9:0        ID 0
19:10      ID 1
29:20      ID 2
39:30      ID 3
49:40      ID 4
59:50      ID 5
62:60      count of valid IDs, IDs 0 to count-1 (7 reads as 6)
63         spare, ignored
=========  =================================================

An ID at or above ``EDGES`` sets no bit. ID bits 1:0 select the edge group.

Up to eight lists are in flight in a partition. Each cycle each bank serves
the oldest list that wants it, so a list of up to four words is read in one
cycle when no older list wants its banks. A list may have up to 256 words,
which is more than the 171 words that the 1,024 edges of a partition fill.
Its words wrap from row 511 to row 0 of the banks, like those of any list.

DMA records
-----------

The DMA port is ready only while the core's load mode copy is set and the core
is out of reset. The time for which the copy is set is a load session. A
record is one header beat followed by ``count`` data beats, and ``dma_last``
must be set on its final beat. Data beat ``j`` is written to row ``row + j``
of the named memory, one write a cycle.

============  =================================================
Header bits   Field
============  =================================================
1:0           partition
3:2           reserved, ignored
6:4           memory: 0 hash, 1 to 4 banks 0 to 3, 5 seed table
7             reserved, ignored
16:8          start row
17            reserved, ignored
27:18         count of data beats, 1 to 512, or 0 for a null record
63:28         reserved, ignored
============  =================================================

A seed-table data beat carries the seed in bits 8:0. The hash and bank
memories have 512 rows and the seed table 64.

A null record is a single header beat with count 0 and ``dma_last`` set. Its
other fields are ignored. It writes nothing and is never an error. Every load
session must begin with a null record, because after a reset or a change of
load mode the loader cannot tell whether the DMA is in the middle of a record.
The loader also ignores a null record wherever it expects a header, so the host
may send one between any two records. A beat with ``dma_last`` that arrives
where a data beat is expected ends its record as a data beat, whatever it
holds.

These errors set ``STATUS.load_error``:

=======================================================  ==============================================
Error                                                    Handling
=======================================================  ==============================================
first beat of a load session other than a null record    nothing is written; beats are dropped up to
                                                         and including ``dma_last``, and the next beat
                                                         is a header
memory code 6 or 7, count 0 without ``dma_last``, or     no beat of the record is written; beats are
``row + count`` above the memory's rows                  dropped up to and including ``dma_last``
``dma_last`` before ``count`` data beats                 the beats before the ``dma_last`` beat are
                                                         written, that beat is not; the next beat is
                                                         a header
no ``dma_last`` on data beat ``count``                   the beats up to ``count`` are written; later
                                                         beats are dropped up to and including
                                                         ``dma_last``
``dma_last`` on a header beat with count 1 to 1023       nothing is written; the next beat is a header
=======================================================  ==============================================

A session that loses its first record in this way therefore never sets
``index_valid``. A beat that the port accepts on the edge where the load mode
copy changes is still handled as part of its record, and the new session starts
with the beat after it. A load error is recorded in ``STATUS`` two cycles after
its beat is accepted. The host must clear ``load_mode`` only once the last
record has been accepted.

Register map
------------

The AXI4-Lite slave runs on ``cfg_clk``. Addresses are byte addresses of
32-bit registers, and bits 1:0 of an address are ignored. An address that no
register uses, and every bit that a register's row does not name, reads 0 and
ignores writes. Every response is OKAY.
``axi_wstrb`` selects the bytes written.

Every output of the slave comes from a register, so no input reaches an
output within a cycle. Each ready waits for its valid, and the edges below
are ``cfg_clk`` edges:

=======  ==========================================  ==========================================
Edge     Write channel                               Read channel
=======  ==========================================  ==========================================
``e``    sees ``axi_awvalid`` and ``axi_wvalid``     sees ``axi_arvalid`` high with no read
         both high with no write response pending,   data pending, or with the pending data
         or with the pending one being taken, and    being taken, and raises ``axi_arready``
         raises ``axi_awready`` and ``axi_wready``
``e+1``  accepts address and data together, writes   accepts the read, drops ``axi_arready`` and
         the register, drops both readies and        raises ``axi_rvalid`` with the data
         raises ``axi_bvalid``
``e+2``  drops ``axi_bvalid`` if ``axi_bready`` is   drops ``axi_rvalid`` if ``axi_rready`` is
         high, and may raise the readies for the     high, and may raise ``axi_arready`` for
         next write                                  the next read
=======  ==========================================  ==========================================

A master that holds its valid and ``axi_bready`` or ``axi_rready`` high
therefore gets one write and one read every two ``cfg_clk`` cycles, and the
two channels run independently. The readies never rise without their valids,
and ``axi_awready`` and ``axi_wready`` are always equal, so a write address
alone or write data alone is never accepted.

The read data comes from a copy of the addressed register that the core
takes at the ``core_clk`` edge between ``e`` and ``e+1``. A read accepted at
``cfg_clk`` edge ``e+1`` therefore returns the register's value at the
``core_clk`` edge before ``e+1``. This holds for the AXI domain's own
``CTRL`` as well.

=======  ================  ======  ================================================================
Offset   Name              Access  Fields
=======  ================  ======  ================================================================
0x000    ``ID``            RO      31:16 ``16'hEBC0``; 10:0 ``EDGES``
0x004    ``CTRL``          RW      0 ``run_en``; 1 ``load_mode``; 2 ``count_clear`` (write 1 clears
                                   every counter and ``FRAME_CYCLES``, reads 0)
0x008    ``STATUS``        RO/W1C  0 ``idle``; 1 ``frame_open``; 2 ``index_valid``; 3 ``run_active``;
                                   4 ``load_active``; 5 ``bist_busy``; 8 ``proto_error`` (W1C);
                                   9 ``load_error`` (W1C); 10 ``cfg_reset_seen`` (W1C)
0x010    ``FRAMES``        RO      frames drained
0x014    ``VOXELS``        RO      keys probed, each key once
0x018    ``HITS``          RO      hash hits, summed over the four partitions
0x01C    ``STALLS``        RO      cycles with ``vox_valid`` high and ``vox_ready`` low while
                                   ``run_active`` is set
0x020    ``FRAME_CYCLES``  RO      cycles of the last frame, from the edge that accepts its first beat
                                   to the edge that accepts its last readout beat
0x024    ``BIST``          RO      19:0 fail flags (bit ``5p + m``: partition ``p``, memory ``m``);
                                   20 done; 21 pass; 22 refused
=======  ================  ======  ================================================================

The counters are 32 bits, live in the core domain and wrap. ``run_active``
and ``load_active`` are the core's copies of ``run_en`` and ``load_mode``.
The core is idle between frames when no frame is open, no drain is in
progress, no BIST is running and the input buffer is empty, and ``idle``
reports exactly that condition. A drain is in progress from the edge that
accepts the frame-end beat to the edge that accepts the last readout beat.
The core takes a new value at the first edge at which it is idle and accepts
no voxel beat and starts no BIST. After a drain that is the edge after the one
that accepts the last readout beat, so the next frame already sees the value.

``index_valid`` is set when ``load_active`` falls, provided no load error
occurred and ``cfg_rst_n`` was not asserted since it rose. The index of a load
session during which ``cfg_rst_n`` is asserted is not complete, so
``index_valid`` stays clear until a later session without that reset ends, and
the host must load the index again. ``cfg_rst_n`` outside a load session
leaves ``index_valid`` as it is. ``index_valid`` is cleared when
``load_active`` rises, when a BIST completes and by ``rst_n``.

Where requests meet
-------------------

===================================================  ====================================================
Case                                                 Outcome
===================================================  ====================================================
a key probed while its table is loaded               cannot occur: keys are accepted only with load mode
                                                     clear, and load mode changes only while idle
two lists wanting one bank in one cycle              the older list (allocated first) is served
two IDs of one group in one cycle                    both are set by the group's two set ports; the
                                                     order among pending IDs of a group is free
more than two IDs of one group pending               they wait in the group's storage; order is free
a readout word being set                             cannot occur: the drain starts only when every
                                                     partition is done; were both to meet, the set wins
W1C of ``STATUS`` as the core sets a flag            the flags written 1 are cleared at one core edge
                                                     only, the first after the ``cfg_clk`` edge that
                                                     accepts the write. A flag that the core sets at
                                                     that edge stays 1
``count_clear`` while a counter increments           the clear acts at the two core edges after the
                                                     ``cfg_clk`` edge that accepts the write, so
                                                     events at those edges are not counted
AXI reading a counter as it changes                  the read returns the value at the ``core_clk`` edge
                                                     before the ``cfg_clk`` edge that raises
                                                     ``axi_rvalid``
write and read on the AXI slave together             independent, and each channel answers in order.
                                                     A read accepted at the edge that accepts a write,
                                                     or at the next edge, may return the register as
                                                     it was before the write. A read issued after the
                                                     write response returns it as the write left it
BIST start in an open frame, a drain or load mode    refused: the TAP and ``BIST`` read done and refused,
                                                     and no SRAM is touched
BIST start while a BIST runs                         ignored: done stays 0 until the running BIST
                                                     completes, and then reads that BIST's result
===================================================  ====================================================

Memory BIST
-----------

One controller in the top drives a march to all 20 SRAMs at once through
their BIST ports, one operation a cycle, and each partition compares read data
beside each SRAM into a sticky fail flag. The march is the 14N test of
*Manufacturing Test* (lecture notes, section "O(n) March Test for Memories")
with a solid background, followed by a checkerboard element:

=========  ====================================  ==========
Element    Operations on each row                 Order
=========  ====================================  ==========
M0         write 0                                up
M1         read 0, write 1, read 1                up
M2         read 1, write 0, read 0                up
M3         read 0, write 1, read 1                down
M4         read 1, write 0, read 0                down
M5         read 0                                 up
M6         write C, write ~C, read ~C,            up
           write C, read C
=========  ====================================  ==========

``C`` is the checkerboard word: bit ``i`` of row ``r`` is ``i[0] XOR r[0]``.
On the partition port, the word for ``bist_data = {cb, inv}`` at row ``r`` is
``{64{inv}} XOR (cb ? C(r) : 0)``. M0 to M5 take ``14 * 512 = 7168`` cycles
and M6 ``5 * 512 = 2560``, 9,728 in all. The controller adds at most 16
cycles of start and pipeline drain, so a BIST takes at most 9,744 cycles.

The march detects stuck-at, transition, inter-word coupling and address
decoder faults, the fault models of *Manufacturing Test* (lecture notes,
section "Functional Test Generation"). A coupling fault between neighbouring
bits of one word is detected as follows:

==============================================  ==========================================
Aggressor transition and effect on neighbour    Detected by
==============================================  ==========================================
forces it to the value opposite to the one      M1 to M4, which write both bits together
written with it, or inverts it
rise forces 1, or fall forces 0                 M6, in which every bit rises and falls
                                                once with its neighbours written to the
                                                opposite value (``C`` to ``~C`` and ``~C``
                                                to ``C``), and each of those writes is
                                                read back
==============================================  ==========================================

Coupling between bits of one word that are not neighbours is not covered,
because the seven backgrounds that would cover it need over 50,000 cycles
against the 10,000-cycle bound.

A BIST request that reaches the core while it is idle and not in load mode
starts a BIST. A request that reaches the core while a BIST runs is ignored.
It is neither refused nor queued and leaves the result alone, so done stays 0
until the running BIST completes and then reads that BIST's result. Any other
request (while a frame is open, a drain runs or load mode is set) is refused,
and the refusal reads as done and refused, with pass and every fail flag
clear. Once done is 1, the result changes only when a new request reaches the
core, or by ``rst_n``. A completed BIST leaves march data in every SRAM, so it
clears ``index_valid``, and frames are refused (``vox_ready`` stays low) until
the next load.

TAP
---

The TAP follows IEEE 1149.1: the 16-state controller, a 4-bit instruction
register that captures ``4'b0001``, BYPASS and IDCODE. The block has no pads
and so no boundary-scan register, and the EXTEST and SAMPLE/PRELOAD codes
select BYPASS. ``trst_n`` and five cycles of ``tms`` high both reach
Test-Logic-Reset, which selects IDCODE.

==========  ===============  =====  ===========================================================
Code        Instruction      DR     Description
==========  ===============  =====  ===========================================================
``0001``    IDCODE           32     ``32'h1EBC0001``
``1000``    BIST_START       1      Update-DR with bit 0 set requests a BIST, at the rising
                                    ``tck`` edge that leaves Update-DR
``1001``    BIST_STATUS      23     captures 0 done; 1 pass; 2 refused; 22:3 fail flags
``1111``    BYPASS           1      bypass
others      BYPASS           1      bypass
==========  ===============  =====  ===========================================================

Data registers shift least significant bit first. The start request crosses
to ``core_clk`` through a synchronizer. A request made while the core is in
reset is lost or runs once after the reset, and is never refused. BIST_STATUS
captures the result as static data qualified by a synchronized done flag, and
bits 22:1 read 0 while done is 0. Read BIST_STATUS at least four ``tck`` cycles after the Update-DR of
BIST_START so that the previous result has been cleared.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted and released synchronously. Each is
sampled on its own clock (``core_clk`` and ``cfg_clk``) by a two-stage
synchronizer without an asynchronous clear, whose output clears the top's
registers of the domain. Each partition registers the core reset once more
on its ``clk``, and that copy clears the partition's registers. A register
therefore changes only just after an edge of its own clock, in reset as in
operation, and a reset of one domain alone never changes a register while the
other domain samples it. The clock must run
while the reset is low, since a reset that no edge samples has no effect.
``trst_n`` is asserted asynchronously, as IEEE 1149.1 requires, and released
through a two-stage synchronizer on ``tck``. The TAP reaches the core only
through the BIST start synchronizer, so ``trst_n`` alone changes nothing that
the core samples.

For ``rst_n`` and ``cfg_rst_n``, let ``a`` be the first edge of the domain's
clock that samples the reset low and ``b`` the first edge that samples it
high again. The reset ports are asynchronous, so a change close to an edge
may be sampled at that edge or at the next one.

=====================================  ============================================================
Edge                                   Domain
=====================================  ============================================================
up to ``a + 1``                        works normally, and its ports can still accept a transfer
just after ``a + 1``                   the top's registers of the domain are cleared
just after ``a + 2``                   in a core reset, the partitions' registers are cleared, all
                                       but their port data registers, which have no reset,
                                       and their read port registers and hit flag, cleared at ``a + 3``
                                       (*Specification*, section "Partition resets")
``a + 2`` to ``b + 2``                 no port of the domain accepts a transfer
just after ``b + 1``                   the top's registers are released and load again at ``b + 2``
just after ``b + 2``                   in a core reset, the partitions' registers are released and
                                       load again at ``b + 3``
=====================================  ============================================================

At a partition's own ports, the registers are cleared just after the first
``clk`` edge that samples ``rst_n`` low and released just after the first
that samples it high. Inputs at every edge from the first of these to the
second are lost, and the first transfer into a partition may come at the
next edge. The top keeps every partition input idle until then, because its
own registers first load at the edge where the partitions first sample
``rst_n`` high.

In core reset ``vox_ready``, ``dma_ready`` and ``blk_valid`` are 0, and in AXI
reset ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are 0. The first transfer after a reset may come in the first
cycle after the port's ready rises.

The AXI slave keeps working while only the core is in reset. A read accepted
at a ``cfg_clk`` edge after core edge ``a + 2`` returns the core's reset values
(counters, ``BIST`` and every ``STATUS`` bit but ``idle`` read 0, and ``idle``
reads 1), and one accepted earlier returns the values before the reset,
because its data is copied at the core edge before the one that accepts it. The core samples the AXI domain's
reset at every ``core_clk`` edge. It sets ``STATUS.cfg_reset_seen`` at each
edge outside core reset from the ``core_clk`` edge after ``cfg_clk`` edge
``a + 1`` of ``cfg_rst_n`` to the one that coincides with ``cfg_clk`` edge
``b + 1``.

=============  ===================  ==================================================================
Reset          Minimum length       Effect
=============  ===================  ==================================================================
``rst_n``      4 ``core_clk``       clears the core: input buffer, partitions' pipelines and contexts,
               cycles               the four vectors, readout, loader, counters, BIST controller and
                                    its result, ``index_valid``, the error flags and the core's copies
                                    of ``run_en`` and ``load_mode``. The seed tables return to 0 and
                                    SRAM contents are kept, so the index must be loaded again. The AXI
                                    registers and the TAP are not affected. After release the core
                                    copies the AXI control register, since it is idle.
``cfg_rst_n``  2 ``cfg_clk``        clears ``CTRL``, the ``count_clear`` and W1C pulses and the AXI
               cycles (4            channel state. The core is not touched in mid-frame: it takes the
               ``core_clk``         cleared ``CTRL`` at its next idle point, and sets
               cycles)              ``STATUS.cfg_reset_seen``. A load session during which it is
                                    asserted never sets ``index_valid``, and outside a load session
                                    it leaves ``index_valid`` as it is. At power-up
                                    ``STATUS.cfg_reset_seen`` is set when the core leaves reset
                                    before the AXI domain does, so clear it during bring-up.
``trst_n``     2 ``tck`` cycles     puts the TAP in Test-Logic-Reset with IDCODE selected. A running
                                    BIST continues, and its result stays readable.
=============  ===================  ==================================================================

A reset of the minimum length is sampled low by at least one edge of its
clock even when its first edge falls inside the synchronizer's setup window,
so the domain is cleared. The BIST result crosses to ``tck`` as static data,
so a BIST_STATUS capture within two ``tck`` cycles after the core enters reset
may give, bit by bit, the result from before the reset or 0. In test mode the
reset synchronizers and the partitions' reset stages are bypassed, so the
reset ports act directly and asynchronously.

Scan
----

Scan flip-flops are added after synthesis. ``test_mode`` high selects test
clocking and bypasses the reset synchronizers. The top's two-bit phase
counter runs on ``core_clk`` in every mode and is driven from its register to
``scan_phase``. It is 0 in the first core cycle after the core reset is
released and counts up by one each cycle. The edge that ends a cycle in which
``scan_phase`` is 3 is a phase wrap. Partition ``p`` is on phase ``p``, and the
AXI domain is switched onto phase 3 in test mode.

With ``test_mode`` high, the top samples ``scan_en`` at every wrap and at no
other edge, and the sampled value is the scan enable of every scan flop in
the top and in the partitions until the next wrap. The four phase gates then
work as follows:

=========================================  ==================================================
After a wrap that samples                  Phase gates
=========================================  ==================================================
``scan_en`` high                           gate ``q`` passes the edge that ends the cycle with
                                           ``scan_phase`` = ``q``, so every chain shifts
                                           once, and phase 3 shifts at the next wrap
``scan_en`` low, after a shift period      no gate passes the next three edges, and every
                                           gate passes the next wrap, which is the capture
                                           edge, with the scan enable low
``scan_en`` low, after a capture or a      no gate passes any edge
reset
=========================================  ==================================================

With ``test_mode`` low, every gate passes every ``core_clk`` edge and the scan
enable is 0. ``scan_en`` is an input on ``core_clk`` with the port budget of
the specification, and only its value at a wrap counts, so a change between
wraps waits for the next wrap.

A tester applies a pattern as follows:

1. Hold ``test_mode`` high for the whole test, and release ``rst_n``. In test
   mode ``rst_n`` acts directly, and it stays high during shift and capture.
2. Find the wraps from ``scan_phase``, and drive ``scan_en`` high so that it
   is sampled high at a wrap ``W0``. Changing ``scan_en`` in a cycle with
   ``scan_phase`` at 0 or 1 keeps it clear of the wraps.
3. For a load of ``L`` shifts, keep ``scan_en`` high at the wraps ``W0`` to
   ``W(L-1)`` and low at ``W(L)``. A chain on phase ``q`` shifts at the edges
   that end the cycles with ``scan_phase`` = ``q`` after ``W0``, up to and
   including ``W(L)``, ``L`` times in all. Its ``scan_in`` and ``scan_out`` bits are timed against
   those edges with the port budget of the specification, and ``scan_out``
   shows the next bit after each shift.
4. Every flop captures once at ``W(L+1)``, four core cycles after ``W(L)``.
5. Drive ``scan_en`` high at ``W(L+1)`` to unload the response while the next
   pattern loads, or low to hold the chains until a later wrap samples it
   high.

A pattern of ``L`` shifts and its capture therefore takes ``4 * (L + 1)`` core
cycles.

To end a test, drive ``rst_n`` and ``cfg_rst_n`` low while ``test_mode`` is
still high, hold them for at least two core cycles, then drive ``test_mode``
low and apply the functional reset. The chains leave arbitrary values in every
flop, and the synchronizers take two edges to assert, so a core that left test
mode with its resets released would run on those values first (the readout
can send a beat).

===================  ======================================================
Scan port bits       Chain
===================  ======================================================
``2q``, ``2q + 1``   the top's two chains on phase ``q`` (q = 0 to 3)
``8 + 16p + c``      chain ``c`` of partition ``p`` (c = 0 to 15)
===================  ======================================================

The TAP, its registers, the phase counter and the registers that sample
``scan_en`` are not in any chain.
