Tile area recovery
==================

Release 1.0's tile synthesizes to 57,312 cells. Its two vectoring CORDICs
are fully pipelined, but a tone needs only 10 phase and 6 Givens vectorings
in about 221 cycles, so they take a new operation in 4.5% and 2.7% of cycles
(run busy-a, Datapath busy cycles). The other datapath units are busy far
more: the rotation pipelines and the register file's port A in 76% of cycles,
its writes in 77%, port B in 19% and the squarer in 10%. The target for
release 1.1 is at most 48,000 synthesized cells at the same clock, the same
throughput and bit-exact results.

Attempts
--------

Each attempt was synthesized by the flow's own recipe (``make tile-synth``)
and run through all ten top bench runs (``tests/run_bench.sh``).

=========================  ======================================================  ======  ===============================================
Run                        Change from release 1.0                                 Cells   Outcome
=========================  ======================================================  ======  ===============================================
fold-synth-a               both vectoring CORDICs folded into rings of four         52,380  bench passes; rejected in review, see below
                           micro-rotation stages, with a ready signal
fold-synth-b               as a, with the Givens ring two stages long               52,626  more cells: the 8:1 shift select outweighs
                                                                                           the two stages saved
fold-synth-c               as a, with the gain compensation reduced by              52,537  more cells: the speed-mapped carry-save tree
                           carry-save adders before one carry chain                         is no smaller than the adder chain
fold-synth-d (b29fcce)     one pipeline shared by the phase and Givens              51,510  kept; bench passes with release 1.0's
                           vectorings                                                      figures
=========================  ======================================================  ======  ===============================================

The rings of attempt a keep the pipelines' latencies, and all ten bench runs
passed with 27.68 cycles per tone for the block and 221.46 for tile 0. A
review of the rings found that a phase read had to wait while another tone's
operations went round the ring, for up to 12 cycles with the read port free.
In a trace of the tile unit bench (stalls run, seed 1), slot 0's pivot loop
took 15 cycles from its last squared magnitude to the first read of the next
pivot column, where the specification allows 4. The phase vectoring is inside the pivot loop,
so it must take a word in any cycle.

Attempt d keeps one full pipeline and lets both kinds of operation share it.
A phase word passes the quadrant stage and a Givens operation enters the
first micro-rotation directly, so a Givens operation started in the cycle
after a phase word would meet it there. The sequencer then holds the Givens
grant for one cycle, and a phase read never waits. All ten bench runs give
release 1.0's 27.62 cycles per tone and 220.93 for tile 0, and the mask run
gives its packet latencies of 405 and 421 cycles for tile 0. The sign-off
command's bench, coverage and mutant checks on b29fcce (run fold-mutants-d)
pass with 99.83% of lines, 98.85% of branches, and 96.7% and 95% of mutants.

Cells per unit
--------------

``make tile-units`` on b29fcce (run fold-synth-d) keeps the modules apart. The
units add up to 67,166 cells, against 51,510 flat.

==================================================  ======  =====
Unit                                                Cells   Share
==================================================  ======  =====
``sqrd_rot`` (two rotation CORDICs of 10,385)       21,896  32.6%
``sqrd_wrf`` (128 word clock gates)                 19,336  28.8%
``sqrd_bnd`` (one vectoring CORDIC of 8,795)        11,745  17.5%
``sqrd_npv`` (squarer 4,445)                        8,233   12.3%
``sqrd_ofmt``                                       2,893   4.3%
``sqrd_seq``                                        2,472   3.7%
chain register and reset                            591     0.9%
==================================================  ======  =====

Release 1.0's boundary unit, counted the same way on commit 932651b, had two
vectoring CORDICs of 7,649 cells each and came to 18,831.

Why the tile stays above 48,000 cells
-------------------------------------

The shared pipeline removes 5,802 cells, 10.1% of the tile. The target asks
for another 3,510. The three attempts that followed the rings each came out
larger than the shared pipeline or broke the pivot loop. What remains is
either busy or in the pivot loop:

- The two rotation CORDICs carry about 169 operations per tone each, 76% of
  the cycles. Folding them would cost more cycles than the tile has spare.
- The register file holds 2,560 flip-flops for each of the two tones in
  flight, and ``TONES`` = 1 misses the throughput at 399 cycles per tone.
- The squarer is busy in 10% of cycles, but its six norm updates per tone
  are in the pivot loop's path and its initial norms arrive as the chain
  delivers the columns. A squarer that took two cycles per word would add a
  cycle to each column's loop, and the top bench's mask run, which holds the
  packet latencies to release 1.0's, would then fail.

The best figure is therefore 51,510 cells at ``TONES`` = 2, 10.1% below
release 1.0 and 7.3% above the target.

The clean rebuild tile-route-h synthesized the same design, with the RTL
assertion removed, to 51,387 cells: removing the assertion gave the mapper
another start (run record "Tile rebuild for release 1.1"). That is 10.3%
below release 1.0 and 7.1% above the target.
