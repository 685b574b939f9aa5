Release 2.0: the mended RTL laid out
=====================================

Release 2.0 mends four faults of the RTL at both levels and lays both levels
out again from RTL with the main flows (``flow/partition``, ``flow/top``).
No ECO of release 1.1 is applied. The mends are:

* ``index_valid`` stays clear after a load session in which the core samples
  ``cfg_rst_n`` (``rtl/ebc_top_core_control.v``).
* A W1C of ``STATUS`` clears its flags at the first core edge of its pulse
  only (``rtl/ebc_top_core_control.v``).
* A BIST request that meets a running BIST is ignored, so the result never
  changes under a set done flag when that BIST completes
  (``rtl/ebc_top_bist.v``).
* The scatter-merge's set-port pickers start at a different bank in each
  edge group (``rtl/ebc_part_group_picker.v``, ``rtl/ebc_part_scatter.v``).

Each has a bench run that fails on the RTL before it and passes after it
(``load_reset``, ``w1c_race``, ``bist_static``, ``spread_list``;
``tb/README.rst``). ``signoff run signoff/ebc_top.toml --only
lock,design,bench,mutants,coverage`` on commit ``151b0d5`` passed every item:
bench 17 of 17, coverage 3 of 3, mutants 2 of 2, with ``frame_cycles``
4,063, ``latency_cycles`` 12 and ``bist_cycles`` 9,756.

Scatter-merge order and the partition's routing
-----------------------------------------------

The first mend of the scatter-merge (commit ``e1ff2c1``) served the bank
whose head word had waited longest, through six age bits updated from the
IDs picked in each cycle. It met the rate bound on every directed list, but
the partition did not route. The flow on that RTL reached the global route
with 582 overflows, and the repair after it had not finished its first
iteration after 70 minutes, when the run was stopped::

    Metal2          137941         55846           40.49%             0 /  3 / 219
    Metal3          248907        111895           44.95%             2 /  1 / 219
    Total          1100729        332606           30.22%             4 /  7 / 582
    [INFO GRT-0303] Global routing runtime = 00:17:27
    worst slack max -2.125

The same flow on the RTL before the mends (commit ``98e7949``, in a clone
with its own build folder) routed with no overflow in 276 s, and its repair
ended at -0.098 ns::

    Total          1100729        307688           27.95%             0 /  0 /  0

Every overflow lay in the scatter-merge's region between the bank SRAMs, and
most of the nets named in the congestion report were the pickers' own. A
half-perimeter count over the placed nets gave 60,000 um more wire than the
old RTL, 50,000 um of it in ``u_scatter``: repair buffers (+17,400 um),
picker nets (+13,900 um), ``head_ids`` (+9,100 um), the picked IDs that the
age bits now read (+4,100 um) and the order itself (+2,000 um). With the age
order, each bank's pick depends on the counts of the three other banks in
every picker, and the four pickers meet in one loop.

Each candidate below was placed by the flow and then routed globally with
the grt stage's settings (``part-place``, then a global route of
``4_place.odb`` with the SRAM guards, 50 congestion iterations, estimates
from the route). The placement and this route repeat exactly: a second
build of ``98e7949`` gave the same demand and wirelength.

=======================================  =========  =========  =======  =========
RTL, placement                           Demand     Overflow   Route    WNS (ns)
=======================================  =========  =========  =======  =========
``98e7949``, density 0.60                287,349    0          0:56     -1.164
``98e7949``, density 0.59                288,113    0          0:39     -1.125
``98e7949``, density 0.61                284,804    0          0:46     -1.043
age order (``e1ff2c1``), density 0.60    306,301    103        5:19     -1.525
age order, density 0.50                  321,183    60         4:31     -1.834
age order, density 0.45                  331,515    3          4:28     -2.200
age order, 2 sites of padding on         315,646    263        6:06     -2.129
the 7,993 scatter cells
age order from registers only            309,208    105        6:07     -1.100
rotating order, a 2-bit cycle count      301,880    26         4:54     -0.938
rotating order as a rotated prefix       305,884    58         4:57     -1.142
fixed order starting at bank ``g`` in    291,795    0          0:58     -0.916
group ``g`` (``151b0d5``)
=======================================  =========  =========  =======  =========

The old RTL's demand moves by about 1% with the density, so the 7% to 8%
of every symmetric order is the RTL's, and neither a lower density nor
padding brings it back without losing timing. The order kept in release 2.0
gives each group's picker the old prefix logic on its inputs in a different
turn. It sets the directed lists at the bound (a 128-word spread list at
edge 103, all 1,024 edges at 135, 32 and 64 words at 31 and 55), keeps the
latency scope exact, and costs 1.5% of demand. On random lists it does less
than the age order: over ten seeds of a directed testbench on the partition,
a lone list ended on average 7.2 edges after the bound (age order 2.5, the
RTL before the mend 9.4). That testbench is not part of the project; the
specification states the bound only for lists whose words hold their IDs
evenly over the groups.

