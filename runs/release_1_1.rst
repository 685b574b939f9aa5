``release_1_1``: sign-off of release 1.1 by level
==================================================

Release 1.1 is release 1.0 with the partition's metal-only antenna ECO
(``eco/eco1_partition.tcl``, ``runs/eco1.rst``) and the corrected hand-off
views (``runs/handoff_2.rst``, ``runs/handoff_3.rst``). It is signed off
level by level, as a hard macro is: the partition's closing run
(``make signoff-partition``) builds it from RTL, signs it off and writes its
release package, and the top's closing run (``make signoff-top``) reads that
package and release 1.0's routed top instead of rebuilding them. Each starts
from a clean checkout beside the locked limits and an empty build folder.

This record holds both closing runs and the package. The partition's ended
SIGNOFF PASS, recorded and release. The top's, started first in the next
session, passed every own check, the stricter antenna reading and the
hand-off, but both of its sign-off runs failed one item, ``equiv``
``registers``, which the ``signoff`` command fails in whole runs of the top
and passes on the same netlists in every shorter run (section *equiv at the
top: a tool fault*). Release 1.1 is not signed off.

The partition's closing run
---------------------------

``make signoff-partition SIGNOFF_ARGS=--record`` on commit ``4cad7bb``, in a
clean clone beside the locked limits with an empty build folder (a link to
an empty cache folder), started at 15:29:43 and ended at 18:22:11, 2 hours 52 minutes later, with ``partition: 11 passed, 0 failed``. From
``build/signoff_steps/partition/steps.txt`` (times of day, wall time in
seconds, exit status)::

    step                         start     end         wall_s status
    part-flow                    15:29:43  17:32:37      7374 0
    part-1-0-md5                 17:32:37  17:32:37         0 0
    part-eco1                    17:32:37  17:35:23       166 0
    top-eco1-views               17:35:23  17:40:25       302 0
    part-check                   17:40:25  17:40:28         3 0
    check-antenna-part           17:40:28  17:56:11       943 0
    part-signoff                 17:40:25  18:04:24      1439 0
    check-antenna-fault          17:56:11  18:10:29       858 0
    part-release                 17:40:25  18:21:51      2486 0
    release-partition            18:21:51  18:22:10        19 0
    release-fault                18:22:10  18:22:11         1 0

The partition's flow rebuilt release 1.0's ``6_final.odb`` with the MD5 sum
``838921e45713485db95ea714c8fcf5cc`` in 7,374 s. The ECO put in the same two
jumpers as in ``eco1`` and its database had ``eco1``'s MD5 sum
(``2178d5f9…``). The top's views of it equal the committed package's byte
for byte (``rebuilt``, 4 of 4).

A first try on commit ``5179954``, started at 13:27:20 in another clean
clone, rebuilt the same database (7,000 s, the same MD5 sum) and ran the ECO,
then stopped at the views::

    make[1]: *** No rule to make target 'build/top_flow/views/ebc_partition.lef', needed by 'build/top_eco1/views/ebc_partition_fast.lib'.  Stop.

The release 1.0 views that the ECO'd LEF is compared with have a rule for
their slow Liberty only, which the top's flow had always built first. The
ECO'd views now name that file (commit ``4cad7bb``). On the first try's build
they were then written and equalled the committed package's. The closing run
above started afresh after the fix, with an empty build folder.

Thread counts: the flow 5 threads (6 in detailed routing and the two repair
stages), the ECO 6, the views 6, the recorded run ``-j 4``, the release run
``-j 2``, the floorplan check 5 and the stricter antenna readings 2.

The recorded run, ``signoff run signoff/ebc_partition_eco1.toml -j 4
--record`` (1,439 s)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       9 of 9 items passed, 270 s
    PASS  slack        63 of 63 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 1353 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ebc_partition_eco1: 31 passed; not applicable: levels, faults, record

with setup +0.168 ns and hold +0.078 ns, 34,647 timed endpoints and the
ECO's goals (no cell added, removed, resized or moved) met. Its 15 figures
equal those that ``eco1`` wrote to ``runs/signoff.csv``, so the file did not
change. The release run, ``signoff run ... -j 2 --release`` (2,486 s),
ended ``SIGNOFF PASS ebc_partition_eco1: 32 passed; not applicable: levels, faults``.

