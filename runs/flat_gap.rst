Flat timing against the partition's sign-off
============================================

Flat timing of the chip (``make check-flat-timing``) read paths inside the
partitions 0.12 to 0.2 ns worse than the partition's own sign-off. In
release 2.0 that failed the check at -0.090 ns on paths that the partition
passed at +0.033 ns (``runs/release_2_0.rst``).

One path of release 2.1, from a word buffer's ``read_pointer[1]`` in bank 2
to ``from_slot`` in bank 0, was reported both ways at the slow corner in
``func``: by sign-off's own session script for the partition's timing, with
``report_checks -from -to`` added, and in the flat check's report of the
working checkout (partition copy ``u_part1``)::

                               partition sign-off   flat check
    launch clock at register   2.033 ns             3.648 ns
    capture clock at register  1.797 ns             3.175 ns
    clock pessimism removed    0.104 ns             0.321 ns
    data path, 42 stages       7.694 ns             7.888 ns
    slack                      +0.229 ns            +0.014 ns

Once the pessimism is removed, the clock costs the flat side 0.020 ns more
(the top's tree, which launch and capture share, comes first there). The
data path is 0.195 ns longer flat, spread over the stages by up to 6% each,
on the same netlist and the same extraction.

The two read different Liberty. Sign-off and the flow read the flow
platform's copy of the kit's standard cells, revision 0.1.3. The flat check
reads the kit's own files, revision 0.1.4. In 0.1.4 the input pins carry a
range of capacitance where 0.1.3 gives one value, and the timer loads each
net with the top of the range for setup and the bottom for hold. It also
changes the delay tables of 12 of the 84 cells (``sg13g2_a21oi_1``,
``sg13g2_a22oi_1``, ``sg13g2_nand4_1``, ``sg13g2_nor4_2``, ``sg13g2_o21ai_1``
and ``sg13g2_sdfrbp_1`` among them) by -19% to +29% at single points.
The tables of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_buf_8`` and
``sg13g2_sdfrbpq_1`` are equal in both, so the larger loads alone slow
those stages.

The gap is therefore the library revision and not the hierarchy. The flat
check holds the whole chip to the kit's revision at both corners in every
mode, and sign-off and the flow hold each level to the platform's. Not
done: the partition's flow and sign-off were not run on revision 0.1.4, and
the fast corner's hold was not compared path by path.
