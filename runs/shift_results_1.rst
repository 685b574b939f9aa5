shift_results_1: scan shift on the routed netlists for hand-off
================================================================

Every chain of both routed netlists was shifted in the tester's sequence,
aligned to ``scan_phase``: a flush of alternating and pseudo-random data, and
two loads of pseudo-random data, each with its capture and unload. The
netlists are the ``layout/final.v`` of the sign-off runs of ``closure_1b``
(``build/signoff``), and the top's netlist links the partition's under its
four instances, so the top's runs cover all 72 chains, 8 of the top and 16 in
each partition. The loads ran zero-delay in Verilator and with each corner's
delays in Icarus, from an SDF that OpenSTA wrote from sign-off's extraction.

Commands::

    SCAN_THREADS=2 make scan-flush
    make shift-sdf
    make scan-pattern
    SCAN_THREADS=2 make scan-pattern-bad

The outputs are in ``build/simchecks/scan`` (flush), ``build/sim/sdf``,
``build/sim/scan`` and ``build/sim/scan_bad``.

Chains
------

``make scan-pattern`` traced each chain in the routed databases
(``final.odb``) from its ``scan_in`` port through buffers and delay cells to
its ``scan_out`` port. Every scan flop is in a chain: 803 of 803 in the top
and 3,622 of 3,622 in the partition, 15,291 in all. The simulated length of
each of the 72 chains equals the traced one.

=======  =====  ======  ==========================================  ==========================================
Chain    Phase  Flops   First flop (after ``scan_in``)              Last flop (before ``scan_out``)
=======  =====  ======  ==========================================  ==========================================
top 0    0      99      ``u_output_queue.slot2_data[30]``           ``u_output_queue.slot1_data[54]``
top 1    0      99      ``u_output_queue.slot1_data[9]``            ``u_output_queue.slot0_data[51]``
top 2    1      98      ``u_counters.frame_timer[2]``               ``u_counters.frame_cycles[14]``
top 3    1      98      ``u_counters.frame_timer[17]``              ``u_counters.count_clear_seen``
top 4    2      74      ``u_input.tail_key[1]``                     ``u_core_control.load_error_seen``
top 5    2      75      ``u_bist.result_fail[0]``                   ``u_readout.fetched[3]``
top 6    3      208     ``u_loader.beat_data[3]``                   ``u_read_copy.read_value[27]``
top 7    3      52      ``u_axi.read_select[2]``                    ``u_axi.write_ready``
part 0   p      227     ``u_hash_read/read_data[9]``                ``u_hash_read/read_data[24]``
part 1   p      227     ``u_hash_read/read_data[31]``               ``u_hash_read/read_data[34]``
part 2   p      227     ``u_hash_read/read_data[36]``               ``u_hash_read/read_data[44]``
part 3   p      227     ``u_hash_read/read_data[46]``               ``u_hash_read/read_data[51]``
part 4   p      227     ``u_load/write_data[32]``                   ``u_hash_read/read_data[63]``
part 5   p      227     ``u_hash_read/read_data[61]``               ``u_bist/sram_bist_addr[8]``
part 6   p      227     ``u_key_buffer/g_entry[6].value[24]``       ``u_key_buffer/port_key[16]``
part 7   p      227     ``u_key_buffer/g_seed[3].value[1]``         ``u_key_buffer/g_seed[3].value[7]``
part 8   p      227     ``u_key_buffer/g_seed[18].value[5]``        ``u_key_buffer/g_seed[20].value[7]``
part 9   p      227     ``u_key_buffer/g_seed[23].value[3]``        ``u_key_buffer/g_seed[23].value[7]``
part 10  p      227     ``u_key_buffer/g_seed[23].value[1]``        ``u_key_buffer/g_seed[20].value[1]``
part 11  p      227     ``u_key_buffer/g_seed[5].value[1]``         ``u_key_buffer/g_seed[23].value[0]``
part 12  p      227     ``u_key_buffer/g_seed[12].value[7]``        ``u_key_buffer/g_seed[30].value[0]``
part 13  p      227     ``u_key_buffer/g_seed[7].value[1]``         ``u_key_buffer/g_seed[7].value[6]``
part 14  p      227     ``reset_stage``                             ``u_load/write_data[28]``
part 15  p      217     ``u_load/write_data[51]``                   ``u_load/write_data[59]``
=======  =====  ======  ==========================================  ==========================================

Top chain ``c`` is on port bit ``c``. Partition chain ``c`` of ``u_partP`` is
on port bit ``8 + 16P + c`` and shifts on phase ``P``. The flop names are the
netlists' without their ``$_DFF`` suffixes. The top's chains hold 803 flops,
43 more than the table of *Integration notes*, section "Test mode and scan",
which was counted on the scan stage of ``top_route_6``: chain 6 has 208
flops where that table has 176, and chain 7 has 52 where it has 41.

