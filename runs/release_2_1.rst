Release 2.1: the partition with a setup margin
==============================================

Release 2.1 is release 2.0 with the partition's repair stage sizing setup to
a margin of 0.15 ns (``flow/partition/eco.tcl``). In release 2.0's top
closing run, flat timing of the chip failed by 0.090 ns on paths inside the
partition that its own sign-off passed with +0.033 ns
(``runs/release_2_0.rst``). The RTL, the constraints and every other stage
are release 2.0's. The first runs below were made in the working checkout,
and the last section gives the closing runs of both levels.

The partition
-------------

With the new setting, ``make part-gds`` reran the partition from ``9_eco``
on release 2.0's routed database (6 threads in routing). On the flow's
extraction, repair took setup from -0.680 ns to +0.153 ns with four cells
sized up and four pin swaps::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |
        0*    |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.680 |
       13*    |       0 |       4 |        0 |      0 |     4 |    +0.0% |    0.153 |

==============  =======  ====================================================
Stage           Wall     Result
==============  =======  ====================================================
``9_eco``       1,722 s  setup +0.153 ns, hold +0.012 ns; 99 hold delay
                         cells; 200 cells added or resized, 146 nets
                         routed again
``9_fix``       565 s    7 cells added or resized, no antenna violation
``6_final``     53 s     setup +0.188 ns, hold +0.005 ns (flow's
                         extraction); ``6_final.odb`` MD5 ``9528b2cd...``
==============  =======  ====================================================

A recorded run of ``signoff/ebc_partition.toml`` (4 cores) and a release
run (``--release``, 4 cores), side by side on this build, ended::

    SIGNOFF PASS ebc_partition: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS ebc_partition: 31 passed; not applicable: frozen, levels, faults
    figures: ... cell_area_um2=5.1345e+05 ... power_mw=51.442 period_ns=8.68 setup_slack_ns=0.19414 hold_slack_ns=0.063716 ...

==========================  ===================  ===================
Figure                      Release 2.0          Release 2.1
==========================  ===================  ===================
setup, func, slow           +0.033 ns            +0.194 ns
hold, fast                  +0.063 ns            +0.064 ns
functional power            51.44 mW             51.44 mW
cell area                   513,711 um2          513,446 um2
==========================  ===================  ===================

The worst path is the same in both, a word buffer's ``from_slot`` through
the group picker to ``u_scatter/set_row[38]``. The LEF equals release 2.0's
byte for byte. ``make release-partition PACK_FIRST=1`` wrote package 2.1
(14 files, 404 MB in this machine's release store), and ``make
release-fault`` passed on it.

The top on this partition
-------------------------

``make top-gds`` ran the top's flow again from the floorplan on the new
views (the partitions' clock pins within 0.021 ns after the trim).
``signoff run signoff/ebc_top.toml --only parasitics`` then wrote the
extraction, and ``make check-flat-timing`` on it passed::

    mode   corner check      wns_ns       tns_ns  failing
    func   slow  setup       0.014        0.000        0
    func   fast  hold        0.056        0.000        0
    shift  slow  setup       0.445        0.000        0
    shift  fast  hold        0.015        0.000        0
    flat_timing: PASS

The worst flat path is again inside the partitions, a word buffer's
``read_pointer[1]`` to bank 0's ``from_slot`` in each copy. The partition's
own sign-off gives that endpoint +0.211 ns, so flat timing reads it about
0.2 ns worse, more than the 0.12 ns of release 2.0's worst path. The cause
of the gap was not analysed.

A sign-off run of ``signoff/ebc_top.toml`` without ``drc`` (4 cores,
531 s) passed 29 groups and failed only ``record``, whose figures in
``runs/signoff.csv`` were then release 1.1's::

    PASS  equiv        6 of 6 items passed, 10 s
    PASS  slack        63 of 63 items passed, 306 s
    PASS  ir           2 of 2 items passed, 379 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=219.89 period_ns=8.68 setup_slack_ns=0.54153 hold_slack_ns=0.048892 ...
    SIGNOFF FAIL ebc_top (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, faults; not run: drc

The same groups ran again with ``--record`` (``build/signoff/top21_record``),
which wrote the top's 18 figures to ``runs/signoff.csv`` (setup 0.54153 ns,
hold 0.048892 ns, 219.89 mW, 1,746 excepted endpoints), so that the top's
closing run of release 2.1 has its own figures to compare with. Its
``equiv`` proved 881 of 881 registers with the scan flops' ``SCE`` held,
in a run that left ``drc`` out. Its static IR drop was 0.341% (VSS) and
0.334% (VDD) at 219.9 mW over the sustained frame, with each partition at
51.44 mW.

The chip's GDS on this layout passed the stricter antenna reading (no gate
over 200, 849 s, 2 threads), and so did the partition's (``make
check-antenna-part``). ``make check-latchup-top`` (4 processes) found no
``LU.c`` or ``LU.c1`` marker in 70 windows in 1,791 s. The own checks on
the top's extraction passed: insertion 4.014 ns and skew 0.615 ns on
``core_clk`` (0.571 to 0.603 ns on the shift phases, slow corner), hold
cells 1.32% of the chip (partition 1.22%, top 2.67%), shift IR drop 0.036%
in the partition and 0.201% at the top, no port-to-port path, register
equivalence 876 of 876, scan flush and four-state reset. ``make
handoff-sims`` passed, with the mended scan check comparing 28,256 known
bits at each corner and leaving out 160 that change with the start state.

