Datapath busy cycles
====================

Run busy-a counted, in simulation, the cycles in which each datapath unit of
the tile takes a new operation or a register file access. It compared release
1.0, the RTL of commit 932651b, with the work tree on top of it, in which the
boundary unit's two vectoring CORDICs are folded into four-stage rings with a
ready signal (RTL digest 7ba53970521edbf1 as ``make busy`` prints it). The
probe wraps the top-level bench, built with Verilator 5.046 at TONES = 2, and
runs its sustained workload (``+test=workload``, six batches of 64 tones on
all eight tiles). All tiles are counted over the bench's own steady-state
window, from the end of packet 64 to the end of packet 319, which holds 255
tones. Tile 0 is counted from its first to its last result inside that
window, 30 tones. The bench gave 27.62 cycles per tone and 220.93 tile cycles
per tone on release 1.0, and 27.68 and 221.46 on the folded version.

Each figure is given for all tiles and then for tile 0. Busy % is the share of
the window's cycles, eight tiles' cycles for the sum, in which the unit takes a
new operation or, in the ring rows, holds one. The ring rows give cycles per
tone rather than operations.

========================================  =================  ===========  ==============  ===========  =======================================  ==================
Unit                                      Operations per     Busy %,      Operations per  Busy %,      Cells, release 1.0                       Cells, folded
                                          tone, release 1.0  release 1.0  tone, folded    folded
========================================  =================  ===========  ==============  ===========  =======================================  ==================
Phase vectoring CORDIC, starts            10.0 / 10.0        4.5 / 4.5    10.0 / 10.0     4.5 / 4.5    18,831 (two vectoring CORDICs of 7,649)  11,780 (two of 4,338)
Phase ring, cycles holding an operation   \-                 \-           68.6 / 68.6     31.0 / 31.0
Givens vectoring CORDIC, starts           6.0 / 6.0          2.7 / 2.7    6.0 / 6.0       2.7 / 2.7
Givens ring, cycles holding an operation  \-                 \-           84.4 / 85.3     38.1 / 38.5
Rotation CORDIC 1, inputs                 168.4 / 170.0      76.2 / 76.9  169.0 / 169.9   76.3 / 76.7  20,544 (two rotation CORDICs of 9,709)   21,796 (two of 10,335)
Rotation CORDIC 2, inputs                 168.4 / 170.0      76.2 / 76.9  169.0 / 169.9   76.3 / 76.7
Rotation CORDIC 2, results written        142.4 / 143.5      64.5 / 64.9  143.0 / 143.5   64.6 / 64.8
Squarer, inputs                           22.0 / 22.0        9.9 / 9.9    22.0 / 22.0     9.9 / 9.9    7,609 (squarer 4,445)                    8,290 (squarer 4,445)
Register file, port A reads               168.4 / 170.0      76.2 / 76.9  168.9 / 169.9   76.3 / 76.7  19,336 (128 word clock gates)            19,336
Register file, port B reads               42.2 / 43.1        19.1 / 19.5  42.5 / 43.5     19.2 / 19.6
Register file, write cycles               173.5 / 174.3      78.5 / 78.8  169.9 / 170.6   76.7 / 77.0
Register file, bank writes                375.0 / 377.0      \-           376.1 / 377.0   \-
========================================  =================  ===========  ==============  ===========  =======================================  ==================

The probe samples at the falling clock edge. A start is ``phase_valid`` or
``givens_valid`` at the boundary unit. A ring holds an operation in the 16
cycles up to each of its ``finish`` pulses, counted once where two overlap.
Both rotation pipelines take ``in_valid`` of ``sqrd_rot``, and the second
one's result is written only when the rotation's second row is enabled. The
squarer takes 16 initial norm reads and 6 norm updates per tone. Port A counts
the rotation issues, and port B the phase reads, the drain reads and the
initial norm reads. A write cycle has a load or a rotation result on any bank,
and the bank writes count each of the eight banks (two slots by four rows)
written in a cycle.

The cells are those of the table in Tile placement, section Cells per unit,
recorded in commit f5e40fe on the tile RTL of commit 4a03dd2 (tile-place-d).
The vectoring CORDIC and the norm and pivot unit changed after it and before
release 1.0 (commits 6922772 and 762bcc3), so their figures are of the older
RTL. The rotation unit and the register file did not change.

The folded cells are those of ``make tile-units`` on the folded RTL (run
fold-synth-a, 67,134 cells with the modules kept apart, 52,380 flat). They
count each unit's own cells, as the release 1.0 column does.

The vectoring CORDICs are the most idle units. Release 1.0's phase and Givens
pipelines take a new operation in 4.5% and 2.7% of cycles, and once folded,
the phase ring holds an operation in 31% of cycles and the Givens ring in 38%.
The squarer takes an input in 10% of cycles and port B reads in 19%, while the
rotation pipelines and port A are busy in about 76% of cycles and the register
file writes in 77% to 79%. Outside the boundary unit only the write cycles
moved by more than one per tone, because loads and rotation results fall in
the same cycle 15.2 times per tone in the folded version against 11.0 in
release 1.0.
