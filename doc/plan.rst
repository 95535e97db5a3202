Roselite-SQRD specification
===========================

Roselite-SQRD is the sorted QR decomposition preprocessor of a 4x4 MIMO
detector for a handset LTE/NR modem. For every tone it takes the 4x4 complex
channel H and twelve received vectors y, and returns the upper triangular R
with a real diagonal, the column order, and z = Q\ :sup:`H` y for each of the
twelve data symbols. The block is built on ASAP7 for a compute clock of
1,105.92 MHz (904.22 ps), 36 times the 30.72 MHz sample clock. It contains
eight identical hardened tiles in one row, and a top level with the feeders,
eight SRAMs, the result merge and an AHB-Lite register block on a 245.76 MHz
fabric clock.

What you see at the ports and registers is in :doc:`interface`. The tile's
units are described in section Tile below, and the top's micro-architecture
in :doc:`top`.

Data flow
---------

The channel estimator sends batches of 1 to 64 tones on a 128-bit valid/ready
stream. A batch is the 4 *N* channel words in tone order (one word is one
column of H), followed by the 12 *N* received words in symbol order, as they
leave the FFT. The feeder writes the batch into eight 256x128 single-port
SRAMs and reads it back tone by tone, so the SRAMs perform the corner turn.
Each SRAM is split into two halves by its address MSB. One batch is written
into one half while the previous batch is read from the other.

=====================  ==========  =============================
Word                   SRAM        Address
=====================  ==========  =============================
H, tone *t*, column c  h[c/2]      {half, *t* [5:0], c[0]}
y, tone *t*, symbol s  y[s mod 6]  {half, *t* [5:0], s/6}
=====================  ==========  =============================

Each half thus holds exactly 64 tones, and one tone is read back from all
eight macros in turn.

The feeder sends each tone to a tile as a 17-word packet on the 128-bit chain
that runs west to east through the eight tiles. A tile takes a packet whose
hop count is 0 and forwards every other word with the hop count decremented,
so the tiles need no identity pins. The chain has no backpressure. The feeder
keeps ``TONES`` credits for each tile, one per free tone slot, and sends a
packet only against a credit. A credit returns when the merge transfers the
last word of that tile's result packet.

Each tile returns a 15-word result packet. The merge grants one tile at a time
for a whole packet and forwards the packets to the detector stream, so packets
never interleave there. Packets of different tiles leave in any order, and the
batch number and tone index in the header identify them. Up to 8 x ``TONES``
tones are in flight, which with one-tone batches is as many batches, so the
batch number is 8 bits wide and wraps.

Arithmetic
----------

The Python model ``model/sqrd_model.py`` is the reference, and the RTL matches
it bit for bit. This section defines what it computes.

Number formats
~~~~~~~~~~~~~~

==========================  ===========  ==========================================
Point                       Format       Rule
==========================  ===========  ==========================================
input samples               Q1.15        16-bit two's complement I and Q
datapath                    Q4.16        20 bits; an input enters shifted left by 1
CORDIC adders               Q4.16        wrap at 20 bits
gain constant               UQ0.18       159188, that is round(2\ :sup:`18` / K)
column norms                UQ4.30       34 bits unsigned
output samples              Q2.14        16 bits, rounded half up, saturated
==========================  ===========  ==========================================

K = 1.646760258 is the gain of 16 micro-rotations. The datapath needs three
integer bits because a column of four full-scale complex samples has a norm of
up to 2.83, and the CORDIC gain takes that to 4.66 before compensation.

CORDIC
~~~~~~

Every CORDIC runs 16 micro-rotations, *s* = 0 to 15. In vectoring mode,
direction bit d\ :sub:`s` is 1 when y < 0. A micro-rotation with d\ :sub:`s` = 0
computes x + (y >> *s*) and y - (x >> *s*), and with d\ :sub:`s` = 1 it
computes x - (y >> *s*) and y + (x >> *s*). The shifts are arithmetic, so they
truncate towards minus infinity, and every sum wraps at 20 bits.

Sixteen micro-rotations reach only 99.88 degrees. A phase vectoring CORDIC
therefore first negates x and y when x < 0 and records the quadrant bit q.
The vectoring CORDIC of two magnitudes needs no quadrant stage, since both of
its inputs are non-negative.

A rotation CORDIC applies the quadrant bit and then the 16 direction bits that
a vectoring CORDIC produced. No angle is ever represented or added.

Each CORDIC output is compensated as (v x 159188 + 2\ :sup:`17`) >> 18, which
rounds half up.

Sorted QR
~~~~~~~~~

