top_route_5: the top's port slots and spine grid
================================================

Two items of ``top_route_4`` were taken up on the same RTL, partition and
views: the TopMetal1 shorts of ``scan_in[2]`` over partition 1, with the LVS
short that joins VDD, VSS, scan_en and the TAP inputs through them, and the
VSS drop of 0.75% against the top's share of 0.6%. The top flow was run from
the floorplan to the streamed and handed-off database (``make top-gds
top-handoff``, 4 threads) and judged by a partial sign-off run,
``build/signoff/top_e``, of the groups design, placement, macros, grid,
routing, ir, parasitics, lvs, slack, clocks and electrical. The figures
before are those of ``top_route_4``'s run, ``top_trial``.

Shorts: cause
-------------

In ``top_route_4`` the port of ``scan_in[2]`` sits at x = 2,153.78 um on the
south edge. The repair stage gave its net a fanout buffer (``fanout2185``)
and four diodes in the south channel at y = 665 to 684 um, so the net had to
reach the channel from a port 172 um east of it. The repair stage's last
global route laid that run on Metal5 across partition 1 (guide from x =
1,972.8 to 2,160 um at y = 345.6 to 352.8 um), over the floorplan's Metal5
obstruction, and reported no overflow. The detailed router saw the
obstruction and carried the run on TopMetal1 against its direction, between
y = 258 and 446 um, where it crossed two VSS straps, a VDD strap and the
wires of scan_in[1], tck, tdi, tms and scan_en::

    violation type: Short
        srcs: net:VDD net:scan_in[2]
        bbox = (2068.4400, 445.1800) - (2074.4400, 446.8200) on Layer TopMetal1

The straps are the partition's pins, and the detailed router reported the
shorts against them, so it saw them. What it did not have is a barrier: nothing kept a TopMetal1 wire from stepping
sideways over a partition. A fresh global route of the same database with
the same settings left no guide over any partition, so the
crossing came from that one route, but the need for it is standing. At the
placed and repaired database of the run with gcell slots below
(``6_shift``) four south ports
(scan_in[0], scan_in[1], scan_in[6], tck) already drove buffers in the
channel's rows, each 108 to 199 um from its port.

Shorts: what was tried
----------------------

