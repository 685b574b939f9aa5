closure_3: hit flag clear, SRAM clock buffers, post-repair electrical stage, parallel sign-off
============================================================================================

Both levels were built again from an empty build folder with the fixes
below (``closure_3``), and ``make signoff SIGNOFF_ARGS=--record`` then ran
the sign-off steps side by side. Figures are from sign-off's own groups
unless a check is named. The partition is signed off (SIGNOFF PASS). The
top's whole run passed every group it finished, but its DRC's two longest
extra decks take about 4.9 hours on one core each and were still running
when this record was written, so the top has no verdict.

What changed
------------

RTL, with the report line that asked for it:

- The partition's hit flag (``u_hash_probe.hit``, port ``st_hit``) is cleared
  synchronously, like the read port in ``closure_2``. Cleared through the
  reset tree it changed 3.4 ns after the edge, and flat setup into the top's
  hit counters missed by -1.526 ns on 29 endpoints (``closure_2``,
  ``u_part0/reset_stage`` to ``u_counters.hits[28]``). A probe of every
  partition output on ``closure_2``'s flat session (``func``, slow corner)
  found no other clear path from the reset stage below +0.296 ns
  (``scan_out[5]``); ``bist_fail`` had +1.358 ns, ``key_credit`` +3.403 ns and
  ``done`` +3.595 ns.

Partition flow:

- The repair stages route their changed nets again with Metal5 closed over
  the SRAMs to the global router as well as Metal2 to Metal4
  (``flow/partition/eco_guard.tcl``), and keep them closed while
  ``repair_antennas`` routes the nets it gives a diode; the repair stage
  repairs antennas on its new global routes before detailed routing. A full
  route keeps Metal5 open over the SRAMs.
- A buffer (``sg13g2_buf_8``) just outside each SRAM's pin edge drives its
  clock pins, added right after the tree and before timing repair
  (``flow/partition/cts.tcl``).
- A stage after the repair stage (``9_extract``, ``9_fix``,
  ``flow/partition/eco_fix.tcl``) reads the extraction of the repair stage's
  own route and sizes up the driver of any slew or capacitance miss, or puts
  its loads beyond 100 um behind a buffer at the driver, and routes the
  changed nets, with any signal net that the repair stage's route left in a
  violation. With neither it writes the database unchanged.

- The post-repair stage also repairs hold again on the repair stage's own
  extraction, with the repair stage's 0.1 ns margin, by delay cells beside
  the endpoints. Before it, the partition's sign-off read +0.018 ns and flat
  timing -0.019 ns at bank 1's data inputs (25 endpoints).

Top flow:

- The sizing stage (``9_size``) times the top's clear-to-output arcs into the
  partitions, as the flat check does. It resized no cell: in the top's view
  the flat check's remaining path reads more than the 0.1 ns margin (below).

Sign-off:

- ``make signoff`` runs ``scripts/signoff_all.sh``: the partition's flow,
  then its whole run beside the top's flow, then the top's whole run beside
  ``make handoff`` and the own checks, which read a parasitics-only run of
  the top (``build/signoff/ebc_top_extract``). Each step's start and wall
  time go to ``build/signoff_steps/steps.txt``. The partition's run uses 4
  cores and the top's 8.

Causes
------

The first partition build of ``closure_3`` (with the hit flag fix and the new
stage, without the SRAM clock buffers) came out of its repair stage with
bank 1's clock pins over the slew limit and a hold miss at its write enable::

    u_bank_sram1/u_macro/A_CLK              0.60    0.76   -0.17 (VIOLATED)
    u_bank_sram1/u_macro/A_BIST_CLK         0.60    0.76   -0.17 (VIOLATED)
    HOLD u_bank_sram1/u_macro/A_WEN -0.105343

The tree's macro branch has one level for the ten SRAM clock pins, and its
leaf ``clknet_1_1_1_clk`` (``sg13g2_buf_16`` at 1,142.88, 559.44 um) drove
banks 1, 2 and 3, from x = 0 to 1,157 um. Its slow extraction read
0.478 pF after routing and 0.539 pF after the repair stage's route, which had
rerouted part of it; at 0.47 ns of clock slew (fast corner) the SRAM's hold
time is 0.49 ns. ``-macro_clustering_size 2 -macro_clustering_max_diameter
20`` gave the same branch. The new stage found these two pins but leaves
clock nets alone, so the build was stopped after its final stage and the
partition built again from the tree.

The same first build did not show ``closure_2``'s 330 fF pin; its repair
stage's route differs. On ``closure_2``'s database the new stage, run by
hand, sized ``u_bank_read1/read_data[25]$_DFF_PN0_`` from
``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2`` and an SRAM input buffer from
``sg13g2_buf_8`` to ``sg13g2_buf_16``, and routed the 8 changed nets to 0
violations and 0 antenna violations.

