closure_2: reset trees, read port clear, SRAM guard and top sizing ECO
======================================================================

Both levels were built again with the fixes below (``closure_2``). The
partition had a whole sign-off run and the top a run of every group but DRC
and the RTL-only groups (bench, coverage, mutants), which the partition's run
covers for the shared RTL. The top's DRC was started on the same GDS in a run
of its own (``top_drc_2a``). The project's own checks ran on both sign-off
runs' outputs.

What changed
------------

RTL, with the report line that asked for it:

- The partition's read port registers (``u_vector.rd_data``,
  ``u_vector.rd_valid``) are cleared synchronously. Cleared through the
  partition's reset tree, they changed 2.2 ns after the edge, and flat setup
  into the top's output queue missed by -2.401 ns (``closure_1b``,
  ``u_part2/reset_stage`` to ``u_output_queue.slot0_data[41]``).

Partition flow:

- Outputs are driven by ``sg13g2_buf_4`` (``buffer_ports -buffer_cell``).
  The default ``sg13g2_buf_1`` took 0.67 ns to drive ``rd_valid``'s 88 fF at
  the top.
- Metal2 to Metal4 are closed over the SRAMs to the global router, in global
  route and in the ECO's incremental route, by obstructions that are removed
  before the database is written (``flow/partition/sram_guard.tcl``).
- ``extract_corners`` carries ``adjust_rc``'s earlier factors (committed after
  this run, see below).

Top flow:

- Reset trees by placement (``flow/top/reset_tree.tcl``): the clear pins of
  each synchronizer are split by halves of their spread into groups of at
  most eight, each under a buffer at its centroid (core reset: 128
  ``sg13g2_buf_4``, 16 ``sg13g2_buf_8``, 2 ``sg13g2_buf_16`` for 730 pins).
- The TAP and scan ports keep off the columns of the spine's narrow supply
  straps.
- The partition abstract keeps the partition's supply shapes that reach past
  its outline as obstructions (77 rectangles on Metal2 to Metal5).
- The flow's SDC gives repair a 1 ns transition limit.
- A sizing ECO on the routed wires (``9_extract``, ``9_size``), extracted in
  a session of its own, after the repair stage's full reroute.
- Six threads a stage (``TOP_THREADS``).

Causes
------

The flat miss of ``closure_1b`` ran from a partition's reset stage through
its reset tree (2.2 ns), the clear arc of ``rd_valid`` and into the top's
readout, where two ``sg13g2_a22oi_1`` drove 1 mm wires (2.16 and 1.30 ns).
With the read port cleared on the edge, no clear arc leaves a partition
through a port that the top captures within a cycle. The top's path to
``dma_ready`` started at the core reset synchronizer and ran through
``sg13g2_buf_1`` chains that ``repair_design`` built for the fanout limit,
5.5 ns deep. The tree by placement reaches the clears in 2.2 ns::

    u_core_reset.stage2$_DFF_P_/Q                      3.973
    core_reset_tree_2_11031/X (sg13g2_buf_16)           5.228
    core_reset_tree_1_111025/X (sg13g2_buf_8)           5.511
    core_reset_tree_0_93979/X (sg13g2_buf_4)            5.806
    u_output_queue.slot2_data[32]$_DFFE_PN0P_/RESET_B  5.810

The two TopMetal1 spacing markers of ``closure_1b`` came from ``tck``'s port
at x = 2,281.46 um, on the column of a narrow VDD strap of the spine
(2,281.44 to 2,283.64 um). The wire had to step aside where it left the
partition's slot, right at the slot's edge. The floorplan now treats the
narrow straps like the partitions' straps when it picks port tracks.

The top's DRC of ``closure_1b`` (``top_drc_1b``, 17,480 s, every deck)
failed on three rules only::

    fail rule/M5.b: 1 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (1170.00, 1213.70) in ebc_top
    fail rule/M5.e: 1 of '5.17. M5.e Min. space of Metal5 lines if, ...' at (1170.00, 1213.70) in ebc_top
    fail rule/TM1.b: 2 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (2280.17, 1214.92) in ebc_top

``TM1.b`` is the pair at ``tck``. ``M5.b`` and ``M5.e`` are a top Metal5 wire
0.01 um from the via stack that joins a partition's edge rail to its strap,
which ends 0.31 um past the outline, where the abstract had clipped it away.
The general extra deck and the latch-up deck found nothing on that layout.
The extra deck's report also holds 16 ``M2.d`` and one ``M3.d`` (minimum
area) markers 3.5 um inside the partitions' spine edges, which sign-off did
not count. They are not in the layout: sign-off's ``checked.gds`` holds only
the shapes of an own macro that lie wholly within 3.5 um of its outline, so a
wire near that line was kept without its via pads. In the streamed top GDS
the same metal meets the rule with its pads (about 0.145 um2, against 0.135
um2 without). No such marker came up on ``closure_2``.

