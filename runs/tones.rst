Choice of TONES
===============

The tile was synthesized at ``TONES`` = 1, 2 and 3, with ``flow/synth.tcl`` at
commit 0ac23c3 and ``-G TONES=N`` added to its ``read_slang`` line, and each
value was run through the tile unit bench (``tests/run_tile_unit.sh``, which
builds the tile at 2, 1 and 3 and prints the steady-state cycles per tone of
its sustained run).

=====  ======  ==========  ==========  ===============
TONES  Cells   Area (um2)  Flip-flops  Cycles per tone
=====  ======  ==========  ==========  ===============
1      45,217  6,514       8,526       399.0
2      57,397  8,428       11,767      225.3
3      67,077  10,102      15,009      178.7
=====  ======  ==========  ==========  ===============

One tone in flight misses the limit of 320 cycles per tone by 79 cycles,
because a tone's dependency chain through the 19-cycle CORDICs is longer than
its share of the rotation pipelines. ``TONES`` = 2 is the smallest value that
meets the limit, and the nearest to the estimate of about 26,000 cells. No
value comes near that estimate, since the working register file alone holds
2,560 flip-flops for each tone, so the specification now carries the measured
size. At the top, the sustained workload bench gives 27.62 cycles per tone
(limit 40) and 220.93 cycles per tone for tile 0 (limit 320), in the bench
run of the sign-off command at commit 0ac23c3.
