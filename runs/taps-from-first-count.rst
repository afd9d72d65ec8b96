Tap count from the first synthesis count
========================================

The first synthesis of both levels at two taps, at 1.0 ns on the SS
Liberty, gave far fewer cells than the plan's estimate of 132,000 placed
cells. We compared the counts for each tap count the specification accepts.

=========================  ==========  ==========  ===========================
level                      synthesis   placed      source
=========================  ==========  ==========  ===========================
``dpd_branch``, TAPS = 2   15,000      17,389      first flow run, global
                                                   placement
``dpd_branch``, TAPS = 3   19,827      about       partition synthesis
                                       23,000      alone, at 1.0 ns
``dpd_top`` own logic      17,743      26,697      first flow run, global
                                                   placement (taps
                                                   included)
=========================  ==========  ==========  ===========================

Four partitions and the top come to about 96,000 placed cells at two taps
and about 118,000 at three, against the estimate of 132,000. The placed
count for three taps is scaled from the synthesis count by the two-tap ratio.
Clock tree and hold buffers (about 12% for the table macros' 50 ps hold) are
still to come at both.

Three taps come nearest, so ``TAPS`` is now 3. Each bank then holds a
72-bit word in two ``fakeregfile_128x64`` macros, so a partition has eight
table macros and the block 37 macros in all, where the plan counted 21 for
two taps. The function is neither padded nor cut. The count remains about
10% under the estimate, and is reported as such.

Not yet measured: the placed count at three taps, which the next flow run
gives.