The first partition route of ``closure_2`` stopped at 20, then 40, shorts of
one repair net (``net5937``) to VDD and VSS on Metal5 over bank 3, after 64
iterations. Its global route guide ran up the gcell column at the partition's
east edge over the SRAM on Metal4, where the global router had counted the
SRAM's upright supply pins as tracks. The detailed router could only cross
on Metal5, against its direction and through the macro grid's straps. The
same guide pattern was found in a second placement (``net5931``). With the
guard, no guide crosses an SRAM and the route converged in 11 iterations.

The top's first trial (old partition) came out at -0.162 ns at sign-off
where its ECO had started at +0.908 ns: the repair stage routes every net
again after its repairs. The sizing ECO on the final extraction brought that
database to +0.099 ns with one resized cell. On ``closure_2`` it found
+0.196 ns and resized none.

The partition's first ECO of ``closure_2`` left one net over its
capacitance limit (below). A second ECO with a 15% margin in its sizing loop
resized 332 cells, and its detailed route stopped converging at 40 to 62
violations after 53 iterations, so that run was stopped and the margin taken
out again. The partition of record is the first one.

Results
-------

=============================  ================  ===========================
Figure                         ``closure_1b``    ``closure_2``
=============================  ================  ===========================
Partition verdict              PASS, 29 checks   OPEN, 29 passed, 1 open
Partition setup / hold         +0.216 / +0.084   +0.233 / +0.076
Partition capacitance          met               330 fF against 300, 1 pin
Top setup / hold, worst mode   +0.363 / +0.084   +0.211 / +0.062
Top slew                       4 pins, 2.687 ns  met
Top routing                    2 spacing         clean
Top DRC (all but two decks)    not run           0 markers (``top_drc_2a``)
Top levels                     PASS              OPEN (the partition's row)
=============================  ================  ===========================

Timing is in nanoseconds from sign-off's own groups. The partition's run
ended::

    SIGNOFF OPEN ebc_partition (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

The top's run of every group but DRC, bench, coverage and mutants ended with
22 passed, routing and electrical failing only on the rows of ``closure_1b``
still listed as pending, and levels on the partition's verdict of that
moment. With the rows updated, a run of levels alone reads OPEN.

``top_drc_2a`` ran the kit's main decks and five of its seven extra decks on
the top's GDS with the partitions merged: no marker. The extra deck with the
general rules (``extra0``) and the latch-up deck (``extra4``) take 2.4 and
over 4 hours on one core each and had not ended when this record was
written. On ``closure_1b`` both found nothing.

Own checks on ``closure_2``
---------------------------

=====================  ==========================================================  ======
Check                  Figure                                                      Result
=====================  ==========================================================  ======
flat timing            setup -1.526 ns in func and bist (29 endpoints), hold met   FAIL
insertion and skew     4.243 ns insertion, 0.771 ns skew on core_clk (slow)        PASS
hold buffer area       1.25% of the chip's cell area, 2.30% of the top's           PASS
floorplan, scan flush  16 chains a partition, longest 227; flush of both levels    PASS
four-state reset       RTL and both netlists                                       PASS
IR drop in shift       0.052% partition, 0.214% top                                PASS
port-to-port paths     none                                                        PASS
=====================  ==========================================================  ======

The flat check's worst path is now the partition's hit flag
(``u_hash_probe.hit``, port ``st_hit``), cleared through the reset tree
(0.93 ns from clear to output) and counted by the top's ``u_counters.hits``
in the same cycle. It is the same class as the read port, and needs the same
synchronous clear. The capturing registers are held by the top's core reset,
as for the read port.

Left open
---------

- Flat timing, as above (``signoff/pending``).
- The partition's ``u_bank_read1/read_data[25]$_DFF_PN0_/Q`` drives 330 fF
  against 300 in every mode. Its net also feeds the scan input of
  ``u_bank_read3/read_data[17]`` across bank 3, and with the SRAM guard the
  ECO's reroute runs around the bank. The ECO sizes on the extraction from
  before its own route.
- The flow's typical SPEF was 1/1.12 of nominal, because ``adjust_rc``
  scales by the ratio to its previous factor. The fix in
  ``flow/partition/extract.tcl`` came after this run, so the partition's
  typical view of ``closure_2`` carries the light SPEF. Sign-off extracts its
  own parasitics.
- The run's ``place.tcl`` still named ``sg13g2_buf_8`` in the comment above
  the output buffering, whose command used ``sg13g2_buf_4``. The committed
  comment is corrected; the commands are the same.
- The hand-off work found that the flat check reads the partitions' SPEF a
  second time with ``read_spef -path``, which adds their wire load again. A
  trial on ``closure_1b`` moved the worst slack by 4 ps only, but its TNS and
  the insertion figures of the check may read high.