The second build's repair stage (with the SRAM clock buffers) left 20
violations after 64 iterations of its detailed route, all of one net::

    violation type: Short
        srcs: net:bank_word1\[57\] net:VDD
        bbox = (1745.5600, 303.6100) - (1745.7600, 305.4100) on Layer Metal5

The net joins bank 1's read register ``read_data[57]`` to a scan input in
bank 3's register row. Before the repair stage it ran round bank 3 on the
west (x = 940 to 1,004 um); the stage took its wire off for a changed cell,
and the new route crossed bank 3 (x = 1,157 to 1,941 um) from y = 294 to
475 um, stepping upright on Metal5 through the macro grid's straps, which
run across on Metal5. The guard closed Metal2 to Metal4 only, so Metal5 over
the bank was still open to the global router. The repair stages now close
Metal5 as well; the full route keeps it open, since its nets cross the
SRAMs between the straps. The stage was run again from the same routed
database.

With Metal5 closed, the repair stage's first detailed route ended with no
violation, but its antenna round (52 nets, 97 diodes) took the same net
across bank 3 again: the same 20 shorts at the same places after 64
iterations, and 40 after a second round, when the run was stopped.
``repair_antennas`` routes the nets that get a diode again, and it ran after
the guard had been taken off. The repair stages now keep the SRAMs closed
while ``repair_antennas`` runs, and the repair stage repairs antennas on its
new global routes, before detailed routing, as the full route does. The stage
was run a third time from the same routed database.

With the repair stage clean (no routing violation, no antenna violation), the
post-repair stage sized seven drivers of SRAM inputs over the slew limit
from ``sg13g2_buf_8`` to ``sg13g2_buf_16``. The partition's sign-off run on
that database (stopped after its first groups) failed one pin::

    fail slew/func/typ_1p20V_25C: 1 pins over; worst u_bank_sram1/u_macro/A_DIN[55] 0.4999 ns (at most 0.476)
    fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_bank_sram1/u_macro/A_DIN[55] 0.4245 ns (at most 0.38)

The flow's final extraction read 0.65 ns there at the slow corner: the
wire's own resistance gave the slew, which a larger driver does not change.
The post-repair stage now puts a buffer just outside the SRAM's pin edge for
such a pin, as the repair stage does for the pins it finds, unless the
driver already stands within 20 um of it. The stage was run again.

