Scatter-merge rate on long shuffled lists
=========================================

The interface specification ("Latency") stated that a list outside the
latency scope is completed at one bank read per bank per cycle and two IDs
per group per cycle. The bench run ``shuffled_list`` held lone lists of
shuffled and random edges to that bound with the margin of 3 edges that
``spread_list`` allows (``make shuffled-list``). On the RTL of release 2.1 it
failed:

=====================================  ==========  ==========  ===============
List (partition 0 alone)               Last edge   Bound       Over bound + 3
=====================================  ==========  ==========  ===============
128 words, edges 0 to 767 shuffled     143         103         37
171 words, edges 0 to 1023 shuffled    144         135         6
7 random lists of 32 to 125 words      41 to 132   37 to 102   1 to 27, all 7
3 random lists of 140 to 171 words     110 to 133  116 to 135  none
=====================================  ==========  ==========  ===============

Cause
-----

Each bank offers the set ports only its oldest word and frees it only when
every ID in it is taken. A word with three or more IDs of one group holds
its bank, and the IDs of the other groups behind it cannot be offered.

A mend has to keep every group supplied while its IDs lag the other groups'.
In the 768-edge shuffle, counted over every prefix of the list, one group
runs up to 70 IDs ahead of another. Those IDs must wait in the scatter-merge
until the slow group catches up, so the buffer has to hold tens of words.

Trial
-----

``runs/scatter_ring_trial.patch`` gives each bank a ring of ``WORD_SLOTS``
older words beside its read register, a pointer per group to the oldest
word that still holds that group's IDs, and a landing stamp per word, so
that each group's picker takes from the oldest words first. List fetch
reads a bank only when the ring has room. The patch was applied to a copy
of the RTL and the bench built with Verilator, at three ring depths:

==========  =======================  =====================  ======
Ring words  Shuffled 768, last edge  Random lists over      Flops
==========  =======================  =====================  ======
3           130                      1 of 10 (125 words, 2  3,819
                                     edges)
6           117                      none                   4,755
10          104                      none                   6,003
release     143                      7 of 10                3,623
==========  =======================  =====================  ======

At ten words every list of ``shuffled_list`` met its bound and margin, and
``spread_list`` passed (its lists at edges 103, 108, 31, 55 and 67). The
flop counts are from the flow's synthesis of each copy (``make part-synth``
for ten words, whose floorplan stage reported 6,003 flops and 663,323 um2 of
cells against release 2.1's 3,623 and 354,546 um2). For three and six
words they are release 2.1's count plus four times the change in the word
buffer module's flops in that synthesis.

Why it was not taken
--------------------

The requirements limit a scan chain to 256 flops, and the partition has 16
chains (the specification's "Scan chains"), so it holds at most 4,096 flops.
Release 2.1 uses 3,623. Only the three-word ring fits, and it misses the
shuffled list by 24 edges and one random list by 2. The depths that meet the bound need about 4,800
to 6,000 flops, 300 to 375 a chain. More chains a partition would add scan
ports to the partition and to the chip's test interface. The run stays a
listed miss, and the RTL and the specification are unchanged.

No buffer smaller than the list meets the stated rate for every order of
IDs. A list of 128 words that holds all its group 0 IDs first, then group 1
and so on, lets only one group work at a time once the buffer is full.

Not run: the trial was not laid out, so its timing is unknown. The depths
between 6 and 10 words were not tried.

Rate restated
-------------

The requirements ask one voxel a cycle with lists of about eight edges, the
4,000-voxel frame under 4,200 cycles and 12 cycles of latency without bank
conflicts, and no rate for long lists. Since no finite buffer meets the
stated rate for every order of IDs, the interface specification ("Latency")
now states what the design meets: a list outside the latency scope is read
at up to one word per bank per cycle and set at up to two IDs per group per
cycle; it ends no earlier than ``7 + max(ceil(n / 4), ceil(g / 2))``, within
3 edges of that for a list of consecutive edges, and later by an amount that
depends on the order of its IDs for any other list. The RTL is unchanged.

``shuffled_list`` now holds each list to the lower bound, counted over the
IDs below ``EDGES``, and to its full vector, and prints how far after the
bound it ends. ``make shuffled-list`` on release 2.1's RTL (the bench of
this change, Verilator, 4 threads, 84 s) passed, with the same seed and
lists as the failing run above:

=====================================  ==========  ==========  ===========
List (partition 0 alone)               Last edge   Bound       After bound
=====================================  ==========  ==========  ===========
128 words, edges 0 to 767 shuffled     143         103         40
171 words, edges 0 to 1023 shuffled    144         103         41
7 random lists of 32 to 125 words      41 to 132   37 to 102   4 to 30
3 random lists of 140 to 171 words     110 to 133  89 to 103   21 to 30
=====================================  ==========  ==========  ===========

The bound here counts only the IDs below ``EDGES`` (768), so the lists that
hold IDs up to 1,023 have a lower bound than the first table's, which
counted every ID. ``make shuffled-list-bad`` runs the same bench on a copy
of the RTL whose word buffer drops the sixth ID of each word that it sets
aside; the run failed on the readout of every list (``readout of frame 1
differs from the expected vectors in 12 beats``, and so on), so the target
passed.