The partition on commit ``151b0d5``
-----------------------------------

``make part-gds`` ran from RTL in an empty build folder at the flow's pinned
thread counts (5, and 6 in routing), beside helper runs of up to 8 threads
on the 15 cores:

==============  =======  ====================================================
Stage           Wall     Result
==============  =======  ====================================================
``1_synth``     26 s     26,564 cells at 768 edges
``4_place``     185 s    worst slack -0.486 ns, hold -0.276 ns (estimates)
``6_cts``       96 s     -0.081 ns, hold +0.100 ns
``7_grt``       716 s    demand 311,751 with no overflow; -0.897 ns before
                         repair, -0.417 ns (TNS -4.389 ns) and hold -0.159 ns
                         after it
``8_route``     1,188 s  0 violations
``9_eco``       2,043 s  from -0.680 ns and hold -0.283 ns on the extraction
                         to +0.004 ns and +0.012 ns; 99 hold delay cells
``9_fix``       755 s    13 hold delay cells; no antenna violation
``6_final``     67 s     ``6_final.odb`` MD5 ``725c09f6...``
==============  =======  ====================================================

The flow took 87 minutes in all. The global route's demand is 1.3% over the
old RTL's 307,688 at the same stage.

A sign-off run of ``signoff/ebc_partition.toml`` on this build (not
recorded, 4 cores) passed 30 groups and failed only ``record``, since the
recorded figures in ``runs/signoff.csv`` are release 1.1's::

    PASS  slack        63 of 63 items passed, 918 s
    PASS  ir           2 of 2 items passed, 1086 s
    FAIL  record       15 of 17 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_sustained_from_ns, bench_sustained_to_ns
            fail power_mw: 51.44, recorded as 46.515 (within 0.93)
    figures: ... setup_slack_ns=0.032518 hold_slack_ns=0.063048 ... power_mw=51.44

==========================  ==============================  ==============================
Figure                      Release 1.1 (``release_1_1``)   This run
==========================  ==============================  ==============================
setup, func, slow           +0.168 ns                       +0.033 ns (a word buffer's
                                                            ``from_slot`` to ``set_row``)
hold, fast                  +0.078 ns                       +0.063 ns
functional power            46.515 mW, whole workload run   51.44 mW, sustained frame
                                                            (81,292 to 115,140 ns)
static IR drop              0.115%                          0.0805% (VSS), 0.0787% (VDD)
mutants                     --                              29 of 30, 19 of 20
stricter antenna reading    none over 200 (after the ECO)   none over 200, no ECO
==========================  ==============================  ==============================

The power now comes from the sustained frame alone, where the key pipeline,
list fetch and scatter-merge all work, so it is higher than the average over
the whole run, of which about two thirds is the index load. The IR drop is
lower even so, on a new placement of the same grid; its cause was not
analysed. The floorplan check (``make part-check``) passed.

The top on this partition
-------------------------

``make top-views`` wrote the partition's views from ``6_final.odb``. Its LEF
equals release 1.1's byte for byte, since the pins did not move. ``make
top-gds`` then ran the top's flow from RTL in 22 minutes (6 threads). After
the clock trim the partitions' clock pins lie within 0.049 ns of each other
(1.673 to 1.722 ns), and the top's estimate reads +0.814 ns of setup and
+0.059 ns of hold. ``make check-antenna-top`` read the chip's GDS with the
stricter antenna deck in 1,196 s (2 threads) and found no gate over the
ratio of 200.

A sign-off run of ``signoff/ebc_top.toml`` on this top, without the RTL
groups (run on ``151b0d5`` above) and without DRC, ``levels`` and
``record`` (4 cores, 366 s), passed 20 groups: setup +0.613 ns (func, slow
corner), hold +0.060 ns (shift, fast corner), ``equiv`` 6 of 6 and
``crossings`` 12 of 12. Its ``power``, ``ir`` and ``lvs`` could not run,
because the partition's report that they read was being written again by
the partition's recorded run at the time, and ``goals`` needs the bench's
figures. A second run of those three groups on the finished report passed
them::

    note: activity is counted from 81292.5 to 115136 ns of the run's 116147
    note: each ebc_partition counts with the 51.44 mW of its own run
    ir pass drop/VDD 0.33633 % (at most 0.6), 4.04 mV at partition3_eco_delay02171 (2366.37, 1357.19)
    ir pass drop/VSS 0.34183 % (at most 0.6), 4.1 mV at clkbuf_5_29_1_u_bist.clk (2173.68, 1346.07)
    power pass total 219.9 mW on the run test=workload, mode func, corner typ_1p20V_25C

