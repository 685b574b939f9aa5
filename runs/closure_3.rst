closure_3: hit flag clear, SRAM clock buffers, post-repair electrical stage, parallel sign-off
============================================================================================

Both levels were built again from an empty build folder with the fixes
below (``closure_3``), and ``make signoff`` then ran the sign-off steps side
by side. Figures are from sign-off's own groups unless a check is named.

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
