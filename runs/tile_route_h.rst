Tile rebuild for release 1.1 and the useful-skew step
=====================================================

Run tile-route-h is the tile of a clean checkout of aa572c4, built by
``make tile-gds tile-views THREADS=8`` into an empty build folder. Its swap
stage was then run again with the useful-skew step of 2b13868, whose flow
inputs for every earlier stage are those of aa572c4, so the stage stamps kept
every earlier database.

Synthesis
---------

Commit d857ee4 removed an RTL assertion that synthesis ignores
(``--ignore-assertions``), and its message said that the netlist would not
change. That was not run, and it was wrong. The generic netlists before
technology mapping have the same cells and differ by one wire, but the
mapped netlist is not the same: 51,387 cells, against 51,510 in
tile-route-g (``synth_stat.txt`` of both builds). The change of one wire
gave the mapper a different start, and every later stage moved with it.

Stages
------

===========================  ==============  ==============  =============
Stage                        Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)
===========================  ==============  ==============  =============
placed                       -3.5            -5.8            -1.6
clock tree, repaired         -21.5           -127.6          +9.7
global route, repaired       -34.3           -1,670.8        +7.2
detailed route               -20.6           -294.6          +2.3
ECO pass 1, routed again     -64.8           -4,516.8        +1.6
ECO pass 2, routed again     -42.6           -5,603.5        -1.3
swap of tile-route-g's flow  -42.6           -5,599.0        +2.4
swap with useful skew        +4.3            0               +2.4
final                        +4.3            0               +2.4
===========================  ==============  ==============  =============

