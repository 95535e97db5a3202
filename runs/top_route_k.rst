Top on the rebuilt tile
=======================

Run top-route-k is the top of release 1.1, built at 8 threads on the final
views of tile-route-h, after its slew stage. It follows run top-route-j,
which was built on the same tile's views before the slew stage and stopped
at global routing.

Top-route-j and top-route-k
---------------------------

The two runs have the same top RTL, scripts and settings up to the second
ECO pass. Their tile views differ only where the slew stage moved the tile's
arcs: 1,249 lines of the SS view, most of them by a few thousandths of a
picosecond and none by more than 1.6 ps. The top's stages still came out
far apart:

==========================  ====================  ====================
Stage                       top-route-j           top-route-k
==========================  ====================  ====================
global placement, SS        -189.7 ps             -103.7 ps
placed, SS                  -24.7 ps              +51.0 ps
registers after the tree    372.4 to 584.3 ps     369.4 to 505.9 ps
registers after padding     573.3 to 615.5 ps     530.3 to 568.6 ps
clock tree, repaired, SS    -137.7 ps             +2.0 ps
global route                120 overflows         0 overflows
==========================  ====================  ====================

The register rows are the tree stage's own lines at SS. In top-route-j the
tree builder put the top's latest register 78 ps later than in top-route-k,
and the padding then raised the others to it. The registers' mean clock
arrival, from which the top's input budgets count, moved later with them
(582.0 ps), and the paths from the ``scan_in`` ports to ``u_tile0`` lost
that time. Those ports stand in the middle of the north edge, about 300 um
of wire from ``u_tile0``'s scan pins, and the placement's buffers took
150 ps in one wire there. The overflows of top-route-j were at most two
tracks a gcell, all horizontal, at the east edge of the result registers'
region (x = 461 um), where the east tiles' result wires enter it.

So the top's placement and tree respond strongly to small changes in the
tile's views, and top-route-j was a poor outcome of the same flow. No
change to the flow was made for it.

Stages
------

==========================================  ==============  ==============  =============
Stage                                       Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)
==========================================  ==============  ==============  =============
placed                                      +51.0           0               -17.6
clock tree, repaired                        +2.0            0               +9.9
global route, repaired                      -0.1            -0.1            +10.0
detailed route                              -4.5            -4.5            +1.3
ECO pass 1, routed again                    -63.5           -2,113.0        +4.5
ECO pass 2, stopped on 3 overflows          \-              \-              \-
ECO pass 2, horizontal layers less reduced  -10.0           -67.9           -10.4
swap, 40 hold steps, and final              +3.3            0               -2.7
swap, 200 hold steps, and final             +3.3            0               -0.7
hold stage, one round, and final            +3.2            0               -0.6
hold stage, rounds, and final               +3.1            0               +2.3
clock slew stage and final                  +2.8            0               +2.0
==========================================  ==============  ==============  =============

Setup is at SS and hold at FF, as the stages print them.

The first ECO pass's worst path runs from ``res_ready[7]`` through its
fan-out buffers and an AND2 to ``u_merge.result_data[1009]``, on a chain of
BUFx2 cells that the pass's fan-out and wire splits added, with the capture
register clocked 74 ps before the launch register.

The second ECO pass's global route stopped on three horizontal overflows of
one track each, all in the gcell column at x = 461.1 um, the result region's
east edge again::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

M6 carried 8% of its capacity and M2 and M4 about a quarter. The second pass
now routes with less taken off the horizontal layers (M2 and M4 0.20, M6
0.15, the others 0.25), set in the Makefile as ``TOP_ECO2_ROUTE``. Only that
stage's stamp changed, so the first pass's database was kept. The pass left
-10.0 ps at SS, -10.4 ps at FF and eight pins over the slew limit, at
most 359.3 ps on a result register's input.

Swap stage
----------

The swap stage stopped on its first slew repair::

    swap: FAIL  no instance sram_write_data[72]$_DFF_P_ in the database