Beside them, the floorplan and scan check passed (3 s), and the stricter
antenna reading passed on the ECO'd partition (943 s, no gate over 200) and
failed as planted on release 1.0's (18 markers in 5 rules, 858 s). The package step wrote the
package and held it to the committed manifest: ``compare: PASS 15 files match`` by content. The GDS's
and the three SPEFs' MD5 sums differ from ``eco1``'s in their header times
and date lines only. The store holds 514 MB, and the committed part packs to
78 kB. This record commits the run's manifest and reports, so the committed
package is now this run's. ``make
release-fault`` then passed (1 s). At that point the store held this run's files while the
committed manifest was still ``eco1``'s, so its restore also named the GDS's
and the SPEFs' sums beside the planted one. With this run's manifest
committed, ``make release-fault`` names the planted sum alone).


The release package
-------------------

The package holds what the top's flow, the top's sign-off, the chip-level
own checks and the hand-off read of the partition. Its committed part is
``release/ebc_partition/1.1/``:

=============================  =======  ============================================
File                           Bytes    Written by
=============================  =======  ============================================
``ebc_partition.lef``          64,247   ``make top-eco1-views``
``ebc_partition_slow.lib``     170,488  ``make top-eco1-views``, one session a corner
``ebc_partition_typ.lib``      170,489  the same
``ebc_partition_fast.lib``     170,491  the same
``report_record.json``         71,133   ``make part-signoff`` (``--record``)
``report_release.json``        73,118   ``make part-release`` (``--release``)
``MANIFEST.tsv``               --       ``make release-partition``
``contents.txt``               --       by hand: the list that the manifest follows
=============================  =======  ============================================

The top reads the same three Liberty views in every mode, as release 1.0's
top did, so there is one view a corner. The committed part packs to
78 kB with gzip.

The databases, netlists, GDS and parasitics are not committed, because the
project commits no netlist, routed database, GDS or SPEF. They would pack to
103 MB with gzip (538 MB as files), which is under the size at which a
package would have to leave them out for its size alone. They stay in the
release store (``RELEASE_STORE``, by default
``/var/cache/ebc/release/ebc_partition/1.1``), and ``MANIFEST.tsv`` lists each
with its size, MD5 sum, content digest, make target and commit:

======================================================  ===========  =================
Stored file                                             Bytes        Make target
======================================================  ===========  =================
``build/part_flow/1_synth.v``                           2,712,335    ``part-synth``
``build/part_flow/6_final.odb`` (release 1.0)           115,702,939  ``part-final``
``build/part_eco1/6_final.odb``                         115,703,019  ``part-eco1``
``build/part_eco1/6_final.gds``                         58,988,700   ``part-eco1-gds``
``build/signoff/ebc_partition_eco1/layout/final.v``     6,280,710    ``part-signoff``
``build/signoff/ebc_partition_eco1/layout/final.odb``   115,703,019  ``part-signoff``
``.../parasitics/slow_1p08V_125C.spef``                 41,016,193   ``part-signoff``
``.../parasitics/typ_1p20V_25C.spef``                   41,016,190   ``part-signoff``
``.../parasitics/fast_1p32V_m40C.spef``                 41,016,193   ``part-signoff``
======================================================  ===========  =================

The top's closing run gets them by ``make restore-partition``
(``scripts/release/restore.sh``), which checks every file's MD5 sum against
the committed manifest before it copies any into ``build/``. A store lost
with the machine is written again by ``make signoff-partition``, whose
package step fails unless the rebuilt files have the committed content.
Release 1.0's routed top is packed the same way (``release/ebc_top/1.0/``,
``make release-top-layout``: its ``1_synth.v``, ``6_final.odb``
(``2d95bc75…``), ``6_final.def`` (``036bd33b…``) and ``6_final.gds``,
184 MB in the store).

Three checks hold the package to the flow. The partition's configuration
compares the committed views with the ones that its run builds
(``[[rebuilt]]``; Liberty figures may differ by 1% or 0.5 ps). The package
step compares every file's content digest with the committed manifest: the
MD5 sum, with the GDS headers' times and the SPEF date line left out, since
those change from run to run while the layout does not. And the top's
``[[macro]]`` names the package's release report, which sign-off's
``levels`` check reads and which must say PASS on the same GDS and RTL.
``make release-fault`` sees the comparison fail on a manifest with one
stored file's digest changed (``differs:``) and the restore fail on one
with a view's MD5 sum changed (``has MD5``), before it copies anything.

Machine time and cores
----------------------

