Clean rebuild of 181fd2f
========================

A clean checkout of commit 181fd2f, with an empty ``build/``, ran ``make
signoff THREADS=8`` (run rebuild-h). It rebuilt both levels, their views and
the own checks; both sign-off calls stopped at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

because the target then asked for ``--release`` and ``--record`` in one run.
The target now runs ``--release`` alone, and ``make record`` writes the
figures in a run of its own (commit a21a952). The sign-off of both levels
was then run by hand on the rebuilt layouts: the tile with ``--release``
(tile-signoff-h) and the top with ``--record`` (top-signoff-h).

Time
----

The run took 3 h 28 min from 12:54 to 16:22 on the 15-core machine, beside
the sign-off run top-signoff-g and its own checks for part of that time:
2 h 56 min for both levels to GDS with the tile views, 31 min for the own
checks. In seconds, from the run's log:

================  ======  ======
Stage             Tile    Top
================  ======  ======
synthesis         131     9
floorplan         15      12
global place      317     65
place             80      26
clock tree        258     78
global route      637     101
detailed route    1,917   1,741
ECO pass 1        59      1,775
ECO pass 2        58      1,960
swap              \-      33
final             76      62
views             768     \-
================  ======  ======

The own checks ran the tile's two ECO stages again before each check (about
2 minutes each time), because an ECO stage with nothing to repair copied its
input with the input's date; a21a952 dates the copies.

Tile: the same as tile-route-e
------------------------------

The rebuilt tile equals tile-route-e, which was built stage by stage at 8
threads with the flow of 25c9793 to d6a5b8f. Compared byte for byte with
``cmp``: the synthesized netlist and the databases of floorplan, global
place, place, clock tree and detailed route are equal, as are the final
netlist and DEF. The global route database is 20 bytes shorter, with the same
timing figures in the stage's log; the detailed route from it is equal. The
final SPEF differs only in its date line, and the GDS in its dates. The LEF
and the six Liberty views equal the committed ones without their header
line, and the sign-off's check of rebuilt views passed (7 of 7).

``signoff run signoff/sqrd_tile.toml --release -j 4`` on the rebuilt tile
(tile-signoff-h, 1,942 s) ended::

    SIGNOFF PASS sqrd_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults

Its record check compared the figures with runs/signoff.csv as written by
tile-signoff-e, and passed. The lock was not compared, since the checkout
lay where no locked limits are found.

Top: top-route-h
----------------

The rebuilt top (top-route-h) differs from top-route-g from global placement
on: global place reads -310.9 ps at SS where top-route-e to top-route-g read
-304.3 ps. Those three share the global placement of the trial top-route-e1,
made before the tile views of d6a5b8f were written and at a thread count
that was not recorded. Which of the two moved the placement was not
followed further.

=========================  ===================  ==============
Stage                      Setup WNS / TNS      Hold WNS, FF
=========================  ===================  ==============
placed                     +53.2 / 0 ps         -8.7 ps
clock tree                 +0.2 / 0 ps          +10.0 ps
global route, repaired     -19.0 / -33.5 ps     +1.7 ps
detailed route             -7.3 / -10.3 ps      -15.6 ps
ECO pass 1, routed again   -53.6 / -388.9 ps    +2.5 ps
ECO pass 2, routed again   -5.6 / -5.6 ps       +0.6 ps
swap and final             -5.6 / -5.6 ps       +0.6 ps
=========================  ===================  ==============

The global route left no overflow. The clock tree stage placed 80 padding
buffers (63 in top-route-f). The swap stage trimmed the tile clock pins from
15.8 ps to 12.8 ps apart at SS, derated, with two swaps (``tile_clock_13``
and ``tile_clock_14`` to SLVT), and read the worst setup path at +16.2 ps,
so it swapped nothing for setup::

    swap: clock pins sqrd_tile/clk 15.8 ps apart at ss, derated
    swap: tile_clock_13 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL on the clock path to u_tile4/clk, 15.8 to 15.5 ps apart
    swap: tile_clock_14 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL on the clock path to u_tile5/clk, 15.5 to 12.8 ps apart
    swap: worst setup at ss 16.2 ps, worst hold 0.6 ps

The -5.6 ps of the last ECO pass and the final stage is an input path, from
``est_last`` to ``u_feed.in_tone[4]``, whose input delay is given against a
register clock pin that the SDC helper picks at the mean clock arrival. The
stage reports read the SDC when the database is opened, before the clocks are
propagated and the SPEF is read, and there the helper picks a pin whose
clock arrives at 519.0 ps at SS, against a mean of about 452 ps in the
sign-off runs. The swap stage reads the SDC again after the SPEF and reads
+16.2 ps. The stage reports' figure for port paths is therefore not the
sign-off's; the ECO passes repair after reading the SDC again too.

The own checks on the rebuild, from ``make own-checks`` inside the run::

    tile-pins: pass  133 chain pin pairs, west and east at the same offsets on M4
    utilization: top at 6_final 4.3% of the free area (2025.1 um2 of 46639.1 um2), 14340 cells
    slvt-share: pass  sqrd_top SLVT share 4.8% is at most 35%
    clock-tree: pass  ss tile clock pins insertion 234.8 ps is at most 245 ps
    clock-tree: pass  ss tile clock pins skew 12.2 ps is at most 20 ps
    clock-tree: pass  ff tile clock pins skew 10.9 ps is at most 20 ps
    clock-tree: pass  tt tile clock pins skew 10.5 ps is at most 20 ps
    clock-tree: pass  ss tile registers through the hierarchy skew 77.0 ps is at most 100 ps
    clock-tree: all passed
    scan-shift: all 6 chains of sqrd_top shift correctly
    flat-timing: ss: 6230 pin checks compared, 19 of them on their worst paths, 282 without a path in either view, largest difference +6.5 ps (setup at u_tile3/res_ready)
    flat-timing: ff: 6230 pin checks compared, 8 of them on their worst paths, 282 without a path in either view, largest difference +10.0 ps (setup at u_tile3/res_data[108])
    flat-timing: tt: 6230 pin checks compared, 18 of them on their worst paths, 282 without a path in either view, largest difference +3.0 ps (setup at u_tile3/res_ready)
    flat-timing: pass  every tile boundary path agrees within 10 ps
    xprop: PASS

The flat-timing check passes with +10.0 ps at FF, on its limit.

Sign-off run top-signoff-h
--------------------------

``signoff run signoff/sqrd_top.toml --record -j 14`` on top-route-h, in the
rebuild's checkout after tile-signoff-h, took 2,314 s and ended::

    SIGNOFF PASS sqrd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

A first start at ``-j 7``, beside the rebuild's own checks at 8 jobs and
tile-signoff-h, was killed by the kernel for memory after 3 minutes.

From its report: setup +13.5 ps at SS on the input path from ``est_last`` to
``u_feed.in_tone[4]`` (the path that the stage reports read at -5.6 ps), hold
+0.6 ps at FF (``u_merge.waiting[5]`` to the scan input of
``u_merge.skid_data[66]``), port register skew 30.1 ps at SS against
45.2 ps, register clock slew at most 46.0 ps at TT, IR drop 1.21% on VDD and
1.18% on VSS at ``u_tile5``, power on the workload 230.08 mW, DRC on 410 of
2,047 windows, LVS and routing clean; 14,340 top cells and 2,025.1 um2 of
cell area. Its figures replace top-signoff-g's in runs/signoff.csv, so that
a release run of this flow at 8 threads compares with the top it rebuilds;
the cell area moved 3.4% and the wire length 2.4% from top-signoff-g's,
beyond the record's 2%.