Tester's sequence
-----------------

The testbench drives the sequence of *Interfaces and registers*, section
"Scan", at 115.2 MHz, and strobes ``scan_phase`` in every cycle, which must
count up by one from 0 after the reset:

#. ``test_mode`` high throughout, ``rst_n`` and ``cfg_rst_n`` low for four
   cycles and then released, ``trst_n`` low.
#. Two wraps with ``scan_en`` low.
#. ``scan_en`` changed only in cycles with ``scan_phase`` at 0: high from
   core cycle 8 for the wraps ``W0`` to ``W255``, low for ``W256``, high for
   ``W257`` to ``W512``, low for ``W513``, high for ``W514`` to ``W769`` and
   low for ``W770``.
#. One capture per load: at ``W257`` (the edge ending core cycle 1039) and
   ``W514`` (core cycle 2067), each four cycles after the wrap that sampled
   ``scan_en`` low.
#. Each chain's next bit on ``scan_in`` from the falling edge after its
   shift, and its ``scan_out`` strobed 0.68 ns before the fourth core edge
   after its shift, which is the earliest edge that can clock it again.

The sequence takes 3,096 core cycles: three shift periods of 256 shifts, of
which the second and third unload the responses of the first two loads.

Results
-------

The flush (``make scan-flush``) passed at both levels: 1,000 shifts into
each of the partition's 16 chains with ``scan_en`` held high, and a load of
1,000 shifts and one capture through the top's 72 chains, with each
partition's clock pin pulsed at its own phase and at the capture alone::

    scan: top: capture wrap after cycle 4015, where 13 chains change scan_out
    scan: top: partition 0 chains hold 3622 flops
    scan: top: top chains hold 803 flops
    scan_flush: PASS

The load, capture and unload (``make scan-pattern``, run last after the
trials below, with the bad-input run beside it):

==================================  ==============  ==============  ==============
Figure                              zero-delay      slow SDF        fast SDF
==================================  ==============  ==============  ==============
Simulator                           Verilator       Icarus          Icarus
Chains, each length as traced       72 of 72        72 of 72        72 of 72
Loads returned bit for bit          3 of 3          3 of 3          3 of 3
Captures                            2               2               2
Cycles with ``scan_phase`` wrong     none            none            none
Known response bits                 30,582          28,034          28,034
Known response bits unlike the      3,415           2,106           2,106
load (captured)
Unknown response bits               --              2,548           2,548
Unknown bits of the reset state     --              437             437
Known bits unlike zero-delay        --              0               0
Build; annotation and run           209 s; 1 s      24 s; 1,131 s   21 s; 1,163 s
==================================  ==============  ==============  ==============

A response bit is unknown in Icarus, which has four states, where the
capture takes state that no load sets: the SRAMs' contents, which nothing
has written after reset, and the state that flows from them. Verilator,
which has two states, reads those bits as 0. The same 2,548 bits are unknown
at both corners, and they are the only response bits left out of the
comparison. The 437 unknown bits of the reset state are what the first load
unloads from flops that the reset does not clear. The lines of the slow
run::

    scan: slow: scan: capture 1 at the edge ending core cycle 1039
    scan: slow: scan: capture 2 at the edge ending core cycle 2067
    scan: slow: scan: 15291 flops in 72 chains, longest 227, 2106 known response bits differ from the load
    scan: slow: scan: 2548 response bits unknown, 437 unknown bits unloaded from the state after reset
    scan: slow: SCAN PASS
    scan: slow: annotated and ran in 1131 s
    scan: slow: 28034 known response bits compared with the zero-delay run, 2548 unknown bits left out
    scan: slow: every known response bit of both loads equals the zero-delay run's
    scan_pattern: PASS

What the SDF runs include
-------------------------

Verilator reads no SDF, so the runs with delays are Icarus runs.
``make shift-sdf`` ran the flat timing check's sessions in ``shift`` at the
slow and fast corners (1 min 44 s for both, side by side) and wrote the
delays of all 129,566 cells with ``write_sdf``. Icarus needed the file
rewritten (``scripts/sim/sdf_for_icarus.py``):

==========================================  ============  ============
Figure                                      slow          fast
==========================================  ============  ============
Cells annotated                             129,545       129,545
SRAM cells left out                         20            20
Driver pins with their wire delay folded    128,958       128,942
in
Widest spread between the loads of one      0.446 ns      0.304 ns
driver (error of the folding)
Input-port wire delays left out, largest    0.227 ns      0.078 ns
Driver pins with no arc to fold into,       0.036 ns      0.035 ns
largest mean wire delay
SDF lines that Icarus refused               0             0
==========================================  ============  ============

Three trials came first and failed, and decided the rewriting:

* A small test showed that Icarus takes no value from a triple with an empty
  typical value, which is how OpenSTA writes one by default, so the shift SDF
  is written with ``-include_typ``.