The flows took 2.25 and 2.3 times their ``signoff_4`` times when release
1.0 was rebuilt for ``eco1`` (the partition's 135 minutes against 60). No
load was sampled during that rebuild. This session sampled the load once a
minute through both of its partition runs, on a machine of 15 cores. Beside
the flows ran the top's DRC run on four cores (section *The top's DRC
decks*), up to three one-thread hand-off sessions, and later the rehearsal
of the top's closing run. The one-minute load stayed at or below 13 in every
sample but two, at 15:02 and 15:03 (17.3 and 20.5), when the mutant proofs of
a CI run fell into the first attempt's last repair stage. Stage by stage, in
minutes from the stages' status files:

==================  ========  ==========  ============
Stage               ``eco1``  first try   closing run
==================  ========  ==========  ============
synthesis to grid   --        0.8         0.8
placement           5.2       4.5         4.1
scan                0.4       0.4         0.4
clock tree          2.6       2.0         2.3
global route        8.7       7.7         7.3
detailed route      41.2      32.0        35.2
extraction          1.2       1.0         1.3
repair (``9_eco``)  47.1      40.6        43.8
extraction          1.3       1.1         1.4
fix (``9_fix``)     24.8      24.3        24.8
final and GDS       2.0       2.2         1.6
whole flow          135       116.7       122.9
==================  ========  ==========  ============

Every stage ran at its pinned thread count (5 threads, 6 in detailed routing
and the two repair stages). With the cores not oversubscribed, the flow took
117 and 123 minutes, 10 to 15% less than in ``eco1`` and still twice
``signoff_4``'s hour. So the runs beside ``eco1``'s rebuild cost it little;
the time follows the machine, which is about half as fast per stage as the
one ``signoff_4`` ran on. The closing runs keep their neighbours to what
fits in 15 cores: the partition's run has its flow alone, then its recorded
run (4 cores), release run (2), floorplan check and stricter antenna reading
(2 threads) side by side; the top's run has its two sign-off runs (4 cores
each), one chain of the antenna readings (2 threads) and ``make handoff``
(3 sessions), and one chain of the extraction, the own checks (3 sessions)
and the hand-off simulations.

The top's DRC decks
-------------------

The top's DRC logs are those of its closing run's two sign-off runs, the
recorded and the release run (section *The top's closing run*), and of a DRC
run of ``signoff/ebc_top_eco1.toml`` made the session before on the same
chip GDS (same content digest), beside the partition's runs
(``signoff run ... --only drc -j 4``, started at 13:19). Sign-off 1.6d cuts
the kit's extra rules into six decks of one thread each and runs four at a
time, beside the main decks, which run in tiles on two threads. Wall times
from each deck's command file to its report:

============  ==========================================  ===========  ==============  ==============
Deck          Rules                                       DRC run      recorded        release
============  ==========================================  ===========  ==============  ==============
``extra0``    the extra front-end rules: seal ring,       14,808 s     14,176 s        14,076 s
              pSD, nSD block, contact bar, N-well,
              P-well block, thick gate oxide, npn,
              pads, resistors, MIM
``extra4``    latch-up ``LU.c`` and ``LU.c1``             over         over 19,440 s         over 19,430 s
                                                          18,000 s
``extra1``    latch-up ``LU.a``                           1,348 s      1,373 s         1,453 s
``extra2``    latch-up ``LU.d``                           572 s        631 s           608 s
``wells``     N-well and buried layer tables              555 s        561 s           546 s
``extra3``    latch-up ``LU.d1``                          409 s        363 s           374 s
``front``     front-end tables, tiled on 2 threads        259 s        303 s           298 s
``back``      back-end tables, tiled on 2 threads         249 s        244 s           250 s
``extra5``    slots, metal and fill rules above Metal1    245 s        298 s           333 s
============  ==========================================  ===========  ==============  ==============

So the hours are two decks, each on one core over the whole die: the extra
front-end rules as one deck (3.9 to 4.1 h), whose log gives no time for each
rule, and the latch-up rules ``LU.c`` and ``LU.c1`` (over 5 h 20 min in every run; stopped unfinished in the closing run at 5 h 24 min). ``LU.c``
grows each abutted well tie inside the active area by 6 um in steps of
0.21 um (``ext_enlarge_inside``, 29 rounds of sizing and a boolean over the
die), and ``LU.c1`` does the same for the other well, so their time follows
the die's area, which the partitions fill. ``LU.a``, the other latch-up rule
that took long in ``closure_4``'s single latch-up deck (4 h 10 min then,
all latch-up rules together), takes 23 to 24 minutes on its own. Nothing in
the design changes for DRC time alone. Every ended deck of every run drew
no marker but ``extra5``'s two ``M3.d`` markers, the ones ``closure_4a``
had at the partitions' spine edges, where the check's copy of the GDS cuts
the partitions' shapes. The top's ``patience`` is 3: its extra decks meet a
time-out of 180 minutes times 3, 9 hours.

