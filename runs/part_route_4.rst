Partition on the review changes
===============================

The RTL changes of review rows R10, R11, R12 and R15 (the GF(2^9) fold, the
8-bit word count, the null record and the five-operation checkerboard) reach
the partition's hash probe, list fetch and key buffer. The partition was
taken through every stage again from synthesis at the RTL of commit
``eda9a3f``, with the flow scripts unchanged, and given a whole sign-off run.

Results
-------

The product of the seed and ``{1, key[11:9]}`` adds about 0.47 ns of logic
between the key register and the hash SRAM's address. It is formed after the
key buffer's output multiplexer, so that the path into the buffer does not
pass through it. Placed slack swung between -0.26 and -0.62 ns over three
versions of that RTL, so single placed runs were not used to compare them.

========================  ====================  ====================
Figure                    ``part_route_3``      this run
========================  ====================  ====================
synthesized cells         26,046                26,786
placed WNS, slow          -0.303 ns             -0.616 ns
routed and repaired WNS   +0.243 ns (sign-off)  +0.012 ns (sign-off)
hold, fast corner         -0.091 ns, 11 ends    -0.004 ns, 1 end
clock pin slew, typical   212 ps (one pin)      under 150 ps
design area, routed       1,244,903 um2         1,262,436 um2 (54%)
power                     45.3 mW               46.4 mW
router violations         0                     0
========================  ====================  ====================

The sign-off run (``build/signoff/ebc_partition``) ended SIGNOFF FAIL. DRC
and LVS are clean. What it holds against the run:

* antenna: one net, ``sram_bist_valid`` on Metal3 at ``hold6401/A``, ratio
  295 against 200. The repair stage's three rounds of antenna repair left
  it, and its ``check_antennas`` reported the same net.
* slack: hold -0.004 ns at the fast corner from ``u_load/write_data[1]`` to
  bank 1's ``A_DIN[1]``, after the repair stage routed every net again with
  a hold margin of 0.15 ns.
* electrical: four drivers over 300 fF at the slow corner (a hold buffer at
  364 fF, a fanout buffer at 323 fF), and ``scan_in[0]`` to ``scan_in[2]``
  with no port buffer.

A fix stage that did not land
-----------------------------

A scripted stage after the repair stage (a port buffer on each scan input
that reaches a flop, ``repair_design`` for the capacitance, hold repair with
a 0.05 ns margin, then a route of the changed nets only) was tried three
times on a copy of the routed database. The router could not read back its
own wires::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(43.68, 191.21) end=(43.2, 199.08), layer Metal2 on net net49
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1031.04, 1212.54) end=(1031.52, 1211.28), layer Metal3 on net rd_data[53]

The first run stopped at the SRAMs' off-grid pins and the second at the
ports. With the wires of every SRAM and port net taken off as well (1,732
nets), the third run started its first pass at 329,577 violations and was
stopped. The stage was not kept.

The same fixes were then tried inside the flow, from the scan stage on, in a
copy of the build folder (``build/part_flow2``): the scan stage buffered the
16 scan inputs at their ports (all 16 reached their first flop directly), and
the repair stage ran ``repair_design`` and hold repair on its new global
route before the detailed route, with five rounds of antenna repair after it
at a ratio margin of 20. The detailed route after the antenna repair stayed
at 20 violations for its last passes, where the run before had none, and the
run was stopped before sign-off. Neither change was kept, so the three
misses stay open in ``signoff/pending``. A repair that routes every net
again, as the repair stage does, moves the slack of long nets by up to
0.2 ns, which is what left the hold miss above.