* Icarus splits an instance name at an escaped dot, and both netlists have
  such names (``u_axi.axi_arready$_DFF_PN0_``,
  ``u_key_buffer/g_entry[6].value[24]$_DFFE_PN0P_``), so the dots read ``/``
  in the SDF and in copies of the netlists.
* With Icarus's own wire delays (``-ginterconnect``), the wires whose driver
  and load lie on different sides of a partition's boundary (1,284 at each
  corner) were refused, with about 1,000 lines of ``Could not find
  intermodpath``, and the slow run had not finished after 27 minutes, when
  it was stopped. A later trial without wire delays also showed that a
  parse error at the SRAM's paths to single bits of ``A_DOUT``
  (``Invalid/malformed IOPATH``) ends the annotation of the whole file after
  that point, which is why the SRAM cells are left out and any refused line
  now fails the run.

A later trial gave each SRAM one arc for its whole output bus, with the
delay of its slowest bit (about 6.6 ns at the slow corner and 2.4 ns at the
fast one, where the model has 1.0 ns). Icarus refused it in 16 of the 20
SRAMs at each corner::

    SDF ERROR: build/sim/scan/slow/shift_slow.sdf:101717: Unable to match ModPath A_CLK -> A_DOUT in scan_pattern_tb.dut.u_part0...

so the SRAM cells stay out of the SDF and the runs below keep the model's
delay.

The first full run with the rewritten SDF, at both corners, had every
chain pass its loads, but failed on 2,985 unknown strobes: the 2,548 response
bits above, and 437 bits of the state after reset unloaded by the first load.
No known bit differed from the zero-delay run. The testbench now counts
unknown response bits apart, and the comparison leaves them out.

Shift-mode timing from sign-off
-------------------------------

The sign-off runs of ``closure_1b`` timed ``shift`` at all three corners on
the extraction (``build/signoff/*/report.json``, items for mode ``shift``):

=======================================  =======================  =======================
Item (worst path)                        ``ebc_partition``        ``ebc_top``
=======================================  =======================  =======================
setup, slow                              +16.261 ns               +0.582 ns
recovery, slow                           +15.764 ns               +2.432 ns
output setup, slow                       +18.615 ns               +2.193 ns
hold, slow                               +0.275 ns                +0.347 ns
hold, fast                               +0.084 ns                +0.114 ns
output hold, fast                        +0.178 ns                +0.084 ns
removal, fast                            +0.554 ns                +0.147 ns
port skew, slow, each shift clock        0.347 ns                 0.014, 0.016, 0.040,
(limit 1.042 ns)                                                  0.100 ns (phases 0 to 3)
clock slew, typical (limit 150 ps)       43.2 ps                  65.4 ps
=======================================  =======================  =======================

The partition's run passed every item. The top's run failed
``slew/shift/slow`` on the four pins of its open electrical row (2.687 ns
against 2.507 ns), as in every mode.

Bad input
---------

``make scan-pattern-bad`` gives one leaf clock buffer of partition 1
(``clkbuf_leaf_100_clk_regs``) 6 ns in the fast SDF, so its flops sample
their scan data after the flops ahead of them have shifted. The zero-delay
run passed, and the fast run failed on chains 24 and 25 and on no other, as
it must. The buffer's eight flops (``u_list_fetch/context_row``) lie on the
partition's chains 0 and 1, by the scan stage's chain list, which are port
bits 24 and 25 in partition 1::

    scan: fast: scan: FAIL chain 24 (scan_out[24], phase 1): no length up to 248 returns all three loads
    scan: fast: scan: FAIL chain 25 (scan_out[25], phase 1): no length up to 248 returns all three loads
    scan_pattern: FAIL failed runs: fast
    scan: the fast run failed in chains 24 25 , all of partition 1
    scan_pattern_bad: PASS

What was not run
----------------

* The partition's load, capture and unload ran only inside the top, which
  holds its four copies. The flush ran both levels alone.
* Icarus runs no timing checks, so a setup or hold miss shows only as a wrong
  value, never as an unknown. Each corner ran at the typical value of its
  triples, the minimum and maximum left out.
* The wire delays are folded into their drivers, with the errors given above,
  and the SRAMs keep their model's clock-to-output delay of 1.0 ns, against
  about 6.6 ns (slow) and 2.4 ns (fast) as laid out, so the capture of SRAM
  outputs is not timed as laid out. Sign-off's timing covers those paths.
  The shift paths, which are flop to flop, do not pass through an SRAM.
* The two loads are pseudo-random patterns, not test patterns from a fault
  model, and the responses are judged only against the zero-delay
  simulation of the same netlists, not against the RTL. What each flop
  captures is not otherwise checked.
* The flops outside the chains, the TAP's and those of the two
  synchronizers on phase clocks that *Integration notes* lists, are neither
  loaded nor observed.