``signoff run`` refuses ``--record`` with ``--release`` ("CI and releases
compare figures with the record; write it in a run of your own"), so the
closing runs record and the release runs are separate.

Because the post-repair stage changed, the partition was built again from
its repair stage (the earlier build is kept outside the repository). The
first partition sign-off run of that build passed (setup +0.158 ns, hold
+0.018 ns), but flat timing read hold -0.019 ns at bank 1's data inputs in
every partition: the partition's hold margin there did not survive the
top's clock edges. The post-repair stage now repairs hold again on its own
extraction (60 endpoints under 0.1 ns, 28 delay cells in one round; the
output ports, 30 to 99 ps, are left, as in the repair stage).

The closing run
---------------

``make signoff SIGNOFF_ARGS=--record`` at commit ``014738a``
(``build/signoff_steps/steps.txt``). The partition's flow had been built by
``make part-gds`` in the same empty build folder just before, so its step
took no time. The own checks read ``build/signoff/ebc_top_extract``::

    step                         start     end         wall_s status
    part-flow                    07:32:38  07:32:38         0 0
    part-signoff                 07:32:38  07:44:52       734 0
    top-gds                      07:32:38  07:48:33       955 0
    top-extract                  07:48:33  07:50:53       140 0
    part-check                   07:50:53  07:50:55         2 0
    handoff                      07:48:33  07:52:59       266 0
    scan-flush                   07:50:55  07:53:07       132 0
    four-state-reset             07:53:07  07:54:19        72 0
    check-flat-timing            07:54:19  07:57:44       205 2
    check-insertion-skew         07:57:44  08:00:36       172 0
    check-hold-buffer-area       08:00:36  08:00:44         8 0
    check-ir-shift               08:00:44  08:06:20       336 0
    check-port-paths             08:06:20  08:06:21         1 0

The partition's first build of this record took 54 minutes from synthesis
to GDS (03:13 to 04:07, a 13 minute route and a 22 minute repair stage);
each later rebuild from the tree took about 55 minutes, and from the repair
stage about 30.

The partition's whole run ended::

    SIGNOFF PASS ebc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.168 ns and hold +0.078 ns, 53.7% utilization, 0.115% IR
drop, no router or DRC violation (the kit's extra decks are left out in a
block of over 10,000 cells), LVS clean. ``runs/signoff.csv`` holds its
figures. A release run of the partition (``signoff run --release``, its own
folder) is described under "Release" below.

The top's whole run (``-j 8``) printed PASS for lock, size, design,
structure, antenna, placement, grid, parasitics, crossings, bench,
electrical, slack, corners, power, macros, clocks, constrained, exceptions,
gatesim, sdc, ir, routing, coverage, equiv, rtl, lvs and mutants. Its DRC had
finished the back-end, extra1, extra2 and extra5 decks; back, extra1 and
extra2 had no marker, and extra5 had one ``M3.d`` (minimum area) marker at
(2,859.27, 1,211.18) um, 2.2 um inside a partition's spine edge. In the
streamed top GDS the merged Metal3 shape there is 2,859.27 to 2,859.985 by
1,211.175 to 1,211.385 um, 0.1459 um2, over the 0.144 um2 rule; sign-off's
``checked.gds`` holds only the shapes of the partition within 3.5 um of its
outline, which cut it to 0.114 um2. This is the class seen on ``closure_1b``,
which sign-off did not count; whether it counts this one is only known when
the run ends. The front-end, wells, tiled, general extra (``extra0``) and
latch-up (``extra4``) decks were still running, and levels, goals, faults
and record come after them. A run of slack and levels alone
(``build/signoff/top_slack``) gave setup +0.539 ns, hold +0.052 ns and
levels PASS on the partition's verdict.

Own checks on ``closure_3``
---------------------------

=====================  ==========================================================  ======
Check                  Figure                                                      Result
=====================  ==========================================================  ======
flat timing            setup -0.053 ns in func and bist (3 endpoints); hold met    FAIL
                       (+0.053 ns func, +0.014 ns shift, fast corner)
insertion and skew     4.339 ns insertion, 0.787 ns skew on core_clk (slow)        PASS
hold buffer area       1.22% of the chip's cell area, 2.36% of the top's           PASS
floorplan, scan flush  16 chains a partition, 218 to 227 flops; flush of both      PASS
four-state reset       RTL and both netlists                                       PASS
IR drop in shift       0.041% partition, 0.216% top                                PASS
port-to-port paths     247 inputs, 184 outputs, none reached                       PASS
hand-off views         40 files in ``build/handoff``                               PASS
=====================  ==========================================================  ======

Flat timing went from -1.526 ns on 29 endpoints to -0.053 ns on 3. The
hit flag no longer appears. The remaining path starts at the top's core
reset synchronizer and runs through the clear arc of ``u_input.credits[11]``
and the credit logic into a partition's ``port_valid``::

    u_core_reset.stage2$_DFF_P_/Q (sg13g2_dfrbpq_1)          4.155
    core_reset_tree_0_15901/X (sg13g2_buf_4)                  5.629
    u_input.credits[11]$_DFF_PN1_/Q (sg13g2_sdfrbpq_1)        6.178
    _3207_/X (sg13g2_buf_1)                                   9.564
    fanout1130/X (sg13g2_buf_2)                              10.224
    u_part3/input897/X (sg13g2_buf_1)                        11.211
    u_part3/u_key_buffer/port_valid$_DFF_PN0_/D              11.233   required 11.180

``port_valid`` is cleared by the partition's reset stage, one edge after the
top's synchronizer, so the flat check's same-domain rule does not leave the
path out. The top's sizing stage now times these arcs, but in the top's
view, with the partition's Liberty model at its input, the path has more
than its 0.1 ns margin and nothing was resized; flat, the partition's input
buffer (``sg13g2_buf_1``, 0.604 ns behind the top's long wire) and the top's
``sg13g2_buf_1`` and ``sg13g2_buf_2`` carry 1.97 ns. The design was not
changed for it in this record.

Release
-------

``signoff run`` refuses ``--record`` with ``--release``, so the closing run
recorded and a release run of the partition ran in a folder of its own
(``build/signoff/release_partition``, started 07:47:32, 1,520 s on two
cores). It ended::

    SIGNOFF PASS ebc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release of over 10,000 cells left out the kit's extra DRC rules, as the
whole run does. The top's release run was not started: its DRC would take
the same 4.9 hours, so release 1.0 is not made.

Left open
---------

- Flat timing, -0.053 ns as above (``signoff/pending``). Next: size the
  top's drivers on that path against the flat figure, or give the
  partition's input ports stronger buffers than ``sg13g2_buf_1``.
- The top's whole run had not ended (DRC); the top is not signed off.
- The partition's typical-corner and output-port hold (30 to 99 ps at
  ``rd_data`` and ``key_credit``) is left to the top, which meets it.
- The flat check's insertion and TNS figures may still read high, as
  ``closure_2`` noted (the partitions' SPEF read with ``read_spef -path``).