Release 1.1's top read 0.336% at 200.7 mW over the whole workload run. A
whole run of the top, which the ``equiv`` item needs to settle release
1.1's finding, and the top's DRC were not run.

Hold cells
----------

``scripts/checks/hold_buffer_area.sh`` on the two runs' final databases,
with the pattern that counts ``fix_holdN`` too::

    level           buffers       hold_um2      cells_um2    share
    ebc_partition       353         6372.2       513711.1    1.24%
    ebc_top             179         2923.0       143306.8    2.04%
    chip               1591        28411.7      2198151.0    1.29%
    hold_buffer_area: PASS

The earlier pattern finds 340 cells (6,183.5 um2) in the partition, so the
post-repair stage's 13 delay cells were the ones it missed. On the bad input
(cells of 15% of the area renamed, alternately ``holdN`` and ``fix_holdN``)
the check fails with 16.21%, and the earlier pattern reads 8.73% and would
pass it.

Partition package
-----------------

A release run of ``signoff/ebc_partition.toml`` (``--release``, 4 cores) on
the same build, after the recorded run had written the partition's figures
to ``runs/signoff.csv``, ended ``SIGNOFF PASS ebc_partition: 31 passed``.
``make release-partition PACK_FIRST=1`` then wrote package 2.0 on commit
``be3617f``: the four views, both reports and the manifest are committed
under ``release/ebc_partition/2.0/``, and the 404 MB of databases,
netlists, GDS and parasitics are in this machine's release store.
``make release-fault`` passed on it. The recorded run was made in the
working checkout beside the locked limits, not in a clean checkout with an
empty build folder, so it is not the partition's closing run.

The partition's closing run
---------------------------

``make signoff-partition SIGNOFF_ARGS=--record`` ran on commit ``54c4344``
in a clean clone beside the locked limits, with its build folder a link to
an empty cache folder, from 13:24:14 to 15:22:44 (1 h 58 min). Beside it ran
the top's closing run below and, from 15:10, a flow of the working checkout
(6 threads) and two helper tasks of up to three processes, so the one-minute
load stayed between 12 and 21 on the 15 cores. From
``build/signoff_steps/partition/steps.txt``::

    step                         start     end         wall_s status
    part-flow                    13:24:14  14:52:51      5317 0
    top-views                    14:52:51  14:55:01       130 0
    part-check                   14:55:01  14:55:02         1 0
    check-antenna-part           14:55:02  15:05:16       614 0
    part-signoff                 14:55:01  15:08:47       826 0
    check-antenna-fault          15:05:16  15:15:30       614 0
    part-release                 14:55:01  15:22:35      1654 0
    release-partition            15:22:35  15:22:43         8 0
    release-fault                15:22:43  15:22:44         1 0
    partition: 9 passed, 0 failed, ended 2026-12-27 15:22:44

The flow rebuilt the partition from RTL byte for byte: ``6_final.odb`` has
the package's MD5 sum ``725c09f60bac304c47f9d942144cf192``. The recorded
run ended ``SIGNOFF PASS ebc_partition: 30 passed`` and the release run
``SIGNOFF PASS ebc_partition: 31 passed``, both with the figures above
(setup +0.032518 ns, hold +0.063048 ns, 51.44 mW), so ``runs/signoff.csv``
did not change. The package's comparison printed ``compare: PASS 14 files
match``, and the stricter antenna reading found no gate over 200 and failed
on its planted gate (7 markers).

The top's closing run
---------------------

``make signoff-top SIGNOFF_ARGS=--record`` first ran on commit ``54c4344``.
Its step ``views-match`` failed: the top's flow had written the partition's
views again from the restored ``6_final.odb``, and since the package stores
no extraction of the flow, ``flow/top/views.tcl`` estimated the wires and
gave other views (the slow view's first clock-to-output arc 0.602 against
the package's 0.806 ns). The run was stopped. Commit ``87c82f3`` restores the
package's views into the build with their digest (``make
top-views-restore``), so that the top's flow reads them as they are, and the
views now choose the extraction by its presence, with its content in their
digest, not by the files' dates. The same commit's parent, ``7587419``, set
the top's ``patience`` to 1.5 and listed ``drc`` in ``signoff/pending`` (see
below).