The model keeps a working matrix of four rows and sixteen complex words per
row: columns 0 to 3 of H, then the twelve received vectors. Each column norm
starts as the sum over the four rows of square(w), where square(w) is
(Re w\ :sup:`2` + Im w\ :sup:`2`) >> 2, saturated to 34 bits. For the Q4.16
words of the input this is exact, and it gives the norm in the UQ4.30 scale of
the Q1.15 input.

For each step *i* from 0 to 3:

#. The pivot *p* is the remaining column of least norm. Ties go to the lowest
   original column index.
#. For each row *k* from *i* to 3, a phase vectoring CORDIC turns element
   (*k*, *p*) onto the positive real axis and gives its magnitude
   a\ :sub:`k`. A rotation CORDIC applies the same bits to every other
   remaining H word and every y word of row *k*.
#. With r = a\ :sub:`i`, for each row *k* from *i* + 1 to 3, a vectoring
   CORDIC on (r, a\ :sub:`k`) gives the new r and the direction bits. The
   rotation CORDIC applies them to the pair (row *i*, row *k*) of every other
   remaining H word and every y word, once to the I parts and once to the Q
   parts. Row *i* is then final, and r\ :sub:`ii` is the last r.
#. The norm of each remaining column *j* becomes the norm minus
   square(r\ :sub:`ij`), clamped at zero on a borrow. CORDIC gain error can
   make the square exceed the norm by a few LSB when columns are nearly
   collinear.

The column order is the list of pivots. R holds the columns in that order, so
r\ :sub:`ij` is the final row *i* word of the column taken at step *j*. Row
*k* of z for symbol *s* is the final row *k* word of column 4 + *s*.

Outputs
~~~~~~~

An output sample is (v + 2) >> 2, saturated to [-32768, 32767], which turns
Q4.16 into Q2.14 with rounding half up. A saturation flag of the result header
is set when any sample of its word saturated.

The model agrees with a floating-point sorted QR on random channels. In 300
random tones the column order was the same every time, the largest error in R
was 6.1e-4 and in z 2.7e-3, against the check's limit of 5e-3
(``model/check_model.py``). These are the figures of those 300 tones, not a
bound. The error grows as the smallest diagonal of R falls.

Tile
----

The tile works on ``TONES`` tones in flight, the sizing parameter, planned at
2 and allowed from 1 to 4. The tones share the datapath at the granularity of
one operation, so one tone's rotations run while another waits for its
boundary results.

==============  ===============================================================
Unit            Function
==============  ===============================================================
``sqrd_wrf``    working register file: 4 rows x ``TONES`` slots of banks, each
                16 complex words of 20-bit I and Q, with per-word clock gates
``sqrd_rot``    rotation unit: two rotation CORDIC pipelines side by side
``sqrd_bnd``    boundary unit: one vectoring CORDIC pipeline shared by the
                phase of complex elements and the Givens vectoring of two
                magnitudes
``sqrd_npv``    norm and pivot unit: 34-bit norms, updates and compares
``sqrd_ofmt``   output formatter: rounding, saturation, packing, two-entry
                output buffer
control         chain register, packet capture, slot sequencer, dependency
                tracking, saturation flags per slot, reset pipeline
==============  ===============================================================

Each CORDIC stage holds exactly one sign-dependent 20-bit add or subtract for
each of x and y. A CORDIC is one quadrant stage, 16 micro-rotation stages and
2 gain-compensation stages.

A tone needs only 10 phase and 6 Givens vectorings in about 221 cycles, so the
boundary unit has one pipeline for both. A phase word enters through the
quadrant stage and is done 19 cycles after it starts. A Givens operation
skips the quadrant stage, since both its inputs are magnitudes, enters the
first micro-rotation directly and is done after 18 cycles. The two would meet
at the first micro-rotation when a Givens operation starts in the cycle after
a phase word, so the sequencer holds a Givens grant in every cycle in which a
phase word starts. Other tones' phase words come in runs of at most four,
so a Givens operation waits at most 4 x (``TONES`` - 1) cycles. Phase reads
never wait for the pipeline. Each result carries its tone slot, row, step and
kind, and one result leaves per cycle.

From the cycle in which a column's last squared magnitude is registered to the
first read of the next pivot column, the pivot loop takes 4 cycles: subtract
and clamp, the three-way 34-bit compare, the column order lookup with the read
address, and the read. The requirement's bound of 4 cycles is met only for the
first of two tones that compare close together. The read port gives phase
reads to the lowest tone slot first, so when two tones compare within a cycle
or two of each other, the later one's first read waits for the earlier one's
phase reads. With the worst waits measured in the tile unit and top benches,
2 cycles at ``TONES`` = 2 and 3 at 3 and 4, the later tone's loop takes up to
6 cycles at ``TONES`` = 2 and 7 at 3 and 4 (design review, row F5). A
permutation changes only the column order table, so no data moves.

