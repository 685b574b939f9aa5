bist_results_1: memory BIST on the routed netlists for hand-off
================================================================

The memory BIST was run through the TAP on the routed netlists of both
levels, as chip integration receives them, and on the RTL. The netlists are
the ``layout/final.v`` of the sign-off runs of ``closure_1b``
(``build/signoff/ebc_top`` and ``build/signoff/ebc_partition``). The top's
netlist holds the four copies of ``ebc_partition`` as instances, and the
partition's routed netlist was linked under each of them, so every SRAM,
BIST port and fail flag of the 20 SRAMs is routed logic. The top's own
sign-off ran ``+test=bist`` on its final netlist too, but with the
partitions as RTL (``gatesim``), so this is the first BIST run on both
routed netlists together.

Commands, on one machine with three build threads::

    BIST_THREADS=3 make bist-handoff       # RTL, routed, routed with faults
    BIST_THREADS=3 make bist-handoff-bad   # routed, one planted stuck-at cell
    make bist-faults                       # the fault list of the BIST fault testbench, RTL

The outputs are in ``build/sim/bist`` (``rtl``, ``routed``, ``faults`` and
``bad``) and ``build/bench/faults``.

Clean runs
----------

Every run is a zero-delay Verilator build, the routed ones with cell models
from the kit's Liberty functions and the kit's SRAM model. The routed build
took 200 s and the run about a second. The lines that matter, from the
routed run::

    bist: routed: bist: IDCODE 1ebc0001
    bist: routed: bist: STATUS 00000401 before the start
    bist: routed: bist: BIST_START updated at core cycle 670
    bist: routed: bist: BIST_STATUS 000000 while running
    bist: routed: FIGURE bist_cycles 9754
    bist: routed: bist: u_part0: bist_mode high 9740 cycles, 9728 operations, 4096 writes
    bist: routed: bist: BIST_STATUS 000003: done 1, pass 1, refused 0, fail flags 00000
    bist: routed: bist: BIST register 00300000: done 1, pass 1, refused 0, fail flags 00000
    bist: routed: BIST PASS

==========================================  ===========  ===========
Figure                                      RTL          routed
==========================================  ===========  ===========
Cycles, Update-DR of BIST_START to done     9,754        9,754
read in the ``BIST`` register
Cycles with ``bist_mode`` high, each        9,740        9,740
partition
March operations, each partition            9,728        9,728
Writes, each partition                      4,096        4,096
``BIST_STATUS``                             ``000003``   ``000003``
SRAMs passing                               20 of 20     20 of 20
==========================================  ===========  ===========

The specification's target is 10,000 cycles on the routed netlist, so it is
met with 246 cycles to spare. The 9,754 cycles count from the falling
``tck`` edge that leaves Update-DR to the AXI4-Lite read that first shows
done, so they include the start synchronizer and the read. The controller's
own march takes 9,740 cycles at the partitions' pins, within the 9,744 of
*Interfaces and registers*. The top's sign-off bench gave 9,753 cycles on
RTL, read at a different phase of the AXI4-Lite polling.

Each SRAM's flag, from ``BIST_STATUS`` after done (all 20 read pass, on both
RTL and the routed netlists):

=========  =========  =========  =========  =========  =========
Partition  hash       bank 0     bank 1     bank 2     bank 3
=========  =========  =========  =========  =========  =========
u_part0    pass (0)   pass (1)   pass (2)   pass (3)   pass (4)
u_part1    pass (5)   pass (6)   pass (7)   pass (8)   pass (9)
u_part2    pass (10)  pass (11)  pass (12)  pass (13)  pass (14)
u_part3    pass (15)  pass (16)  pass (17)  pass (18)  pass (19)
=========  =========  =========  =========  =========  =========

The number in parentheses is the flag's bit, ``5p + m``.

Fault runs
----------

Two sets of fault runs use the fault-injecting SRAM model of ``tb/models``.
``make bist-faults`` runs the full list of the BIST fault testbench on the RTL
(31 runs, 29 s with the build). ``make bist-handoff`` runs one fault of each
class on the routed netlists with the hand-off testbench (7 runs after a
190 s build). Every caught fault raised its own SRAM's flag and no other, and
every run took 9,756 cycles (fault testbench) or 9,754 (hand-off testbench).

==============================  ==================================  ===========  ===========
Class                           Models                              RTL          routed
==============================  ==================================  ===========  ===========
stuck-at                        ``sa0``, ``sa1``                    2 of 2       2 of 2
transition                      ``tf_up``, ``tf_down``              2 of 2       2 of 2
coupling between rows           ``cf_inter``                        2 of 2       1 of 1
address decoder                 ``af_alias``, ``af_none``           2 of 2       1 of 1
neighbour bits in one word      ``cf_intra``, ``cf_up0``,           21 of 21     1 of 1
                                ``cf_up1``, ``cf_down0``,
                                ``cf_down1``
bits in one word, not           ``cf_far``                          0 of 1       not run
neighbours                                                          (escape)
all planted faults                                                  29 of 30     7 of 7
==============================  ==================================  ===========  ===========

The clean run of the fault list passed with no flag. The one escape is the
coupling between bits 8 and 10 of one word, which the march does not cover
and the list expects to escape (*Interfaces and registers*, section "Memory
BIST"). The routed runs were::

    bist: faults: caught stuck_at_0: sa0 in u_part0.u_hash_sram row 17 bit 5, flag 0 alone, 9754 cycles
    bist: faults: caught stuck_at_1: sa1 in u_part1.u_bank_sram0 row 300 bit 63, flag 6 alone, 9754 cycles
    bist: faults: caught transition_up: tf_up in u_part2.u_bank_sram1 row 0 bit 0, flag 12 alone, 9754 cycles
    bist: faults: caught transition_down: tf_down in u_part3.u_bank_sram3 row 511 bit 31, flag 19 alone, 9754 cycles
    bist: faults: caught coupling: cf_inter in u_part0.u_bank_sram2 row 10 bit 3, flag 3 alone, 9754 cycles
    bist: faults: caught decoder: af_alias in u_part2.u_hash_sram row 50 bit 0, flag 10 alone, 9754 cycles
    bist: faults: caught neighbour: cf_down0 in u_part1.u_hash_sram row 317 bit 41, flag 5 alone, 9754 cycles

Bad input
---------

``make bist-handoff-bad`` runs the routed check exactly as handed over, but
with bit 5 of row 17 of bank SRAM 1 in ``u_part2`` stuck at 0. It failed on
that SRAM alone, as it must::

    bist: routed: SRAM 12 u_part2 bank SRAM 1 FAIL
    bist: routed: bist: FAIL u_part2 bank SRAM 1 (flag 12) reads 1, expected 0
    bist: routed: bist: FAIL pass bit 0, expected 1
    bist_handoff: FAIL failed runs: routed
    bist_handoff_bad: PASS

What was not run
----------------

* No BIST run has the routed delays. The runs are zero-delay, so they show
  that the routed netlists implement the march and the flags, and the timing
  of the BIST paths rests on the sign-off runs' ``bist`` mode, which met setup
  and hold at every corner on both levels.
* The SRAM is the kit's behavioral model, or the testbench's fault model,
  never a model of the macro's own timing.
* The full fault list ran on the RTL only. The routed netlists ran one fault
  of each class, the expected escape not among them.
* The runs are two-state, so they cannot show unknown values. The four-state
  reset simulation (``make four-state-reset``) covers the outputs after
  reset.