The run on ``87c82f3`` started at 13:53:31 in a new clean clone. The top's
flow rebuilt the same top as the working checkout's: its ``6_final.def`` has
the same MD5 sum (``0757fa4a...``) and its GDS the same content digest
(``bd45fc59...``). From ``build/signoff_steps/top/steps.txt`` up to the
sign-off runs::

    step                         start     end         wall_s status
    restore-partition            13:53:31  13:53:32         1 0
    top-views-restore            13:53:32  13:53:33         1 0
    top-flow                     13:53:33  14:12:00      1107 0
    views-match                  14:12:00  14:12:00         0 0
    top-extract                  14:12:00  14:15:01       181 0
    check-flat-timing            14:15:01  14:19:37       276 2
    check-insertion-skew         14:19:37  14:23:30       233 0
    check-hold-buffer-area       14:23:30  14:23:45        15 0
    check-ir-shift               14:23:45  14:32:32       527 0
    check-port-paths             14:32:32  14:32:32         0 0
    check-equiv-top              14:32:32  14:32:52        20 0
    check-antenna-top            14:12:00  14:34:18      1338 0
    scan-flush                   14:32:52  14:35:55       183 0
    four-state-reset             14:35:55  14:37:21        86 0
    check-equiv-top-fault        14:37:21  14:37:42        21 0
    check-antenna-top-fault      14:34:18  14:54:05      1187 0
    handoff-sims                 14:37:42  15:02:10      1468 2
    handoff                      14:54:05  15:03:19       554 0

==========================  ================================================
Own check                   Result
==========================  ================================================
flat timing                 FAIL: setup -0.090 ns on 12 endpoints (func and
                            bist, slow corner); hold +0.024 ns (shift, fast)
insertion delay and skew    PASS: 3.912 ns, skew 0.585 ns (core_clk, slow);
                            each shift phase 0.531 to 0.585 ns
hold cells                  PASS: chip 1.29%, partition 1.24%, top 2.04%
static IR drop in shift     PASS: partition 0.036% (VDD), top 0.203% (VSS)
port-to-port paths          PASS
register equivalence        PASS: 876 of 876 registers paired, 1,013
                            equalities proved; its planted fault fails
scan flush, four-state      PASS
reset
stricter antenna reading    PASS: no gate over 200 (1,338 s); its planted
                            gate fails
hand-off views              PASS: no port group reads better than flat
                            timing, every one within 0.10 ns
hand-off simulations        FAIL: ``make scan-pattern`` (below); the BIST
                            runs on the routed netlists and the SDF passed
==========================  ================================================

Flat timing fails on the partition's own paths. The worst is the same in
each copy, a word buffer's ``from_slot`` through the group picker to
``u_scatter/set_row[38]``: -0.090 ns flat, against +0.0325 ns in the
partition's sign-off on the same extraction. The data path reads 7.913 ns
flat against 7.821 ns in the partition's run, each of its cells a little
slower (the picker's ``sg13g2_nand3_1`` 1.448 against 1.427 ns, its
``sg13g2_nand4_1`` 1.340 against 1.333 ns). The cause of that gap was not
analysed further. Release 1.x's partition kept +0.168 ns at sign-off, and
its flat timing read +0.030 ns. Release 2.1 repairs the partition to a
setup margin (``runs/release_2_1.rst``).

``make scan-pattern`` failed at both corners, in the first capture of
partition copy 2's 16 chains only (chains 40 to 45 and 51 to 55)::

    scan: fast: 28411 known response bits compared with the zero-delay run, 2181 unknown bits left out
    scan: FAIL fast: the responses differ from the zero-delay run in chains 40 41 42 43 44 45 51 52 53 54 55
    scan: FAIL slow: the responses differ from the zero-delay run in chains 40 41 42 43 44 45 51 52 53 54 55

The design is not at fault; the check compared bits that no load sets. All
162 differing bits are in copy 2's SRAM read registers (``u_bank_read0`` to
``u_bank_read3`` and ``u_hash_read``). The SRAMs are read and written on the
shift clock while their BIST and load registers shift, and
``u_bist/sram_bist_addr[8]``, which has no reset and is the last flop of its
chain, still holds its start value when a BIST write of ``5555...`` reaches
row ``010`` at 6,341 ns. The two-state reference run writes the row, and the
kit's model in Icarus drops the write because the address has an unknown
bit, so the last read before the capture (8,945 ns) returns ``5555...`` in
one run and the older ``0000...`` in the other, a known bit in both. In the
other copies the last reads hit unwritten rows and the bits were unknown in
Icarus, so they were left out. The same bits differ in Icarus without SDF,
so delay plays no part. The reference run itself changes in hundreds of
bits when Verilator starts its flops at ones or at random values.