Throughput
~~~~~~~~~~

The rotation unit carries 312 operations per tone. Step *i* has (4 - *i*)
rows of (15 - *i*) words to phase-rotate, and (3 - *i*) passes over
(15 - *i*) word pairs at two operations each. With two pipelines that is 156
cycles per tone. The dependency chain of one tone, with 19-cycle CORDICs, load
and drain, is about 450 cycles, so one tone in flight cannot retire a tone
every 320 cycles and two tones in flight can. The block needs one tone every
40 cycles, which is 320 cycles for each of the eight tiles.

Size
~~~~

The tile was first estimated at about 26,000 cells. The synthesized tile is
far larger at every value of ``TONES``, because the working register file
alone holds 2,560 flip-flops for each tone, so the measured figures below
replace the estimate. The sign-off limits plan 52,000 cells, twice the first
estimate, as an allowance for synthesis settings.

=========  ======  ===================  ==========  ===============
``TONES``  Cells   Area (um\ :sup:`2`)  Flip-flops  Cycles per tone
=========  ======  ===================  ==========  ===============
1          40,150  5,783                7,605       399.0
2          51,510  7,622                10,832      225.8
3          61,872  9,385                14,060      178.8
=========  ======  ===================  ==========  ===============

Cells and area are of the synthesized netlist before the scan swap, and cycles
per tone are the steady state of the tile unit bench. Cycles per tone at
``TONES`` = 4 are at most those at 3. One tone in flight misses the limit of
320 cycles per tone, so ``TONES`` is 2, the smallest value that meets it and so
the nearest to the estimate among those that do. The run records give the
commands.

Top
---

=================  ==============================================================
Unit               Function
=================  ==============================================================
``sqrd_feed``      input register and skid entry, batch framing, SRAM write and
                   read sequencing, packet headers, credits, chain driver
``sqrd_sram``      wrapper of one ``fakeram_256x128``: h0, h1, y0 to y5
``sqrd_merge``     one-hot grant per packet, ``res_ready`` flip-flops, a result
                   register per tile ORed into the output, two-entry skid buffer
``sqrd_regs``      AHB-Lite slave on ``HCLK``
crossings          configuration to ``clk`` and status to ``HCLK`` by request
                   and acknowledge handshakes with held data
=================  ==============================================================

The feeder captures the tone count and the tile mask at the first word of each
batch and keeps them with that SRAM half until its last tone is sent, so a
change of CTRL never alters a batch that is already in the SRAMs.

Each ``res_ready`` of the merge is a flip-flop loaded with the tile's grant
AND space, where space counts the merge register, the two skid entries, this
cycle's transfer and ``det_ready``. It loads 0 in the cycle that transfers a
word with ``res_last``, and is set again only from the new grant. Without that,
a tile with a second packet ready would see ``res_ready`` high in the cycle
after its last word and lose the next header.

Clocks and resets
-----------------

=========  ===========  ==========  ====================================
Clock      Port         Period      Domain
=========  ===========  ==========  ====================================
``clk``    ``clk``      904.22 ps   tiles, feeder, SRAMs, merge
``hclk``   ``HCLK``     4069.01 ps  register block
=========  ===========  ==========  ====================================

The clocks are unrelated. Every register has a synchronous reset or none,
since no ASAP7 scan flip-flop has an asynchronous reset. ``rst_n`` goes
through a two-stage reset synchronizer, whose output clears ``est_ready`` and
``det_valid``, and a delay register after it resets the rest of the compute
side. ``scan_mode`` bypasses both.
``HRESETn`` is the synchronous reset of the ``hclk`` domain directly, because
AMBA releases it synchronously to ``HCLK`` and a synchronizer would drop the
first transfer after reset. What each reset alone does, and its minimum
length, is in :doc:`interface`, section Resets.

Clock gates are ``ICGx1`` cells behind the wrapper ``sqrd_icg``, with the test
enable tied to ``scan_en``. Synchronizers are behind ``sqrd_sync``.

Modes
-----

=========  =====================================================================
Mode       Conditions
=========  =====================================================================
``func``   ``scan_en`` = 0, ``scan_mode`` = 0, ``clk`` at 904.22 ps,
           ``HCLK`` at 4069.01 ps
``shift``  ``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 10 ns
=========  =====================================================================

Each tile has four scan chains. At the top, chains 0 to 3 run through the
tiles in order, chain 4 holds the top's own ``clk`` registers and chain 5 its
``hclk`` registers, so no chain mixes clocks and none needs a lockup latch.

