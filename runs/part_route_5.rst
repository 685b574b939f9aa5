Partition repair as an ECO on the routed database
=================================================

The repair stage (``flow/partition/eco.tcl``) used to repair the routed
partition and then route every signal net again, because the router stopped
whenever it had to read back the wires of the routed database. That route
moved the slack of long nets after the repair had judged them, and left the
three misses of ``part_route_4``: hold at bank 1's data inputs, four drivers
over 300 fF and one antenna net. The stage now repairs on the extraction of
the routed wires and routes the changed nets only. Both runs below start
from the routed database of ``part_route_4`` (``8_route.odb``, RTL of
``eda9a3f``), so they differ from it only in the repair stage.

Why the router could not read its own wires
-------------------------------------------

The earlier fix stage extracted the routed wires in the same session as its
detailed route, and stopped with::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(43.68, 191.21) end=(43.2, 199.08), layer Metal2 on net net49

The wires are not diagonal in the routed database. At every off-grid SRAM pin
and at every port the router ends its wire with a zero extension (1,440 SRAM
nets and 224 port nets carry one), and ``extract_parasitics`` rewrites each
net's wire in place as one chained path. The DEF of the same net before and
after extraction::

    + ROUTED Metal2 ( 43680 191210 0 ) ( * 199080 )
    NEW Metal2 ( 43200 199080 ) ( 43680 * )

    + ROUTED Metal1 ( 43200 199080 ) Via1_YY ( 43680 * ) ( * 191210 0 ) ;

The router's wire reader in this OpenROAD release (26Q2) does not end a path
segment at a turn whose next point carries an extension, so it pairs the start
of the Metal2 jog with the end of the vertical wire and reports the pair as
diagonal. Two trial sessions on ``8_route.odb`` showed it: with extraction
first, the router's first iteration stopped with DRT-1010 on 20 nets (net27
the first); without it, the same route ran past half of its first iteration
with no error. The cause is in OpenROAD, not in the pin access, the port
wires or the guides.

The flow now extracts the routed wires in a session of its own
(``eco_extract.tcl``, make target ``8_route.slow.spef``), and the repair stage
reads those SPEF files and never extracts. ``final.tcl`` already wrote its
database ahead of its extraction.

The repair
----------

Each cell keeps its place and only new or resized cells are legalized, with
every other cell held. The wires of each net of a changed cell are taken off,
and an incremental global and detailed route lays only those nets again. In
order, the stage:

* buffers each input port that reaches logic directly (``scan_in[0]`` to
  ``scan_in[2]``, ``scan_in[7]``, ``scan_in[9]`` and ``scan_in[11]`` on this
  database),
* buffers the SRAM data, address and BIST inputs whose extracted slew is over
  0.4 ns, as before, but no longer their clock pins,
* sizes up the driver of each remaining slew or capacitance miss
  (``u_bank_read0/_278_``, 2.63 ns at ``_279_/A`` against 2.51),
* repairs setup by sizing and pin swaps only,
* puts a delay cell 6 um from each endpoint whose hold slack is under 0.1 ns,
  in up to three rounds,
* after the route, puts a diode beside each gate over the antenna limit and
  routes again, in up to three rounds.

``repair_timing -hold`` had put its buffers at the driver, so the long routed
wire ended on a delay cell's output net, which has no parasitics in the
session (EST-0027). Those were the hold buffers over 300 fF at sign-off
(``hold6241`` at 364 fF). A delay cell beside the endpoint drives a few
microns, and the long wire keeps its extraction. For the same reason setup
repair adds no buffers.

The first run (``eco_1``) still buffered SRAM clock pins over 0.4 ns, which
put a ``sg13g2_buf_4`` in front of bank 1's ``A_CLK``. Its extraction gave::

    worst slack max 0.118
    worst slack min -0.049
      0.969    0.969   clock network delay (propagated)
               1.019 ^ u_bank_sram1/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)

Bank 1's clock arrived 0.21 ns after the flops' (0.77 ns at the fast corner),
and the hold rounds had not seen it, because the buffer's new net had no
parasitics in the session. This buffer is also what left ``part_route_4`` at
-0.004 ns on ``A_DIN[1]``. The SRAM clock pins stay out of that buffering now.
Their slew (0.43 ns at most, bank 1, slow corner) is under the pin's limit,
and sign-off's clock slew check counts register clock pins.