The top's closing run
---------------------

``make signoff-top SIGNOFF_ARGS=--record`` on commit ``3abed88``, in a
clean clone beside the locked limits with an empty build folder (a link to
an empty cache folder), started at 19:10:54, first in its session, and
was stopped at 00:52:00, 5 hours 41 minutes in, with ``top: 15 passed, 2 failed``: its two sign-off runs still ran their latch-up deck ``LU.c``/``LU.c1``, and the session had to land. Beside it ran only the probes of
its ``equiv`` failure below (from 20:47 to 22:02, at most two more sign-off
runs of four cores at a time) and, from 22:14, one CI run of ``.ci/run``;
the one-minute load stayed at or below 13.7 on 15 cores, and reached 14.9 once, at 22:16, during the CI run. From ``build/signoff_steps/top/steps.txt``::

    step                         start     end         wall_s status
    restore-top-layout           19:10:54  19:10:55         1 0
    restore-partition            19:10:55  19:10:57         2 0
    top-eco1-gds                 19:10:57  19:11:09        12 0
    top-extract                  19:11:09  19:14:53       224 0
    check-flat-timing            19:14:53  19:21:06       373 0
    check-insertion-skew         19:21:06  19:26:43       337 0
    check-hold-buffer-area       19:26:43  19:26:58        15 0
    check-ir-shift               19:26:58  19:37:24       626 0
    check-port-paths             19:37:24  19:37:24         0 0
    check-antenna-top            19:11:09  19:38:27      1638 0
    scan-flush                   19:37:24  19:40:42       198 0
    four-state-reset             19:40:42  19:42:29       107 0
    check-antenna-top-fault      19:38:27  20:06:05      1658 0
    handoff                      20:06:05  20:19:52       827 0
    handoff-sims                 19:42:29  20:25:20      2571 0
    top-release                  19:11:09  00:52:00     20451 2
    top-signoff                  19:11:09  00:52:00     20451 2

Thread counts: the recorded run ``-j 4``, the release run ``-j 4``, the
extraction ``-j 1``, the antenna readings 2 threads, ``make handoff`` three
one-thread sessions, the own checks up to three sessions, the hand-off
simulations 4 Verilator threads and two Icarus runs.

The restores checked all 19 files of both packages by their MD5 sums
(``restore: PASS ebc_partition 1.1, 15 files``), and the chip's GDS has
the content digest of ``eco1``'s (``4d9947af…``, header times left out).
Every step but the two sign-off runs passed, with ``eco1``'s figures:

- flat timing: setup +0.030 ns (func and bist, slow), hold +0.026 ns
  (shift, fast), no failing endpoint in 12 sessions;
- insertion 4.226 ns and skew 0.764 ns on ``core_clk``, 0.686 ns on each
  shift phase (slow corner);
- hold buffers 1.22% of the chip's cell area, 2.37% of the top's;
- static IR drop in shift 0.041% in the partition and 0.213% at the top;
- no port-to-port path (247 inputs, 184 outputs);
- the stricter antenna reading: no gate over 200 on the chip (1,638 s), and
  18 markers in 5 rules on release 1.0's chip, as planted (1,658 s);
- scan flush and four-state reset on the top's extracted netlist;
- ``make handoff`` PASS (827 s): every port group 0.015 ns worse than flat
  timing with the derates, at slow, typ and fast, in func, bist and shift;
- ``make handoff-sims`` (2,571 s): BIST through the TAP in 9,754 cycles,
  20 of 20 SRAMs, 7 of 7 planted faults caught; the shift SDF run; the scan
  load, capture and unload at zero delay and with the slow and fast
  corners' SDF (1,642 and 1,684 s), responses equal.

The sign-off runs
~~~~~~~~~~~~~~~~~

