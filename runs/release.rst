Release run of 6c0d181
======================

A clean checkout of commit 6c0d181, placed where the sign-off command finds
the locked limits and with an empty ``build/``, ran ``make signoff THREADS=8
SIGNOFF_JOBS=14`` (run release-1.0). Nothing else ran on the machine. Both
sign-off runs ended SIGNOFF PASS with ``--release``, the lock compared, and
every own check passed::

    SIGNOFF PASS sqrd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS sqrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Time
----

The run took 3 h 33 min from 19:28 to 23:02: 2 h 34 min for both levels to GDS
with the tile views, 11 min for the tile's sign-off, 30 min for the top's,
and 18 min for the own checks. In seconds, from the run's log:

================  ======  ======
Stage             Tile    Top
================  ======  ======
synthesis         120     10
floorplan         13      13
global place      273     62
place             74      25
clock tree        233     73
global route      583     101
detailed route    1,777   1,581
ECO pass 1        61      1,588
ECO pass 2        61      1,689
swap              \-      25
final             81      46
views             704     \-
sign-off          681     1,781
================  ======  ======

The top's floorplan waits for the tile views, so it started 12 minutes
after the top's synthesis.

Layouts: the same as rebuild-h
------------------------------

Compared byte for byte with ``cmp`` against the clean rebuild of 181fd2f
(rebuild-h), the tile's synthesized netlist, its databases from floorplan to
final, and its final netlist, DEF and LEF are equal. Its global route
database is 24 bytes shorter, with the same figures in the stage's log, and
the detailed route from it is equal. The top's synthesized netlist and its
databases up to the clock tree are equal. Its databases from global route on
differ in a few bytes each, with the same figures in every stage's log, and
its final netlist and DEF are equal. The two SPEF files differ only in their
date lines. The six Liberty views equal the committed ones apart from their
header line, and the sign-off's check of rebuilt views passed (7 of 7).

The swap stage made the same two swaps as in rebuild-h::

    swap: tile_clock_13 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL on the clock path to u_tile4/clk, 15.8 to 15.5 ps apart
    swap: tile_clock_14 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL on the clock path to u_tile5/clk, 15.5 to 12.8 ps apart
    swap: worst setup at ss 16.2 ps, worst hold 0.6 ps

Sign-off
--------

Both runs compared their figures with runs/signoff.csv (tile-signoff-e for
the tile, top-signoff-h for the top) and passed the record check, 16 and 17
items. From the reports:

==============================  ===============================  =================================
Figure                          ``sqrd_tile``                    ``sqrd_top``
==============================  ===============================  =================================
setup slack, SS                 +4.4 ps                          +13.5 ps (``est_last`` input)
hold slack, FF                  +2.6 ps                          +0.6 ps
port register skew, SS          36.6 ps of 45.2 ps               30.1 ps of 45.2 ps
register clock slew, TT         48.3 ps of 60 ps                 46.0 ps of 60 ps
worst slew                      312.4 ps at FF of 320 ps         292.9 ps at SS of 320 ps
IR drop, VDD and VSS            0.223%, 0.221%                   1.21%, 1.18% at ``u_tile5``
power on the workload, TT       21.76 mW                         230.08 mW
cells                           57,312 synthesized               7,898 synthesized, 14,340 placed
cell area                       10,249.7 um2                     2,025.1 um2
wire length                     390,736 um                       527,298 um
DRC windows run                 38 of 190                        410 of 2,047
==============================  ===============================  =================================

The top's power counts each tile at the 21.76 mW of the tile's own run and
each SRAM at its Liberty figure, so it is an estimate. The DRC deck ran on a
sample of windows, and the LVS traced metal to the cells' pins with no
device extraction, because the kit has no LVS deck. Antennas were not
checked, because the kit has no antenna rules.

Own checks
----------

From ``make own-checks`` inside the run::

    tile-pins: pass  133 chain pin pairs, west and east at the same offsets on M4
    utilization: pass  tile starting utilization 58.0% is within 55% to 58.5%
    slvt-share: pass  whole design SLVT share 12.2% is at most 35%
    clock-tree: pass  ss tile registers insertion 276.2 ps is at most 350 ps
    clock-tree: pass  ss tile registers skew 65.2 ps is at most 80 ps
    clock-tree: pass  ss tile clock pins insertion 234.8 ps is at most 245 ps
    clock-tree: pass  ss tile clock pins skew 12.2 ps is at most 20 ps
    clock-tree: pass  ss tile registers through the hierarchy insertion 514.2 ps is at most 595 ps
    clock-tree: pass  ss tile registers through the hierarchy skew 77.0 ps is at most 100 ps
    clock-tree: pass  ff tile clock pins skew 10.9 ps is at most 20 ps
    clock-tree: pass  tt tile clock pins skew 10.5 ps is at most 20 ps
    scan-shift: all 4 chains of sqrd_tile shift correctly
    scan-shift: all 6 chains of sqrd_top shift correctly
    flat-timing: ss: 6230 pin checks compared, 19 of them on their worst paths, 282 without a path in either view, largest difference +6.5 ps (setup at u_tile3/res_ready)
    flat-timing: ff: 6230 pin checks compared, 8 of them on their worst paths, 282 without a path in either view, largest difference +10.0 ps (setup at u_tile3/res_data[108])
    flat-timing: tt: 6230 pin checks compared, 18 of them on their worst paths, 282 without a path in either view, largest difference +3.0 ps (setup at u_tile3/res_ready)
    flat-timing: pass  every tile boundary path agrees within 10 ps
    xprop: PASS

The figures equal those of rebuild-h. The flat-timing check passes with
+10.0 ps at FF, on its limit.

What was not run
----------------

``make record`` was not run, since the record of these figures already
stands. The own checks ran once, on the release layouts only.