The same study found that the testbench strobed a chain's captured bit
after the chains of phases 0 to 2 had shifted again, so on 54 chains the
last flop's captured bit was never seen and response bit 0 repeated bit 1.

Commit ``919ac2d`` mends both in the check: the zero-delay build runs six
times, from zeros, ones and four random start states, and every bit that
differs between them is left out of the comparison and counted; the resets
fall from high, so that the two-state cell models clear every flop; and
each chain is strobed before its own next edge. On this closing run's
netlists and SDF the mended check passed at both corners (28,256 known bits
compared, 160 left out as start-dependent), and its bad input (one slow
clock buffer in partition copy 1) still failed, in chains 26 and 27 only.
These runs were made outside the closing run, in a folder of their own.

That the SRAMs are clocked and enabled while the chains shift is a property
of the partition's RTL (``rtl/ebc_sram_512x64.v`` leaves ``A_MEN``,
``A_BIST_MEN`` and ``A_BIST_EN`` ungated in shift). The first pattern's read
registers then depend on the state at power-up, and the SRAMs switch during
shift. Whether the shift IR-drop run counts that switching was not checked.

The top's whole runs
--------------------

The recorded and release runs of ``signoff/ebc_top.toml`` started at
14:12:00, four cores each. Seven of the nine DRC decks of each ended by
14:47 and the extra front-end deck at 16:17, all with no marker. The
latch-up deck ``LU.c``/``LU.c1`` started at 14:22:47 and ended within its
time-out of 4.5 hours::

    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    2026-12-27 17:50:11 +0000: Memory Usage (941316K) : KLayout DRC run for maximum ruleSet completed in 12399.19 seconds

The remaining steps of ``build/signoff_steps/top/steps.txt``::

    top-release                  14:12:00  17:47:59     12959 2
    top-signoff                  14:12:00  17:50:13     13093 0
    top: failed steps: check-flat-timing handoff-sims top-release
    top: 17 passed, 3 failed, ended 2026-12-27 17:50:13

The recorded run ended ``SIGNOFF PASS ebc_top: 30 passed``, its DRC with
the kit's extra rules (862 rules) in 13,091 s::

    equiv registers pass 881 of 881 registers' next states proved equal to the synthesised netlist
    drc deck pass ran 862 KLayout rules
    ir drop/VSS pass 0.34183 % (at most 0.6), 4.1 mV at clkbuf_5_29_1_u_bist.clk (2173.68, 1346.07)
    power total pass 219.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
    slack setup/func/slow_1p08V_125C 0.61276 ns, u_clock_unit.shift_enable$_DFFE_PN0P_/Q to u_part3/scan_en
    note nothing fails under the pending row ebc_top:drc in signoff 1.6d: remove the row if its fault is mended

So ``equiv`` ``registers`` passed in a whole run with the scan flops'
``SCE`` pins held, where release 1.1's whole runs failed it, and the
``drc`` row that ``7587419`` had put in ``signoff/pending`` matched nothing
and was removed. Hold was +0.060 ns (shift, fast corner) and the power
219.9 mW over the sustained frame, with each partition at its own run's
51.44 mW.

The release run ended ``SIGNOFF FAIL ebc_top (not signed off): 30 passed;
failed: record``. Its ``record`` compared with the figures committed in
``runs/signoff.csv``, which were release 1.1's top, because the recorded run
beside it wrote release 2.0's only at its end, two minutes later::

    fail excepted_endpoints 1744, recorded as 1734 (within 0.02)
    fail power_mw 219.86, recorded as 200.71 (within 4.01)
    fail setup_slack_ns 0.61276, recorded as 0.41264 (within 0.174)

A level's figures must therefore be recorded and committed before its
closing run, as the partition's were. Release 2.0's top is not signed off:
flat timing missed, and its release run failed ``record``.

Latch-up rules in windows
-------------------------

``make check-latchup-top`` (3 processes) read a GDS with the same content
digest as this run's chip (``bd45fc59...``) and found no ``LU.c`` or
``LU.c1`` marker in 70 windows in 2,539 s. Its bad input, a copy with an
N-well and a substrate tie each 9 um past its only contact and a 4 um tie
that keeps within the rule, failed with one marker of each rule and none
on the 4 um tie.

What was not run
----------------

* Release 2.0's hand-off simulations with the mended scan check inside a
  closing run; they ran on this closing run's outputs only.
* An analysis of why flat timing reads the partition's paths slower than
  the partition's sign-off does.
* Whether the shift IR-drop run counts the SRAMs' switching during shift.
