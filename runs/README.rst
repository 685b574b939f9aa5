Runs
====

Each row is one run that decided something. The record beside it gives the
tool's own lines, the cause and what followed. Setup is at the slow corner. Hold
is at the fast corner for the partition and at the slow corner for the top,
whose report loads that corner only. Both use 5% derates, the 0.26 ns setup uncertainty and ideal
clocks. From ``top_route_1`` on, the top's rows are in func mode with the tree's
clocks propagated, and hold is at the fast corner. Overflow is from a trial global route, where one was run. The overflow of the
global-route rows of ``top_route_1`` comes from runs of two iterations.
From ``part_route_1`` on, the partition's rows are timed with the tree's
clocks: at the global route on estimates, and after routing on the
extraction with sign-off's spread, or by a sign-off run where one is named.
DRC is the router's count, or sign-off's deck where a sign-off run is named.

=========================  ==============  ========  =========  =========  ===========  =====  ======================
Record                     Stage reached   WNS (ns)  TNS (ns)   Hold (ns)  Overflow     DRC    Area
=========================  ==============  ========  =========  =========  ===========  =====  ======================
``part_place_1``           placement       -3.770    -3,515.6   -0.317     not run      --     1,215,271 um2, 50%
``part_place_2``           placement       -0.157    -1.078     -0.047     1,959        --     1,182,497 um2, 50.2%
``top_place_1``            placement       -2.35     -25.48     +0.25      stopped      --     71,767 um2 of cells
``top_place_2`` (second)   placement       -0.59     -1.15      +0.24      not run      --     top cells only
``top_place_2`` (third)    placement       -0.68     -0.68      +0.24      not run      --     top cells only
``top_place_2`` (region)   failed          --        --         --         --           --     GPL-0304 at the start
``top_place_2`` (moved)    placement       -0.93     -0.94      --         not run      --     top cells only
``top_place_2`` (ready)    placement       +0.02     0.00       +0.24      not run      --     top cells only
``top_route_1`` (first)    clock tree      -0.171    -0.171     +0.058     --           --     func; shift hold -1.420
``top_route_1`` (buffers)  clock tree      +0.019    0.000      +0.038     --           --     108,374 um2 of top cells
``top_route_1`` (closed)   global route    --        --         --         42,176       --     stopped, TopMetal1 closed
``top_route_1`` (open)     global route    --        --         --         15,549       --     two iterations only
``top_route_1`` (spaced)   clock tree      -0.360    -2.741     +0.063     12,958       --     ports every fourth track
``part_route_1``           global route    -1.775    --         -0.367     3,415        --     1,222,300 um2, 52%
``part_route_2`` (first)   detailed route  -1.267    -107.9     -0.265     0            0      1,226,161 um2, 52%
``part_route_2`` (scaled)  global route    -0.234    --         +0.038     0            --     estimates scaled
``part_route_3`` (first)   repair, routed  -0.083    -0.168     -0.096     0            0      sign-off ``part_snap1``
``part_route_3`` (second)  repair, routed  +0.055    0.000      -0.234     0            0      sign-off ``part_snap2``
``part_route_3`` (third)   sign-off run    +0.243    0.000      -0.091     0            0      1,244,903 um2, 52.8%
``top_route_2``            detailed route  -1.208    -31.4      +0.054     13,107       6,524  tree figures; route cut off
``top_route_3`` (soft)     global route    -1.216    -61.5      -0.088     8,868        --     old views; soft blockage
``top_route_3`` (Metal5)   global route    -1.601    --         -0.540     1,501        --     old views; TopMetal1 whole
``top_route_3`` (rows)     global route    -0.652    --         -0.367     3            --     old views; no channel rows
``part_route_4``           sign-off run    +0.012    0.000      -0.004     0            0      1,262,436 um2, 54%
``top_route_3`` (final)    sign-off run    -0.309    -0.536     -0.084     0            8      129,784 um2 of top cells
``signoff_1`` (partition)  make signoff    +0.012    0.000      -0.004     0            0      OPEN, 25 passed
``signoff_1`` (top)        make signoff    -0.309    -0.536     -0.090     0            0      FAIL on a stale row only
``top_route_4``            partial run     -0.004    -0.004     met        0            8      router count; skew 0.730 ns
``part_route_5``           partial run     +0.215    0.000      +0.062     --           0      1,260,897 um2, 54%
``top_route_5``            partial run     -0.323    -0.383     +0.029     0            0      131,411 um2; IR 0.11%
``top_route_6``            partial run     +0.031    0.000      +0.026     0            0      133,952 um2; skew 0.721 ns
``signoff_2`` (top)        make signoff    -0.004    -0.004     +0.006     0            8      DRC still running
``closure_1a``             sign-off runs   -0.848    --         +0.043     0            2      partition FAIL (2 items)
``closure_1b`` (part)      sign-off run    +0.216    0.000      +0.084     0            0      PASS, 29 checks
``closure_1b`` (top)       partial run     +0.363    0.000      +0.084     0            2      no DRC; skew 0.682 ns
``handoff_1``              hand-off views  +0.329    --         +0.347     --           --     top at slow, flow SPEF
``bist_results_1``         simulation      --        --         --         --           --     BIST 9,754 cycles, 20 pass
``shift_results_1``        simulation      --        --         --         --           --     72 chains, SDF runs match
``closure_2`` (part)       sign-off run    +0.233    0.000      +0.076     0            0      OPEN, 1 capacitance pin
``closure_2`` (top)        partial run     +0.211    0.000      +0.062     0            0      DRC 2 decks not ended
``closure_3`` (part)       make signoff    +0.168    0.000      +0.078     0            0      PASS, 29 checks
``closure_3`` (top)        make signoff    +0.539    0.000      +0.052     0            --     27 groups met; DRC running
``closure_4a`` (top)       whole run       +0.411    0.000      +0.062     0            0      PASS, 30; skew 0.831 ns
``closure_4b`` (top)       partial run     +0.413    0.000      +0.061     0            --     no DRC; skew 0.764 ns
``closure_4`` (hand-off)   simulation      --        --         --         --           --     BIST 9,754; scan SDF match
``signoff_3``              make signoff    --        --         --         --           --     ended by machine stop
``signoff_4`` (part)       make signoff    +0.168    0.000      +0.078     0            0      PASS, 28; lock N/A
``signoff_4`` (top)        make signoff    +0.413    0.000      +0.061     0            0      PASS, 29; lock N/A
``signoff_4`` (antenna)    probe           --        --         --         --           --     2 SRAM pins over 200
``release_1_0``            release runs    --        --         --         --           --     PASS at both levels
``handoff_2``              make handoff    --        --         --         --           --     views within 0.091 ns
``eco1`` (part)            whole run       +0.168    0.000      +0.078     0            0      PASS, 30; 2 nets
``eco1`` (top)             partial run     +0.413    0.000      +0.061     0            --     30 met; no DRC
``eco1`` (antenna)         own check       --        --         --         --           --     none over 200
``handoff_3``              make handoff    --        --         --         --           --     groups 0.015 ns worse
``release_1_1`` (part)     closing run     +0.168    0.000      +0.078     0            0      PASS, 31 and 32
``release_1_1`` (top)      rehearsal       --        --         --         --           --     14 of 16; 2 fixed
``release_1_1`` (top)      closing run     +0.413    0.000      +0.061     0            --     equiv tool row; LU.c cut
``release_1_1`` (DRC)      DRC run         --        --         --         --           --     LU.c over 5 h 20 min
``release_2_0`` (age)      global route    -2.125    --         -0.276     582          --     repair stopped at 70 min
``release_2_0`` (98e7949)  global route    -0.098    -0.299     +0.083     0            --     same flow, RTL before
``release_2_0`` (group)    global route    -0.417    -4.389     -0.159     0            --     per-group start order
``release_2_0`` (part)     sign-off run    +0.033    0.000      +0.063     0            0      PASS, 30 and 31
``release_2_0`` (top)      partial run     +0.613    0.000      +0.060     0            --     23 met; no DRC
``release_2_0`` (part)     closing run     +0.033    0.000      +0.063     0            0      PASS, 30 and 31; 9 of 9
``release_2_0`` (top)      closing run     +0.613    0.000      +0.060     0            0      PASS, 30; release: record
``release_2_0`` (flat)     own check       -0.090    -0.628     +0.024     --           --     12 endpoints in copies
``release_2_1`` (part)     sign-off run    +0.194    0.000      +0.064     0            0      PASS, 30 and 31
``release_2_1`` (top)      partial run     +0.542    0.000      +0.049     0            --     29 met; no DRC
``release_2_1`` (flat)     own check       +0.014    0.000      +0.015     --           --     PASS
``release_2_1`` (part)     closing run     +0.194    0.000      +0.064     0            0      PASS, 30 and 31; 9 of 9
``release_2_1`` (top)      closing run     +0.542    0.000      +0.049     0            0      PASS, 30 and 31; 22/22
``scatter_rate``           bench run       --        --         --         --           --     fails, 143 against 103
``scatter_rate`` (bound)    bench run       --        --         --         --           --     PASS, 12 lists
``scatter_rate`` (ring)    synthesis       --        --         --         --           --     663,323 um2 of cells
``flat_gap``               path reports    +0.229    --         --         --           --     flat +0.014; Liberty
=========================  ==============  ========  =========  =========  ===========  =====  ======================

Areas of the partition include its five SRAMs (750,512 um2). The top's area
counts its own cells, the four partitions being placed blocks.

Pictures of the latest placed databases are in ``pictures/``
(``make part-picture top-picture``).
