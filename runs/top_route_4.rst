top_route_4: the top's clock balance and shift-mode repair
==========================================================

A trial of the top's flow after ``signoff_1``, on the same RTL, partition
and floorplan (commit ``f0b62b5``; the whole sign-off of record is
``signoff_1``, on the flow before it). It was judged by a partial sign-off
run, ``--only`` every group but lock, bench, rtl, mutants, coverage,
gatesim, equiv, drc and levels, and by the project's insertion and skew
check on that run's extraction. DRC, LVS's own group, the gate-level bench
and the other own checks were not run on it.

Causes read in ``signoff_1``
----------------------------

- Skew 1.376 ns (insertion and skew check, func, slow). The top's flops came
  3.995 to 4.682 ns after the core_clk port and the partitions' flops 3.305
  to 4.037 ns. The clock tree stage balanced every branch to the latest one,
  which was the six free core_clk flops (phase counter, shift enable, core
  reset synchronizer) behind up to 40 of the tree builder's delay buffers
  (``delaybuf_*_core_clk``, 4.84 ns on the estimate), and it counted a
  partition as its clk pin plus the view's largest clock tree path (2.278
  ns, a falling arc) where the flops lie between the rising min and max
  paths (1.529 and 2.192 ns). The placement estimate then moved the
  branches by up to 0.4 ns once extracted.
- Shift setup -0.309 ns at the partition gates: the shift enable register,
  clocked 3.5 ns after the gates, drove them through a string of
  sg13g2_buf_1 at 0.77 ns of slew. The flow's SDC holds test_mode low, and no
  repair had seen these paths.
- Crossings: the scan stage put a synchronizer's second stage elsewhere in
  the chain, so each first stage fed two flops.

Changes
-------

- ``cts.tcl``: partitions counted at the middle of the view's rising clock
  tree paths; branches balanced to the latest gated branch, and the free
  flops hung higher on their path behind an sg13g2_buf_4 (``rehang_branch``,
  8 of the tree builder's buffers removed); the AXI mux's test input moved
  before balancing, since its load had made phase 3's flops 0.3 ns late.
- ``shift_repair.tcl`` (new stage ``top-shift``): setup then hold under the
  shift mode's SDC, one corner's cells a session. With both corners loaded,
  the phase clocks took the slow corner's latency up to their gates at the
  fast corner too: that session found 1,514 hold misses of up to -1.7 ns and
  stopped with RSZ-0060. Setup repair strung 27 sg13g2_buf_1 after a
  partition output (a path between phases went from -0.2 to -1.02 ns on the
  estimate); such strings are removed after the repair (62 buffers), and
  the worst shift setup on the estimate went from -1.793 to -0.335 ns.
- ``eco.tcl``: every branch's mean arrival measured on the extraction at the
  slow corner and moved to the median branch by adding or removing delay
  buffers (branches from 3.382 to 3.750 ns, balanced to 3.637 ns); capacitance
  margin 30% and hold margin 0.1 ns on the new route's estimate.
- ``scan.tcl``: each synchronizer's second stage follows its first in the
  chain, and both stay in one chain.

Results (partial sign-off run and own check, slow corner unless stated)
-------------------------------------------------------------------------

==============================  =========================  ======================
Figure                          ``signoff_1``              this trial
==============================  =========================  ======================
Skew, core_clk, func            1.376 ns                   0.730 ns (check PASS)
Skew, shift phases 0 to 3       0.742 to 1.299 ns          0.655 ns each
Insertion, core_clk             4.681 ns                   4.108 ns
Setup, shift                    -0.309 ns (3 endpoints)    met
Hold, fast, every mode          -0.090 ns                  met
Output setup, func and bist     met                        -0.004 ns (axi_awvalid to axi_wready)
Clock slew, typical             9 pins over 150 ps         met
VSS drop                        0.97%                      0.75% (against 0.6%)
Pins over capacitance           13                         10 (673 fF worst)
Ports without a buffer          19                         30
TopMetal1 shorts of scan_in[2]  8                          8, at the same places
Crossings                       2 first stages in chains   2 items: the second stage's scan mux takes the shift enable
Router violations after eco     8                          8
==============================  =========================  ======================

Seen and left: the shorts of ``scan_in[2]`` come back at the same places, so
they follow from the port's placement and not from one route; the
crossings check now reads the second stage's scan enable as logic between
the stages; more ports meet logic without a buffer. The trial's database
was not streamed through DRC and LVS by sign-off, and ``signoff/pending``
still describes ``signoff_1``.