The first run went through make. The second ran the same committed scripts
(``eco.tcl``, ``final.tcl`` and the stream step's klayout command) in sessions
of their own, because make would otherwise have started again from the
changed scan stage. It also raised the hold margin from 0.08 to 0.1 ns.

The second run (``eco_2``) added 6 port buffers, 81 SRAM input buffers and 98
delay cells, and sized one driver: 186 cells, with the wires of 139 nets taken
off. The first route of those nets took 4 minutes and ended with no
violation. The antenna rounds went from 57 nets to 5 to none, with 108 diodes,
so no gate is left over the limit. The whole stage took 27 minutes,
against 25 for the old one. Its final extraction gave::

    tns max 0.000
    worst slack max 0.206
    worst slack min 0.069

with no slew, capacitance or fanout miss. The least hold is at the
``scan_out[15]`` port, and the least at an SRAM input is 0.096 ns
(bank 2's ``A_DIN``).

The repaired database was given the sign-off groups that judge these items
(lock, design, placement, parasitics, slack, electrical, antenna and routing,
in ``build/signoff/part_d``). Every check of slack, electrical and antenna
passed in all three modes and corners, and each of these groups failed only
on its pending row, which now has nothing under it::

    fail pending/*: nothing fails under the pending row ebc_partition:slack: remove the row
    figures: ... setup_slack_ns=0.21462 hold_slack_ns=0.061517

The least hold is now on the ``key_data[17]`` input at the fast corner. The
least hold at an SRAM pin in sign-off's report is 0.098 ns (bank 2), and the
largest load is 291 fF on ``u_bank_sram0/hold5593``, a hold buffer placed
before routing, under the 300 fF limit. Routing passed with no open, short or
rule violation.

Results
-------

Setup is at the slow corner and hold at the fast one, by sign-off where it is
named, or else on the run's own extraction with sign-off's spread.

==========================  =====================  ============  ======================
Figure                      ``part_route_4``       ``eco_1``     ``eco_2``
==========================  =====================  ============  ======================
setup WNS                   +0.012 ns (sign-off)   +0.118 ns     +0.215 ns (sign-off)
hold WNS                    -0.004 ns (sign-off)   -0.049 ns     +0.062 ns (sign-off)
least hold at an SRAM pin   -0.004 ns (sign-off)   -0.049 ns     +0.098 ns (sign-off)
largest load, slow corner   364 fF (sign-off)      under 300 fF  291 fF (sign-off)
input ports with no buffer  3 (sign-off)           0             0 (sign-off)
antenna nets                1 (sign-off)           0             0 (sign-off)
router violations           0                      0             0 (sign-off)
nets routed by the repair   every signal net       132           139
design area                 1,262,436 um2          1,260,631     1,260,897 um2
==========================  =====================  ============  ======================

Scan stage
----------

The scan stage now buffers each ``scan_in`` port with a ``sg13g2_buf_4``
once the chains are stitched. A first trial also set the buffers
dont_touch, and hold repair in the tree stage then stopped::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[10]'.

so the buffers are left free. The second trial (``scan_trial``) took the
placed database of ``part_route_4`` through the scan, tree and global-route
stages. After the tree and again after global routing, each of the 16 ports
drove exactly one cell: its own buffer (7 ports) or a hold delay cell that
the tree stage put in front of it (9 ports). On the global route's estimates
it gave -0.267 ns of setup and +0.074 ns of hold, against -0.729 and +0.103
for the same stage of ``part_route_4``, at 1,257,582 um2 against 1,257,499.
The repair stage still buffers any input that reaches logic directly, so a
port whose buffer a later repair takes out gets one again there.

The same trial was then routed (``route.tcl`` at 5 threads), extracted and
repaired. Before the repair its extraction read +0.163 ns of setup and
-0.155 ns of hold. The repair first stopped on a flop named
``u_bank_read3/read_data[20]$_DFF_PN0_``, whose database name keeps the
netlist's escapes (``read_data\[20\]``). The stage now looks each instance
up under both names. Run again, it found every scan input buffered, added 82
SRAM input buffers and 114 delay cells and sized that flop (197 cells, 140
nets). Its incremental route did not converge. After 64 iterations 20
violations were left, all Metal5 shorts of one net against the supply
straps::

    violation type: Short
        srcs: net:VSS net:net5631
        bbox = (1770.6400, 464.2600) - (1770.8400, 466.0600) on Layer Metal5

The first antenna round then found 54 nets. The run was stopped there, so
this database has no final extraction or sign-off run. The repair has no step
yet that takes the wires off a net that the route leaves shorted and routes
it again, so this stays open.

What was not run
----------------

The signed database (``eco_2``) keeps the scan stage of ``part_route_4``, and
the new scan stage has been taken through routing only in the trial above,
whose repair did not route clean. The sign-off run covered lock, design,
placement, parasitics, slack, electrical, antenna and routing only. DRC, LVS,
the function groups and the power and drop checks were not run on either
database.