Closing runs
------------

Both closing runs started side by side at 20:07 from clean clones of commit
``26325f1`` beside the locked limits, each with its own empty build folder
(``make signoff-partition SIGNOFF_ARGS=--record`` and ``make signoff-top
SIGNOFF_ARGS=--record``). The top's run restored package 2.1 from this
machine's store (14 files) before the partition's run wrote it again.

The partition's run passed 9 of 9 steps in 1 h 26 min. Its flow rebuilt
``6_final.odb`` byte for byte (MD5 ``9528b2cd...``) in 3,639 s, and
the package comparison matched 14 files::

    SIGNOFF PASS ebc_partition: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS ebc_partition: 31 passed; not applicable: frozen, levels, faults
    figures: ... power_mw=51.442 period_ns=8.68 setup_slack_ns=0.19414 hold_slack_ns=0.063716 ...

Its static IR drop was 0.081% at 51.44 mW, the power of the workload run
from 81,292 ns to 115,136 ns, inside the sustained frame. The stricter
antenna reading passed, and its bad input failed as planted. The pack step
replaced the store with the run's files, whose GDS and SPEF differ from the
earlier ones only in their raw MD5 sums, so the run's manifest and reports
are now the committed package (``16f05f4``), and ``make release-fault``
fails on its planted sum alone.

The top's run passed 22 of 22 steps in 3 h 25 min. Its flow took 903 s,
and the views check found the partition's views as restored. The recorded
run and the release run, side by side on one core each for the kit's extra
decks, ended::

    SIGNOFF PASS ebc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ebc_top: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... power_mw=219.89 period_ns=8.68 setup_slack_ns=0.54153 hold_slack_ns=0.048892 ...

The release run's ``record`` compared its 18 figures with release 2.1's in
``runs/signoff.csv`` and passed, and the recorded run wrote the same
figures again. ``drc`` ran the kit's 862 KLayout rules, its extra decks
included, with no marker (11,388 s in the recorded run, 10,886 s in the
release run). ``equiv`` proved 881 of 881 registers. The static IR drop
was 0.341% (VSS) and 0.334% (VDD) at 219.9 mW, with each partition copy at
its own run's 51.44 mW from the same sustained frame, and ``levels`` read
package 2.1's release report as PASS.

Every own check passed on the run's outputs:

==============================  =============================================
Check                           Result
==============================  =============================================
flat timing                     setup +0.014 ns (func and bist, slow), hold
                                +0.015 ns (shift, fast)
insertion and skew              4.014 ns and 0.615 ns on ``core_clk``; 0.571
                                to 0.603 ns on the shift phases (slow)
hold cells                      1,624 cells, 1.32% of the chip's cell area
                                (347 a partition, 1.22%; 236 in the top,
                                2.67%)
shift IR drop                   0.036% in the partition at 28.77 mW, 0.201%
                                at the top at 123.6 mW
port paths, register            PASS; 876 of 876 registers
equivalence
scan flush, four-state reset    PASS
stricter antenna reading        no gate over 200, at both levels
latch-up windows                no marker in 70 windows (1,763 s)
hand-off views, hand-off sims   PASS; the scan pattern passed at both
                                corners (15,296 flops in 72 chains)
==============================  =============================================

The bad inputs of register equivalence, the stricter antenna reading and
the latch-up windows failed as planted in the same run. Release 2.1 is
signed off at both levels.