==========================================  ======================================================
Trial                                       Result
==========================================  ======================================================
Floorplan's Metal5 obstruction dropped      70 overflows; a slip, stopped at global route
Metal5 back in the partition abstract       10,270 Metal5 overflows, 645 guides over partitions
                                            (global route of ``top_route_4``'s database); dropped
TopMetal1 blocked, slots one wire wide      6,550 overflows (6,503 on Metal5), ports sent
                                            sideways; stopped at global route
TopMetal1 blocked, slots a gcell wide       0 overflow, route 0 violations; repair stage 18
                                            violations on scan_in[2] and scan_in[3]
South ports 300 um from the channel         0 overflow, route and repair stage 0 violations
==========================================  ======================================================

The floorplan now obstructs TopMetal1 over every partition except the
partition's straps and one slot for each north or south port, which spans
the port's gcell column (7.2 um) and at least the spacing beside its wire.
The global router then takes each port up its own column (0 overflow at the
flow's 50 iterations). A slot one wire wide left the global router no track
in the column.

The slots did not remove the shorts, because the repair stage still puts
cells of port nets into the channel. In the run with gcell slots, the repair
stage's first detailed route was clean, and its antenna repair then put 64
diodes beside gates, some in the channel on scan_in[2] and scan_in[3]. The
detailed route that followed had no new global route for those nets and
took them across partitions 1 and 0 through the obstructions::

    violation type: Short
        srcs: net:tck net:scan_in[2]
        bbox = (2093.6800, 345.1800) - (2095.3200, 346.8200) on Layer TopMetal1

The south TAP and scan ports now also keep 300 um from the channel, against
100 um before. In the run with 100 um, every port net with a cell in the
channel had its port within 200 um of it. At 300 um, repair still put
buffers and diodes of four port nets (scan_in[2], scan_in[4], scan_in[5],
tck, ports 300 to 380 um away) into the channel, and those nets were routed
through the spine. The run ``top_e`` has no router violation, no short and
no LVS short. Since port nets still reach into the channel, a later repair
can again leave a net with no routed way there, and the obstructions then
show it as a violation.

Spine grid
----------

The spine's TopMetal1 straps stood 75.6 um apart (2.2 um wide) and did not
meet the partitions' straps, so the spine drew its current through the
TopMetal2 straps over it. The spine now continues every partition strap (6
um wide, VSS at 30 um and VDD at 90 um from the partition's west edge, every
120 um). The east partitions start 1,981.44 um east of the west ones, so the
west and east columns have a stripe set each, and a TopMetal1 bridge joins
each strap end to the partition strap under it, since pdngen stops a stripe
one spacing short of a macro's pin. A narrow pair (2.2 um) 30 um east of
each partition strap halves the longest Metal1 rail run, and the channel's
pair keeps to the channel's edges, clear of the clock ports.

The grids were first compared on one database: ``top_route_4``'s routed top
with its supply wiring removed and the grid built again, fed at the six taps
of the sign-off configuration, with each partition at its own sign-off power
(46.43 mW) and the top's cells at an activity of 0.1 (``flow/top/ir_map.tcl``,
typical corner). These are model figures, to rank the grids. Each was made with
``IR_NET``, ``IR_ODB``, ``IR_VOLTAGES``, ``IR_PARTITION_MW=46.4333`` and
``IR_TAPS`` (the taps' centres in um) set, and the top flow's environment of
``flow/top/top.mk``, by ``openroad -exit flow/top/ir_map.tcl``:

===================================  ===========  ===========
Grid on ``top_route_4``'s cells      VSS drop     VDD drop
===================================  ===========  ===========
spine straps every 75.6 um (before)  0.72%        0.35%
partition straps continued           0.46%        0.60%
continued, with the narrow pair      0.38%        0.41%
===================================  ===========  ===========

Sign-off's ir group on ``top_e`` gives 0.11% on each rail, against 0.75% on
VSS and 0.19% on VDD in ``top_trial``::

    drop/VDD  0.11058 % (at most 0.6), 1.33 mV at clkbuf_5_24__f_u_clock_unit.gen_phase[3].u_group_gate.clk_out_regs (1455.12, 1440.69)
    drop/VSS  0.11083 % (at most 0.6), 1.33 mV at hold3701 (1420.04, 1444.17)

.. image:: top_route_5_vss_before.png

.. image:: top_route_5_vss_after.png

The pictures show the worst VSS drop at the top's own pins in 8 um squares,
from blue (0) to red (9 mV), with the colour bar underneath. They are drawn
by ``flow/top/ir_map.py`` from the voltage files of the ir group of
``top_trial`` and ``top_e``. The partitions' own cells are not in those
files and stay grey.

Results
-------

Partial sign-off runs, slow corner unless stated.

=============================  ===============================  ===============================
Figure                         ``top_trial`` (before)           ``top_e`` (after)
=============================  ===============================  ===============================
VSS drop                       0.75% (8.96 mV)                  0.11% (1.33 mV)
VDD drop                       0.19% (2.22 mV)                  0.11% (1.33 mV)
Router violations              8 (TopMetal1 shorts)             0
Shorts in the routing trace    7                                0
LVS shorts                     1 (VDD, VSS, scan_en, TAP)       0
Setup, func                    -0.004 ns (output)               -0.323 ns (shift_enable to
                                                                u_part1/scan_en)
Output setup, func             -0.004 ns                        -0.006 ns
Hold                           +0.006 ns                        +0.029 ns
Pins over capacitance          10                               7 (654.8 fF worst)
Ports without a buffer         30                               21
Top cell area                  130,252 um2                      131,411 um2
Wire length                    1,570,753 um                     1,572,401 um
=============================  ===============================  ===============================

The flow's own figures for ``top_e``: 0 overflow at global route, 0 violations
after the detailed route and after the repair stage's route.

Not done
--------

- The routing and ir groups now fail only on their pending rows, under which
  nothing fails any more. Those rows must be removed from the project's
  pending list, which was not changed here.
- LVS's item ``inside/ebc_partition`` errors in a partial run, because the
  partition was not signed off in it. The top's own comparison passed.
- New setup miss of -0.323 ns (func, bist and shift, 2 endpoints) from
  ``u_clock_unit.shift_enable`` to ``u_part1/scan_en``, where the repair's
  ``fanout3711`` (sg13g2_buf_1) drives 204 fF at 1.29 ns of slew. Its cause
  was not read further. The repairs belong to the placement and repair
  stages, which were not changed here.
- The repair stage (``eco.tcl``) repairs antennas after its detailed route
  and routes again without a new global route. A diode beside a channel cell
  of a port net is what sent scan_in[2] and scan_in[3] across the partitions.
  A global route of the changed nets before that detailed route, or keeping
  the repairs' new cells out of the south channel, would remove the hazard.
- The model figures of ``ir_map.tcl`` rest on a flat activity and on each
  partition's sign-off power as one figure. DRC, antennas, power and the
  other groups were not run on ``top_e``.