Setup is at SS and hold at FF, as the stages' reports print them. Each ECO
pass repaired setup to within 1.3 ps on the routed wires (-1.3 and -0.3 ps
in the repair's own figures), and each full reroute lost 40 to 65 ps again:
the repair leaves hundreds of endpoints near zero, and a new route moves each
of them by some picoseconds either way.

Cause
-----

After the second ECO pass the worst path ran from ``npv.ready_select[6]``
to ``npv.norm[1][135]``, through 25 cells that were all at SL already:

* the launching register was clocked on the free tree, through six
  buffers, at 321.9 ps;
* the capturing register was clocked behind a clock gate of the norm
  registers, under ``gate_trunk_6`` and ``gate_clock_31``, at 271.3 ps.

The 50.6 ps between them is more than the path's whole miss. 260 endpoints
from ``npv.ready_select`` to ``npv.norm`` missed, and 17 from
``initial_row`` to the squarer. The swap stage of tile-route-g's flow found no
cell left to swap on the worst path, since it swaps data cells only.

Useful-skew step
----------------

The swap stage takes a fourth step where ``SWAP_SKEW_STEPS`` is set (30 for
the tile; the top does not set it). While the worst setup path at SS misses
``SWAP_SETUP_MARGIN``, it tries these moves one at a time, all by threshold
on the same outline, so no wire moves:

* a slower threshold on a clock cell that only the capture clock passes;
* a faster threshold on a clock cell that only the launch clock passes;
* a faster threshold on a cell of the data path.

It keeps the move that raises the worst setup most. A move is refused if it
takes hold at any corner below ``SWAP_HOLD_MARGIN``, or if it takes the port
registers' clock further than ``PORT_SKEW_TARGET`` from the mean of all
registers. Once no move raises the worst path, the launching register may
also take a faster threshold.

The port budgets count from the mean clock arrival, which the SDC takes when
it is read. So the chosen move is judged again with the constraints read
anew, and refused if the worst setup then does not rise. Four trials on the
second ECO database of tile-route-h led to this form:

=========================================================  ==============
Trial                                                      Worst setup
=========================================================  ==============
clock cells and the largest data cell                      -0.1 ps
clock cells and every data cell                            -0.1 ps
the same, each move judged with the constraints read anew  -0.1 ps
launching registers among the moves from the start         -0.9 ps
launching registers once the rest is spent (kept)          +4.3 ps
=========================================================  ==============

The kept trial made 21 moves, 20 on clock cells and one on a data cell,
from -42.6 to -0.1 ps, and then gave three launching registers a faster
threshold: ``initial_row[0]``, ``npv.ready_select[6]`` and
``npv.ready_select[2]``. That left +4.3 ps. The clock cells that took a
faster threshold (L to SL) are the free tree's ``clkbuf_1_1_0``,
``clkbuf_3_6_0``, ``clkbuf_3_7_0``, ``clkbuf_4_13``, ``clkbuf_4_14`` and
leaves 73 and 77. Those that took a slower one (L to R) are
``clkbuf_4_15``, leaves 78, 82 and 84, ``gate_clock_30``, ``gate_clock_31``
and seven buffers below clock gates. The final stage read:

.. code-block:: text

    final: ss setup WNS 4.3 ps, TNS 0.0 ps, hold WNS 11.8 ps, TNS 0.0 ps
    final: ss clock clk latency 241.3 to 348.0 ps, spread 106.7 ps
    final: ff setup WNS 130.4 ps, TNS 0.0 ps, hold WNS 2.4 ps, TNS 0.0 ps
    final: 0 slew, capacitance or fanout violations

First sign-off and the slew stage
---------------------------------

The sign-off run tile-signoff-h (``--record``, 17 min at 6 jobs beside
the top's build) passed 27 checks and failed one, electrical::

    fail slew/func/FF: 9 pins over; worst _78125_/A2 0.3301 ns (at most 0.32), _77851_/B1 0.3296 ns (at most 0.32)
    fail slew/shift/FF: 9 pins over; worst _78125_/A2 0.3301 ns (at most 0.32), _77851_/B1 0.3296 ns (at most 0.32)

Its other figures: setup +4.3 ps at SS, hold +4.0 ps at FF, 19.81 mW.
All nine pins are loads of ``net5651``: a BUFx10 with 28 loads after the
ECO's full reroute. The far pins' slew is set by the wire, not by the
driver. The flow's corners read 319.1 ps at most there. The sign-off's FF
corner reads 330.1 ps: the kit's fast Liberty gives these inputs about 19%
more capacitance than the slow one (1.335 against 1.125 fF on
OAI22x1_ASAP7_75t_R A2), and with a wire-bound slew that counts. A faster
threshold on the driver cannot move it.

A new stage, ``5_6_slew`` (``flow/eco_slew.tcl``), runs after the swap
stage. It finds the pins over ``ECO_MAX_SLEW`` (300 ps) in either mode, puts
one buffer on each of their nets, places only the new cells, drops the wires
of the touched nets only, and routes them again incrementally in a session
of its own (``flow/eco_route.tcl``). Two forms were run on tile-route-h's
swapped database. Each found 28 pins over 300 ps:

* The first form (66af7ab) let the resizer's ``repair_design`` repair the
  nets. It added two buffers, on ``net5651`` and ``net5087``, and left
  ``net5419``, which it judged on its own wire estimate. Its detailed route
  took 13.5 min at 8 threads and ended with 0 violations, with the timing
  unchanged. The sign-off run tile-signoff-h2 (``--record``) then failed
  electrical on two pins of ``net5419``, at 0.3225 and 0.3222 ns at FF. The
  flow's corners read 310.4 ps there.
* The second form (a14181b) buffers the pins over the limit directly: one BUFx6f on
  each net, placed at the centre of those pins. It put buffers on
  ``net5419`` (6 loads), ``net5087`` (7), ``net5073`` (6) and ``net5651``
  (9). The route took 14.5 min at 8 threads and ended with 0 violations,
  setup +4.3 ps at SS and hold +2.3 ps at FF. The sign-off run
  tile-signoff-h3 (``--record``, 11 min at 14 jobs) then ended::

      SIGNOFF PASS sqrd_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

  with setup +4.3 ps at SS, hold +4.0 ps at FF, port register skew
  33.1 ps, worst slew 300.4 ps at FF, IR drop 0.32% and 19.81 mW on the
  workload. Its figures are in runs/signoff.csv, and its LEF and Liberty
  views are committed.

The incremental route did not stop on DRT-1231, which had stopped it in
every earlier tile trial. Those trials dropped the wires of hundreds of nets
after a timing repair.

Top on the rebuilt tile
-----------------------

Run top-route-j built the top of the same checkout on tile-route-h's views,
taken before the slew stage. The slew stage changes only two internal nets,
and it was started while the top was being built. The rebuilt tile's views differ from
tile-route-g's in 2,210 lines of the SS view alone. Among the first of them,
one input's setup arc is 21 ps longer and one output's clock-to-output arc
36 ps shorter. The top's stages read:

=========================  ==============  ==============  =============
Stage                      Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)
=========================  ==============  ==============  =============
global placement           -189.7          -12,933.7       \-
placed                     -24.7           -47.9           -16.4
clock tree, repaired       -137.7          -555.7          +8.5
global route               stopped: 120 overflows
=========================  ==============  ==============  =============

top-route-i, on tile-route-f's views, read +50.3 ps placed and +4.6 ps after
the tree. This time the tree's repair left -137.7 ps at SS on the paths from
the top's ``scan_in`` ports to ``u_tile0``. Their wires took 150 ps in
one buffer, and the registers' mean clock arrival, from which the input
budget counts, came 36 ps later than in top-route-i (582.0 ps against
545.6 ps). Global routing then stopped on 120 overflows (M2 33, M4 58,
M6 29) at the east edge of the result registers' region, near x = 461 um
and y = 185 to 201 um. The cause has not been found: the top's RTL,
scripts and settings are those of top-route-i, so the change comes through
the tile's views, and no run has yet separated the placement's response to
them.

Weaknesses
----------

* ``flow/open.tcl`` reads the SDC before a stage reads its SPEF, so the
  reference pin that the port budgets count from is picked from arrivals
  without wire parasitics. Read that way on the database of the first
  trial, the path from ``res_ready`` to ``_89359_`` read -9.8 ps. Read again
  after the SPEF, it read +7.0 ps. The swap stage's first three steps judge
  port paths that way. The useful-skew step reads the constraints again
  before it starts and after each move.
* The step is greedy, and the order of its moves decides where it stops,
  as the trials show. It closes setup on this database, and it has not been
  run on any other tile build.
* Each ECO pass still routes every net again, so what the repair gains is
  partly lost on the new route.