Both runs passed every group but ``equiv`` and ``drc``: the recorded run
``SIGNOFF FAIL ebc_top_eco1 (not signed off): 29 passed; failed: equiv,
drc``, the release run the same with 30 passed (its ``record`` group
counts). ``lock``, ``levels`` ("release/ebc_partition/1.1/report_release.json
says PASS"), ``frozen``, ``goals`` (no cell added, removed or rerouted),
``lvs``, ``slack``, ``ir`` and the rest passed with ``eco1``'s figures:
setup +0.413 ns (func and bist, slow), hold +0.061 ns (shift, fast), static
IR drop 0.336%, 200.7 mW. The recorded run wrote its 16 figures to
``runs/signoff.csv``, which they left unchanged.

``drc`` ended ``ERROR``, ``klayout exited with -9``, because its deck
``extra4`` (``LU.c`` and ``LU.c1``) was stopped at 00:51 in both runs, after
5 h 24 min, so that the session could commit its record; that deck had
drawn no verdict. Every other deck of both runs had ended, with no marker
but ``extra5``'s two ``M3.d`` markers (section *The top's DRC decks*), and
the GDS-to-database items passed. So the top's DRC with the kit's extra
rules has no verdict on release 1.1, and ``equiv`` failed as below.

``equiv`` at the top: a tool fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both whole runs failed one item of ``equiv``::

    FAIL  equiv        5 of 6 items passed, 1947 s
            fail registers: 803 of 880 registers' next states differ from the
            synthesised netlist: u_axi.axi_arready, u_axi.axi_bvalid, ...

The netlists are release 1.0's: the synthesized netlist (MD5
``58b04a04…``) and the final netlist that sign-off writes from the routed
database (``4d499e16…``) are byte for byte those of ``eco1``'s sign-off run,
whose ``equiv`` passed (887 of 887 registers). The 803 registers in
``points.txt`` are exactly the top's 803 scan flops (``sg13g2_sdfrbpq``);
the other 77 registers passed. Those scan flops take their scan enable from a
register, the clock unit's ``shift_enable``, which resets to 0 and, with
``scan_en`` held at 0 as the configuration's ``[[inserted]]`` asks, stays
0. A comparison that does not carry that hold into the register leaves every
scan flop's scan input free, and fails on exactly these 803.

Runs of the same configuration on the same build folder, each with its own
``--out``, gave:

- FAIL, 803 of 880, in every whole run: the closing run's recorded and
  release runs (``-j 4`` each), and a whole run again at 21:15 (``-j 4``)
  beside nothing but the closing run's DRC, with the same ``points.txt``.
- PASS, 887 of 887, in every run that left groups out: ``--only equiv``
  (``-j 1``) with the default seed, with ``--seed 2``, with ``--record``,
  with the configuration of commit ``1acfd39`` (before the package), and
  beside ten busy loops; ``equiv`` with ``lock``; with ``levels``; with
  ``frozen``; with ``lvs``; with ``power`` and ``ir``; with ``design``,
  ``structure``, ``crossings`` and ``rtl``; with ``crossings``,
  ``antenna``, ``routing``, ``frozen``, ``placement`` and ``grid``; with
  ``drc`` (``-j`` 2 to 4, each a run of its own); and ``eco1``'s run of
  every group but ``drc`` (11:33, ``patience`` 2, before the package).

So sign-off 1.6d decides this item differently on the same netlists by the
scope of the run: 14 runs that leave groups out prove it, and the three
whole runs fail it. A second whole run with ``patience = 8`` showed the
same kind of counterexamples in its ``equiv`` folder before it was stopped
at 22:02 without a verdict. The whole runs' own ``rtl`` check, which
compares the same final netlist with the RTL and holds the same
``scan_en``, passed. This is a fault of the command, not of the design, so
``signoff/pending`` lists ``ebc_top_eco1:equiv:registers`` as a ``tool:``
row, and the README says so. Until the command is mended, a whole run of the
top ends ``SIGNOFF OPEN`` at best, and its release run, which allows nothing
open, fails.

The smallest own check stands in: ``make check-equiv-top``
(``scripts/checks/equiv_top.sh``, ``doc/checks.rst``). It proves in Yosys,
on the closing run's extraction and with ``scan_en`` = 0, that
``shift_enable`` holds 0 in both netlists, and then that each of the 875
registers, paired by instance name, has the synthesized netlist's next
state, and that every output and partition input is equal::

    equiv_top: 875 registers in both netlists, 803 of them scan flops in build/signoff/ebc_top_extract/layout/final.v
    equiv_top: 875 of 875 registers paired by name; 1012 equalities proved, 0 unproven (18 s)
    equiv_top: PASS every register's next state, every output and every partition input equal the synthesized netlist's with scan_en = 0