Budgets
-------

All port delays count from the mean clock arrival at the registers.

=======================  =========  ==========  =====================================
Ports                    Budget     Delay       Note
=======================  =========  ==========  =====================================
tile ``chain_in_*``      40% in     361.69 ps   registered at the west edge
tile ``chain_out_*``     40% out    361.69 ps   driven from the chain register
tile ``res_*`` outputs   65% out    587.74 ps   from registers near the north edge
tile ``res_ready``       65% in     587.74 ps   drives only the buffer's pointer
tile ``rst_n``           40% in     361.69 ps   registered before fan-out
top ``est_*``            45%        406.90 ps   input register at the west edge
top ``det_*``            45%        406.90 ps   skid buffer near the north edge
top AHB-Lite, ``irq``    50%        2034.51 ps  ``hclk``
=======================  =========  ==========  =====================================

The result port's 65% gives the top most of a cycle to carry a tile's word
along the row to the merge and to return its ready. ``res_ready`` arrives at
588 ps, and after 27 ps of setup uncertainty and the flip-flop's setup about
260 ps remain inside the tile, enough for a few gates into the output
buffer's read pointer and count.

Through the hierarchy the clock may take 595 ps of insertion delay and 100 ps
of skew. The tile's own tree takes at most 350 ps and 80 ps from its clock pin,
so the top's tree must reach the eight tile clock pins within 245 ps of
insertion and within 20 ps of each other. The top's own registers and the SRAM
clock pins are balanced into the tiles' register window. The SRAMs need 50 ps
of hold at every corner, so their clock pins are placed early by useful skew.

Static IR drop is at most 3% per rail, shared as 1.5% inside a tile and 1.5% at
the top, since the drops add. Each SRAM is counted at 3 mW. SLVT cells must be
at most 35% of the cells at every level.

Floorplan
---------

The tile is a rectangle twice as tall as wide at 58% starting utilization of
the synthesized scan netlist and the spare cells. For a cell area A the core
is A / 0.58, its width is the square root of A / 1.16 and its height twice
that, plus the core margin, and the width is rounded up to 0.54 um so that
the rows and sites stay whole. The spare groups stand on a grid whose pitch
is at most 26 um, so their number follows the core's size: 4 by 7 groups of
2.74 um\ :sup:`2` each. The scan netlist has 8,387.3 um\ :sup:`2` of cells
and the spares 76.7 um\ :sup:`2`, which gives a die of 87.48 um by
174.96 um (15,305 um\ :sup:`2`) at 57.4% (tile-route-i). Release 1.1's
tile had no spares and was 86.94 um by 173.88 um, and release 1.0's, with
two vectoring pipelines, had 9,286 um\ :sup:`2` and 91.26 um by 182.52 um.
Both levels carry spare cell groups for metal-only changes, placed after
global placement so that every logic cell has a group within 30 um in the
tile and 60 um at the top (hand-off notes, section Spare cells). The chain enters at mid-height on
the west edge on M4 and leaves at the same offsets on the east edge. The
register file sits in the middle, the rotation and boundary units below it,
and the formatter with the result registers along the north edge beside the
result pins. The tile routes signals on M1 to M5 and leaves M6 and M7 to the
top. Its grid has M1 and M2 followpins and M5 straps, which are its power pins.

The top places the eight tiles in one row along its south edge, all in R0,
with channels of at most 10 um, so that tile *i*'s east chain pins face tile
*i* + 1's west pins. West of tile 0 the eight SRAMs stand in four columns of
two, in facing pairs with the feeder logic in the channel between each pair,
and ``est_`` enters on the west edge. A strip about 35 um tall along the north
edge holds the merge and the register block, with ``det_`` at the middle of
the north edge, ``clk`` above the middle of the tile row, where the root of the
tiles' clock tree stands, and the AHB pins at the west end. The scan ports
of chains 0 to 3 stand straight above the tile pins they serve
(``scan_in[3:0]`` over ``u_tile0``, ``scan_out[3:0]`` over ``u_tile7``), and
those of chain 5 beside the AHB pins. The tiles' clock
pins get a balanced binary tree of their own: each buffer stands midway
between the first and last tile pin of its half, so that every tile sees the
same cells and the same wire lengths. The register tree is then delayed at
its root until the top's registers arrive, on average, in the middle of the
tiles' register window. The top routes M1 to
M7, adds M5 straps over its logic and the SRAMs, and M6 and M7 straps over
everything. The M7 straps are the block's power pins. The measured sizes are
in the run records.
