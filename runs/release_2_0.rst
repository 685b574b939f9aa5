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