``make check-equiv-top-fault`` sees it fail on both planted netlists: with
``u_axi.axi_bvalid`` fed from its own output (``Unproven ... axi_bvalid``)
and with ``shift_enable`` fed from 1 (``the scan enable register's hold was
not proved``). Both targets ran after the closing run's own checks had
ended, on its build folder, from a checkout of commit ``b918920``, which
adds them; later closing runs run both beside the other own checks.

Rehearsal
~~~~~~~~~

Its plumbing was rehearsed on the committed package of ``eco1``'s build
(commit ``4cad7bb``, a clean clone, an empty build folder), with
``SIGNOFF_RELEASE=0`` and the top's run limited to ``--only
lock,levels,frozen,macros``, beside the partition's closing run. Every other
step ran as in the closing run::

    step                         start     end         wall_s status
    restore-top-layout           15:37:53  15:37:54         1 0
    restore-partition            15:37:54  15:37:56         2 0
    top-eco1-gds                 15:37:56  15:38:11        15 0
    top-signoff                  15:38:11  15:39:06        55 0
    top-extract                  15:38:11  15:41:34       203 0
    check-flat-timing            15:41:34  15:47:51       377 0
    check-insertion-skew         15:47:51  15:53:14       323 0
    check-hold-buffer-area       15:53:14  15:53:30        16 0
    check-ir-shift               15:53:30  16:03:48       618 0
    check-port-paths             16:03:48  16:03:48         0 2
    check-antenna-top            15:38:11  16:04:54      1603 0
    scan-flush                   16:03:48  16:07:33       225 0
    four-state-reset             16:07:33  16:09:34       121 0
    check-antenna-top-fault      16:04:54  16:34:38      1784 0
    handoff                      16:34:38  16:51:33      1015 0
    handoff-sims                 16:09:34  16:54:46      2712 2

The restores checked all 19 files by their MD5 sums, the chip's GDS
matched ``eco1``'s by content digest, and the four sign-off groups passed
(``levels``: "release/ebc_partition/1.1/report_release.json says PASS").
The own checks gave ``eco1``'s figures again: flat setup +0.030 ns and hold
+0.026 ns (shift, fast), 4.226 ns insertion and 0.764 ns skew on
``core_clk``, 0.686 ns on each shift phase, hold buffers 1.22% of the chip's
cell area, shift IR drop 0.041% in the partition and 0.213% at the top. The
stricter antenna reading passed on the chip and found 18 markers on release
1.0's chip. ``make handoff`` passed in 1,015 s with every port group 0.015 ns
worse than flat timing.

Two steps failed, and both are fixed for the closing run:

- ``check-port-paths``: ``port_paths: FAIL missing input
  build/top_flow/views/ebc_partition_slow.lib``. Only the top's flow writes
  that folder. The closing run now gives the check the package's views
  (commit ``4456b81``); the check then passed on the same build (247 inputs,
  184 outputs, no path).
- ``handoff-sims``: the BIST through the TAP and the shift SDF passed, and
  the scan load, capture and unload ran at zero delay, but both SDF
  simulations were killed at the script's limit of 1,800 s after 8 of their
  wraps (``status 137``). On a quiet machine they had taken 1,534 and 1,560 s
  (``eco1``). The limit is now 5,400 s a step (commit ``77c6c35``), since it
  is there to stop a hung run; ``make scan-pattern`` then ran
  again on the same build, beside the partition's closing run, and passed:
  both corners' responses equal the zero-delay run's, the SDF simulations
  took 1,849 and 1,852 s.


What was not run
----------------

- The verdict of the top's DRC deck ``extra4`` (``LU.c`` and ``LU.c1``)
  on release 1.1's chip: it ran over 5 h 20 min in the DRC run and 5 h 24 min
  in both closing sign-off runs, and was stopped each time. No run of it on
  this chip has ended. A top closing run needs about 6 h or more here,
  longer than the time a session can give it before its record is due.
- SIGNOFF PASS at the top, recorded and release: besides that deck, the
  ``equiv`` item is a fault of the command (``signoff/pending``), so a whole
  run can end ``SIGNOFF OPEN`` at best until the command is mended, and the
  release run, which allows nothing open, fails.
- ``make check-equiv-top`` and its fault target ran on the closing run's
  build from a checkout of ``b918920``, after its own checks; the closing
  run itself, on ``3abed88``, did not run them.
- ``make signoff`` from RTL through both levels, which takes longer than a
  session here.
- The store is outside the checkout and was not copied off this machine. If
  the machine is replaced, ``make signoff-partition`` and
  ``make top-gds release-top-layout`` must write it again before the top's
  closing run, about 3 hours here.
