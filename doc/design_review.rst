Design review
=============

Before design work started, the plan was checked by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans and the design's own
hazards. Each finding below was shown with a failing case, and the plan was
changed as its fix column says. A later change to the architecture is checked
the same way, and its findings are added to this table.

The last column names the test or run that covers each finding. Where that
test has not been written yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With one fixed XOR fold, a two-way table cannot hold more than about
       200 keys in a partition before some bucket needs a third key (18% of
       random trials succeed at 200 keys, none at 300). About 80% of the hash
       and bank memory could never be used.
     - Seeded fold. The bucket is ``key[8:0] XOR seed[key[17:12]]``, with 64
       loadable 9-bit seeds in each partition that the index builder picks one
       tag group at a time. Trials placed 512 keys.
     - ``model/capacity.py`` reports the keys that the builder places on
       random and clustered roadmaps, stated in *Specification*, section
       "Key capacity". With the plain XOR of this fix it placed 400 keys a
       partition in 20 of 20 random trials, below the 512 expected, for the
       reason found in R10. Bench run ``+test=capacity`` loads a full index in
       every partition and probes every key.
   * - R2
     - high
     - ``cfg_rst_n`` asserted at voxel 2,000 cleared run enable and the hash
       setting asynchronously to ``core_clk``. Keys in flight were probed
       with the wrong setting, and ``vox_ready`` fell in an open frame.
     - The core keeps its own copies of run enable and load mode and takes
       new values only while idle between frames. A lone ``cfg_rst_n`` sets
       ``STATUS.cfg_reset_seen`` and changes nothing else in the core.
     - A bench run with ``cfg_rst_n`` alone in mid-frame, in which the frame
       completes and matches the model, and an AXI access in the first cycle
       after release: bench run ``+test=reset_cfg``.
   * - R3
     - high
     - A lone voxel with a 4-word list of 24 IDs. With two set ports per
       group, a list with seven or more IDs in one group (99% of random
       lists) set its last bit at edge 13 or later. The earlier stage table
       followed only the first ID.
     - The pipeline was shortened so that the first bits are set at edge 8.
       The latency scope that the two set ports per group allow is stated in
       *Interfaces and registers*, section "Latency".
     - Bench run ``+test=latency``, which checks every bit of the worst list
       inside the scope, prints ``FIGURE latency_cycles`` and reports the
       latency of a list outside the scope: bench run ``+test=latency``
       (12 cycles inside the scope, 12 to 27 outside it).
   * - R4
     - medium
     - A core reset after two data beats of a DMA record turned the third
       data beat into a header, and every later beat was written as data to
       the wrong memory. Clearing load mode in mid-record, or an overrun, did
       the same.
     - ``dma_last`` marks the last beat of every record. After a reset or a
       change of load mode the loader drops beats up to the next
       ``dma_last``. A count or row out of range sets ``STATUS.load_error``.
     - Bench runs with a core reset in mid-record, load mode cleared in
       mid-record and an overrun, each followed by a clean record that must
       load correctly: bench runs ``+test=load`` and ``+test=load_change``,
       and ``+test=reset_core`` for the core reset in mid-record.
   * - R5
     - medium
     - A BIST start from the TAP at voxel 1,000 moved every SRAM onto its
       BIST port in mid-frame. The frame was corrupted, and the index held
       march data while the status still showed idle and run enable on.
     - BIST starts only while the core is idle and not in load mode. A
       request is ignored while a BIST runs and refused otherwise. A completed BIST clears ``index_valid``, and frames
       are refused until the next load.
     - A bench run in which a BIST start in mid-frame is refused and the
       frame completes, and frames after a BIST are refused until a load:
       bench run ``+test=bist``.
   * - R6
     - medium
     - Counters on ``cfg_clk`` fed by one-cycle core pulses missed every other
       pulse, so a 4,000-voxel frame was counted as 2,000 voxels.
     - The counters are in the core domain, with an adder for up to four hits
       a cycle, and AXI reads them over the timed synchronous path.
     - Bench run ``+test=workload`` compares FRAMES, VOXELS and HITS with the
       model's counts after the 4,000-voxel frame, and ``+test=axi`` the
       clear and the register rules.
   * - R7
     - medium
     - With one data bit per write, every word holds all zeros or all ones,
       so a coupling fault between two bits of one word (a rising bit 0
       forcing bit 1 high) is never seen. Seven backgrounds would find it but
       need over 50,000 cycles.
     - A background select adds a checkerboard element (2,048 cycles) to the
       14N march (7,168 cycles). The faults left uncovered are stated in
       *Interfaces and registers*, section "Memory BIST".
     - ``scripts/bist_faults.sh``, a testbench that injects stuck-at,
       transition, inter-word coupling, neighbouring-bit coupling and decoder
       faults and detects each (31 cases pass since R15). Bench run
       ``+test=bist`` prints ``FIGURE bist_cycles``: 9,755 on the RTL and on
       the top's routed netlist in the top's sign-off run (``gatesim``).
   * - R8
     - medium
     - An outline sized from the synthesized area (290,000 um2 and the SRAMs)
       at 52% reaches about 57% once scan (15 um2 a flop) and clock tree and
       repair (15 to 20%) are added.
     - The outline is sized from the placed estimate, about 2.18 mm2 or
       1,870 by 1,170 um, as derived in *Specification*, section "Partition
       outline".
     - ``scripts/check_floorplan.tcl`` (``make part-check``) on the placed
       partition checks utilization and the 1.6:1 aspect: 50.2% on an
       outline of 1,941.60 by 1,213.38 um, recomputed from the synthesis.
   * - R9
     - low
     - Six top chains over four shift phases gave phases of 512, 512, 256 and
       256 top flops, a 9% imbalance in shift current.
     - Eight top chains, two a phase.
     - The scan flush script (``make scan-flush``) shifts every chain of
       both routed netlists and passes. The top's eight chains hold 764
       flops, and its four clock groups hold 198, 196, 151 and 219 flops
       (phase 3 takes the AXI domain too).

