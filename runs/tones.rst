Choice of TONES
===============

The tile was synthesized at ``TONES`` = 1, 2 and 3, with ``flow/synth.tcl``
and ``-G TONES=N`` added to its ``read_slang`` line, and each value was run
through the tile unit bench (``tests/run_tile_unit.sh``, which builds the tile
at 2, 1 and 3 and prints the steady-state cycles per tone of its sustained
run).

RTL of commit 0ac23c3
---------------------

The first table was made on the RTL of commit 0ac23c3, with
``flow/synth.tcl`` at that commit. Release 1.0 changed the tile's RTL after
it, and its tile synthesizes to 57,312 cells at ``TONES`` = 2 (run
release-1.0).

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

RTL with the shared vectoring pipeline
--------------------------------------

Run tones-shared made the second table on commit b29fcce, whose boundary unit
has one vectoring CORDIC pipeline for the phase and Givens operations in place
of release 1.0's two. The commands were the same, with ``flow/synth.tcl`` and
the synthesis settings of that commit, on a clean export of it. Cells and area
are from the written ``synth_stat.txt``, and flip-flops are its DFF cells. At
``TONES`` = 2 the netlist is the one that the flow's own tile synthesis
writes, 51,510 cells. In the bench, seeds 1 and 2 gave the same cycles per
tone at each value.

=====  ======  ==========  ==========  ===============
TONES  Cells   Area (um2)  Flip-flops  Cycles per tone
=====  ======  ==========  ==========  ===============
1      40,150  5,783       7,605       399.0
2      51,510  7,622       10,832      225.8
3      61,872  9,385       14,060      178.8
=====  ======  ==========  ==========  ===============

The shared pipeline keeps the latencies of the two pipelines it replaces, 19
cycles for a phase operation and 18 for a Givens one, so one tone in flight
still misses the limit of 320 cycles per tone by 79 cycles. ``TONES`` = 2 is
still the smallest value that meets the limit. No value that meets it comes
near the estimate of about 26,000 cells, since the working register file
holds 2,560 flip-flops for each tone. Release 1.0's RTL (commit 932651b),
synthesized and benched the same way, gives 46,505, 57,312 and 67,324 cells
at ``TONES`` = 1, 2 and 3, with the same cycles per tone at 1 and 2 and 178.8
at 3.