It looked the driver up by the name that the timer prints, whose brackets
the database keeps escaped. The tile's swap stages had never reached that
step with a register as the driver. The lookup now goes through the same
function as the stage's other steps. The swap stage's stamp changed with
the script, so the tile's swap, slew, final and view stages ran again on
tile-route-h's databases: the swap and slew stages printed the same lines,
and the DEF, netlist, GDS, LEF and Liberty views came out byte for byte as
before (only the SPEF's date line differs).

With the lookup fixed, the stage repaired the slew (12 drivers, 0 pins
left), setup to +3.3 ps, and spent its 40 hold steps on the SRAM write data
registers, each of which launches one path into an SRAM at FF, and stopped
at -2.7 ps. ``SWAP_HOLD_STEPS`` (200 for the top, 40 by default) lets it go
on. It then stopped at -0.7 ps where every cell on the path was at R::

    swap: worst hold path at -0.7 ps has no cell left to swap

Hold stage
----------

A new top stage, ``5_6_hold`` (``flow/eco_hold.tcl``), puts a delay buffer
(BUFx2 at R) at each endpoint under ``ECO_HOLD_MARGIN`` (3 ps) at FF, places
only the new cells, and routes the touched nets again incrementally. Its
first form, one round, buffered 47 SRAM inputs and routed with 0 violations,
and left -0.6 ps at ``u_sram_y5.u_macro/wd_in[8]``. That input was not among
the 47, but its write data register also drives an input of another SRAM
that was, and with one load less it reached ``y5`` sooner. The stage now
looks for misses again after each round: the second round found 25 such
inputs, and the third none. The 72 buffers routed with 0 violations, and the final
stage read::

    final: ss setup WNS 3.1 ps, TNS 0.0 ps, hold WNS 34.5 ps, TNS 0.0 ps
    final: ff setup WNS 197.5 ps, TNS 0.0 ps, hold WNS 2.3 ps, TNS 0.0 ps
    final: 0 slew, capacitance or fanout violations

Sign-off with ``--record``
--------------------------

The sign-off run on that database with ``--record`` (run top-signoff-k,
33 min at 14 jobs) ended::

    SIGNOFF FAIL sqrd_top (not signed off): 27 passed; failed: gatesim, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Gatesim passed all 21 of its items, and failed only because the pending
row ``sqrd_top:gatesim`` no longer had anything under it, so the row was
removed. The clocks check failed on three register clock pins over the
60 ps slew limit at TT, at most 123.8 ps at ``credit_return[5]``::

    fail slew/func/TT: 123.8 ps (at most 60), credit_return[5]$_SDFF_PN0_/CLK; 3 of 2247 pins over

One wire buffer of the register tree, ``wire7411``, drove
``credit_return[0]`` and ``credit_return[5]``, which stand above tiles 0
and 5. The flow's corners read 126.5 ps at SS there; the flow has no check
of register clock slew against this limit. Its other figures: setup
+2.4 ps at SS, hold +5.7 ps at FF, port register skew 27.5 ps, IR drop
0.96%, 215.15 mW. They were written to runs/signoff.csv.

Clock slew stage
----------------

A last top stage, ``5_7_clock`` (``flow/eco_clock_slew.tcl``), puts a clock
buffer (BUFx8) at the centre of each net's register clock pins over
``ECO_CLOCK_SLEW`` at SS, and routes the touched nets again incrementally.
From 50 ps it found 133 pins on nine leaf nets, most of them at 50 to
53.6 ps, and its estimate with the new nets unwired fell to -3.7 ps of hold
at FF, so that run was stopped. At 58 ps it buffered the three pins on two
nets (``net7405`` and a leaf for ``u_merge.packet_sent``). The two buffers routed with 0
violations, and the final stage read::

    final: ss setup WNS 2.8 ps, TNS 0.0 ps, hold WNS 34.5 ps, TNS 0.0 ps
    final: ff setup WNS 197.4 ps, TNS 0.0 ps, hold WNS 2.0 ps, TNS 0.0 ps
    final: 0 slew, capacitance or fanout violations

Release sign-off
----------------

A clean clone of efff842 then ran ``make signoff THREADS=8
SIGNOFF_JOBS=14`` on the same build folder (run release-1.1). No stage was
built again, and the run took 1 h 11 min::

    SIGNOFF PASS sqrd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS sqrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top read setup +2.1 ps at SS, hold +5.3 ps at FF, register clock slew
42.4 ps at TT, port register skew 34.7 ps, IR drop 0.96% and 215.16 mW.
Every own check passed. The flat-timing check's largest differences were
-2.8 ps at SS, -1.4 ps at FF and -1.9 ps at TT, all on hold checks at
result data pins; they were not taken apart term by term.

runs/signoff.csv was not written again after the clock slew stage, so it
holds top-signoff-k's figures, and the release run compared its own with
them within the sign-off command's 2%.
