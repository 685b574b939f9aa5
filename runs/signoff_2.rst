signoff_2: a whole sign-off run of the balanced-clock top
=========================================================

One ``make signoff SIGNOFF_ARGS="--record -j 10"`` on a clean clone of commit
``ac7b9b4`` (RTL of ``eda9a3f``, flow of ``f0b62b5``), on the routed and
streamed databases of ``top_route_4``. It was run to confirm on a whole run
what that trial had shown on a partial one. The fixes of ``closure_1`` came
after it and are not in this layout.

Partition
---------

The same partition as ``signoff_1``: SIGNOFF OPEN with 26 checks passed
(antenna, slack and electrical open on the rows of that time), the die area
goal met.

Top
---

Every group but DRC had ended within 18 minutes of the start::

    PASS  clocks       42 of 42 items passed, 264 s
    OPEN  slack        61 of 63 items passed, 212 s
        fail output_setup/func/slow_1p08V_125C: -0.003997 ns (at least 0), axi_awvalid to axi_wready
    OPEN  ir           1 of 2 items passed, 673 s
        fail drop/VSS: 0.96833 % (at most 0.6), 11.6 mV at ANTENNA_226 (1452.24, 1443.96)

==============================  =========================  ======================
Figure                          ``top_route_4`` (partial)  this run
==============================  =========================  ======================
Setup and hold, every mode      output setup -0.004 ns     the same, nothing else
Clock slew, typical             met                        met (clocks PASS)
Crossings                       2 items                    the same 2 items
Pins over capacitance           10                         10 (673 fF worst)
Ports without a buffer          30                         30
TopMetal1 shorts of scan_in[2]  8                          8, and LVS's one short
VSS drop                        0.75%                      0.97%
Gate-level bench                not run                    scan_capture fails
==============================  =========================  ======================

The VSS drop differs from the partial run's because this run's ``ir`` group
took the activity of its own workload simulation. Every item that failed
stood on a row of ``signoff/pending``, so the top's verdict is OPEN unless
DRC fails.

The DRC group runs the kit's extra decks on one core each. The latch-up deck
was still running 4 h 35 min after the start, when this record was written,
so the DRC result and the own checks that follow the top's run in
``make signoff`` are not given here.