A second review of the plan worked six more cases through it by reading
only. Each was shown with a directed test on the design as it stood, failed
there, and was fixed at its cause. The tests named below fail on the RTL
before these fixes (commit ``cbd272b``) and pass after them, as
``tb/README.rst`` records.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R10
     - high
     - Keys 0x00000, 0x00200 and 0x00400 share bits 8:0 and seed group, so
       with ``key[8:0] XOR seed`` all three fall in one two-way bucket under
       every seed. Any three keys that differ only in bits 11:9 (voxels 8
       apart in ``y``) do this, and the builder can place none of them, or
       leaves a voxel out so that its edges read free.
     - The bucket is ``key[8:0]`` XORed with the product of the seed and
       ``{1, key[11:9]}`` in GF(2^9), so two keys of a group share a bucket
       under at most one seed. The key still follows from bucket, tag and
       seed table. Capacity rose from 400 to 810 keys a partition on random
       roadmaps (480 clustered).
     - Bench run ``+test=fold`` (in ``+test=capacity,fold,long_list``) loads
       an index built by the model over columns of keys that differ only in
       bits 11:9 and probes every key. ``model/capacity.py`` gives the new
       capacity, and ``tests/test_model.py`` checks the three keys above.
   * - R11
     - high
     - Setting load mode after reset is a change of load mode, so the loader
       dropped beats up to the next ``dma_last``, which was the whole first
       record of the session (for example partition 0's seed table), with
       no error. The loader cannot skip the drop, since after a reset it
       cannot tell whether the DMA is in mid-record.
     - A null record, one header beat with count 0 and ``dma_last``, is
       ignored wherever the loader meets it and must open every load
       session. It ends any drop without losing a record.
     - Bench run ``+test=null_record`` (in ``+test=load,null_record``):
       sessions that open with a null record and carry null records between
       records load every record, checked by probing. The case generator
       opens every load session with one.
   * - R12
     - medium
     - A voxel near the arm's base that blocks 120 edges of a partition needs
       a list of 20 words, but the entry's 4-bit word count describes at
       most 16 words (96 edges).
     - The word count takes four of the spare bits of each way and is 8 bits
       wide, for lists of up to 256 words. A list of all 1,024 edges needs
       171.
     - Bench run ``+test=long_list`` with lists of 20, 128 and 256 words, each
       checked bit for bit against the model. The latency of a list outside
       the 12-cycle scope is stated in *Interfaces and registers*.
   * - R13
     - medium
     - ``scan_en`` falling 12 ns into a shift period, inside its 40% input
       budget, left phases 2 and 3 one shift short and started capture on
       every gate at once, and ``scan_en`` low for one period gave four
       capture edges. No port carried the phase for the tester to align to.
     - ``scan_phase[1:0]`` carries the phase counter out. ``scan_en`` is
       sampled only at the phase wrap, each load ends with exactly one
       capture edge on every gate, and the gates stay closed until a wrap
       samples ``scan_en`` high.
     - Bench run ``+test=scan_capture`` (in ``+test=bist,scan_capture``)
       counts the clock edges of a clock group around every wrap. The scan
       flush check shifts every chain aligned to ``scan_phase``.
   * - R14
     - medium
     - ``cfg_rst_n`` alone cleared run enable asynchronously just before a
       ``core_clk`` edge that sampled it, on a path timed as synchronous, and
       ``rst_n`` alone cleared a counter that an AXI read was sampling.
       Recovery checks cover only the release, so sign-off could not see it.
     - ``rst_n`` and ``cfg_rst_n`` are asserted as well as released through
       their synchronizers, so a register changes only just after an edge of
       its own clock. ``trst_n`` stays asynchronous, as IEEE 1149.1 requires.
     - Bench run ``+test=reset_cross`` (in ``+test=reset_cfg,reset_cross``)
       asserts each reset alone near the other clock's edges and checks the
       outcome and an access in the first cycle after release. The top's
       timing report and the flat timing check time the clear-to-output
       arcs, so these paths are timed as data.
   * - R15
     - medium
     - With the march ending at all zeros, the checkerboard element never
       let bit ``i`` fall while its neighbour ``j`` should be 1, so a fall of
       ``i`` that forces ``j`` to 0 passed in half of the neighbouring pairs.
     - The checkerboard element runs five operations a row: write pattern,
       write inverse, read inverse, write pattern, read pattern. The BIST
       takes at most 9,744 cycles.
     - ``scripts/bist_faults.sh`` injects neighbour coupling faults of both
       kinds on even and odd bits, above and below, on even and odd rows:
       31 of 31 are caught, where four escaped before. The bench prints
       ``FIGURE bist_cycles`` (9,755 at the ports).
   * - R16
     - high
     - With the clear-to-output arcs timed, the core reset's assertion
       reached the hash SRAM's address pins through the partitions' cleared
       key registers: flat setup -6.350 ns in func at the slow corner on
       5,211 endpoints (``signoff_1``). The path spent 6.6 ns of the period
       in the reset wiring, from the top's synchronizer through the spine to
       each partition's clear pins, before any logic.
     - Registers that only carry port data into an SRAM have no reset, since
       each access is stopped by its reset enable. Each partition registers
       ``rst_n`` once in its own reset stage, which drives every clear pin,
       with the test bypass of the top's synchronizers. The partition flow
       builds the stage's tree by placement and times the clear arcs in
       every repair.
     - ``make check-flat-timing``; the probes of ``make probe-runs`` hold the
       reset pulse length that its clear-path exception rests on.
   * - R17
     - medium
     - ``axi_awvalid`` reached ``axi_wready`` through logic only, so one path
       spent both sides' 7.8 ns port budgets in a ``cfg_clk`` period (output
       setup -0.004 ns in ``top_route_4``).
     - The AXI4-Lite readies and responses come from registers, and the slave
       reads the core through an unreset copy on ``core_clk``, so no clear
       path crosses into ``cfg_clk``.
     - ``make check-port-paths`` (fails on the earlier RTL with four pairs),
       bench run ``+test=axi`` and sign-off's output setup.
   * - R18
     - high
     - After R16, flat setup still missed by -2.401 ns in func at the slow
       corner (``closure_1b``, 503 endpoints): the partition's reset stage
       cleared its read port (``rd_valid``, ``rd_data``) 2.2 ns after the
       edge through its reset tree, and the read port drives the top's
       readout into the output queue within one cycle. The top's core reset
       reached ``dma_ready`` through ``sg13g2_buf_1`` chains 5.5 ns deep.
     - The read port is cleared synchronously, one edge later, while the
       top's output queue is already in reset, so no clear arc leaves a
       partition through it. The top's reset trees are built by placement
       with at most eight loads a buffer (2.2 ns from the synchronizer to
       the clears). Flat setup then read -1.526 ns on 29 endpoints
       (``closure_2``), through the hit flag (``st_hit``), which
       ``closure_3`` clears synchronously as well. A probe of every
       partition output on ``closure_2`` found no other clear path below
       +0.296 ns. Flat setup then read -0.053 ns on 3 endpoints
       (``closure_3``), from the top's core reset through
       ``u_input.credits`` into a partition's ``port_valid``. Its cause was
       in the flow, not the RTL: the partition's timing view left the
       derates of the partition's own paths out of its input checks, so the
       top read that path 0.121 ns too well. The views now carry them
       (``flow/model_derate.tcl``), and flat setup read +0.030 ns
       (``closure_4b``, and the same layout in the closing run
       ``signoff_4``; the worst path a partition's reset stage to a
       ``scan_out`` bit). Release 2.0's partition passed its own sign-off
       by 0.033 ns and missed flat setup by 0.090 ns on its own paths, so
       release 2.1 repairs the partition to a setup margin and reads
       +0.014 ns flat (``runs/release_2_1.rst``).
     - ``make check-flat-timing``; bench runs ``+test=reset_core`` and
       ``+test=reset_all``, and ``make four-state-reset`` on the RTL and both
       netlists.
   * - R19
     - medium
     - After release 1.0, a stricter reading of the kit's antenna deck, which
       counts a driver's diffusion only from the layer at which the wires
       join it, found two SRAM inputs in every partition over the cumulative
       ratio of 200: ``u_bank_sram1`` A_BIST_ADDR[0] at 225.1, whose net
       steps over another net on a Metal4 jumper 174 um from the pin and so
       meets its buffer only on Metal4, and ``u_hash_sram`` A_DIN[44] at
       204.9, whose net reaches its buffer only on Metal5 past 193 um of
       Metal4. Sign-off's ``antenna`` group and the kit's deck pass both.
     - Release 1.1's metal-only ECO (``eco/eco1_partition.tcl``) puts a
       jumper to the layer above into each gate's run beside the gate, on
       release 1.0's routed partition. No cell moves, and two nets are
       rerouted (``runs/eco1.rst``).
     - ``make check-antenna-part check-antenna-top``, which fail on any gate
       over 200 in the stricter reading, and their bad inputs
       ``check-antenna-fault check-antenna-top-fault`` on release 1.0's GDS;
       sign-off of ``signoff/ebc_partition_eco1.toml`` with ``[frozen]``.
   * - R20
     - medium
     - Release 1.0's top view gave ``core_clk``'s clock tree arcs as 1.579
       to 1.629 ns at the slow corner, ending at the partitions' ``clk``
       pins, while the flops and SRAM clock pins see 3.288 to 4.065 ns flat;
       at the fast corner its minimum (1.281 ns) lay above its maximum
       (0.711 ns). A chip tree balanced to the arcs would clock this block
       about 2.4 ns late.
     - ``make handoff`` measures the insertion flat at each corner and
       writes it into the arcs of every top view (``flow/handoff/tree.tcl``,
       ``runs/handoff_2.rst``).
     - ``make handoff``, which holds the arcs to flat insertion within
       0.01 ns at the slow and fast corners, minimum below maximum;
       ``make handoff-bad`` on the views as written.
   * - R21
     - medium
     - Release 1.0's views carried no on-chip variation: a view's checks are
       not derated by the next level, so with sign-off's 5% derates the top's
       view read input setup up to 0.41 ns and hold up to 0.26 ns better
       than flat. The fold that the top's flow uses crashed OpenSTA in the
       top's ``shift`` view session, on an input delay with a reference pin
       whose clock the session deletes.
     - Every hand-off view has the derates folded into its input checks,
       the phase clocks' port delays are written without a reference pin in
       the view sessions, and the inputs that lose them are timed against
       ``core_clk`` (``flow/handoff/view.tcl``, ``runs/handoff_2.rst``).
     - ``make handoff``, which holds every input group of ``func`` and
       ``shift`` to flat timing with the derates within 0.10 ns at the slow
       and fast corners; ``make handoff-bad`` on the views as written.
   * - R22
     - medium
     - A whole ``make signoff`` rebuilds the partition and the top from RTL
       before the top's sign-off, and took 6 hours for release 1.0 on one
       machine and about 8 on another, longer than a run can be given before
       its results must be committed. A derivative that changes one level
       meets the same wall, and the top's run had no way to read a partition
       that was already signed off.
     - The partition is released as a hard macro: its closing run
       (``make signoff-partition``) ends by writing a release package, whose
       views and reports are committed with a manifest of MD5 sums, and
       whose databases, netlists, GDS and parasitics go to a release store.
       The partition's configuration holds the committed views to its build
       (``[[rebuilt]]``), and the package must match the committed manifest
       by content. The top's closing run (``make signoff-top``) restores the
       packages by their sums, names the partition's release report in its
       ``[[macro]]``, and runs no flow (``runs/release_1_1.rst``).
     - ``make signoff-partition`` (``release_1_1``), whose package step
       fails on any file that differs from the committed manifest;
       ``make release-fault``, which sees a drifted and a damaged manifest
       fail; sign-off's ``rebuilt`` and ``levels`` groups. The top's closing
       run on the package (``make signoff-top``, ``release_1_1``) restored
       it by its sums and passed ``levels``; its sign-off runs failed only
       ``equiv`` ``registers``, a ``tool:`` row (R24).
   * - R23
     - medium
     - Release 1.1's top views, with the derates folded in, still read some
       port groups better than flat timing of the layout: AXI4-Lite input
       setup by 0.091 ns and voxel input hold by 0.032 ns at the slow
       corner, and the register-to-port paths up to 0.10 ns (``tdo``) and
       0.17 ns (``scan_out``) short. The integration notes asked you to keep
       that margin by hand.
     - ``make handoff`` measures each port group against flat timing with
       the derates and moves its input checks and output arcs by the
       residual and a guard of 0.015 ns, with a min view for output hold,
       so that every group reads 0.015 ns worse than flat at the slow,
       typical and fast corners (``runs/handoff_3.rst``).
     - ``make handoff``, which fails any group that reads better than flat
       timing with the derates; ``make handoff-optimistic`` on the views
       before the move (68 checks in 12 groups).
   * - R24
     - low
     - The top's scan flops take their scan enable from a register, the
       clock unit's ``shift_enable``, not from the ``scan_en`` port. A
       comparison of the final netlist with the synthesized one that holds
       only the port at 0 leaves all 803 scan flops' scan inputs free.
       Sign-off's ``equiv`` failed exactly these 803 in its whole runs of
       release 1.1's top, while its runs of the same netlists that left
       groups out proved them (``runs/release_1_1.rst``).
     - The register resets to 0, and with ``scan_en`` at 0 its next state is
       0. ``make check-equiv-top`` proves that hold in both netlists, then
       compares every register's next state with it applied. The top's
       configuration holds the scan flops' ``SCE`` pins at 0 under
       ``[[inserted]]``, and the recorded whole run of release 2.0's top
       closing run passed sign-off's item, 881 of 881
       (``runs/release_2_0.rst``).
     - ``make check-equiv-top`` (876 of 876 registers in release 2.0's top
       closing run) and ``make check-equiv-top-fault``, which plants a register fed
       by its own output and a shift enable fed from 1.

These budgets were also recomputed and found sound: the eight-entry credit
loop against a round trip of about five cycles, the drain of 48 and 64 beats
at 768 and 1,024 edges, the list capacity of 2,048 words, the SRAM read path
(about 0.8 ns of slack at the slow corner with 5% derate), the clock insertion
of about 3.5 ns against 5.1 ns, the IR-drop shares, the port counts, the
corridor and die arithmetic and the gating of the shift phases. Because the
tree takes about 3.5 ns of the period, the output budgets must be constrained
from the mean clock arrival at the port registers (``at_mean_arrival``), as
the timing rules of the sign-off command require.
