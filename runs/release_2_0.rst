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

What was not run
----------------

* Neither closing run. ``make signoff-partition`` must rebuild the
  partition from a clean checkout and hold it to package 2.0, and
  ``make signoff-top`` must run the top's flow on the restored package and
  both whole sign-off runs of the top, whose latch-up deck ``LU.c``/``LU.c1``
  has never finished on this chip in over 5 h 20 min.
* A whole run of the top, so ``equiv`` ``registers`` with the scan flops'
  ``SCE`` pins held is not yet settled in the scope where release 1.1 failed
  it, and the top's DRC.
* The top's own checks (flat timing, insertion and skew, shift IR drop,
  port paths, scan flush, four-state reset, register equivalence), the
  hand-off views and the hand-off simulations on this layout.
