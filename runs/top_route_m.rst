Top with the mended top RTL (top-route-m)
=========================================

Run top-route-m built the top again from synthesis, at 8 threads, for the
top RTL of 6dcfdbe (design review T1 to T3). The tile is unchanged. The top
started on the tile's views as committed, and the tile was rebuilt beside
it from an empty build folder at 8 threads (run tile-route-j, below). Both
ran at once, so each route took longer than it did alone.

The RTL change adds 15 registers to the top (the feeder's copy of the tone
count and mask, and the reset synchronizer's delay register) and takes one
synchronizer stage away. Synthesis gives 7,931 cells, and the scan swap 2,261
scan flip-flops.

Stages
------

=============================  ==============  ==============  =============  ===============
Stage                          Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Time (s)
=============================  ==============  ==============  =============  ===============
placed, 266 spares             +63.1           0               +0.3           80 + 33
clock tree, repaired           +9.6            0               +7.1           81
global route, repaired         +2.1            0               +10.0          149
detailed route                 -1.6            -1.6            -9.5           1,937
swap                           +18.7           0               -31.6          62
slew, 71 buffers, routed       +16.2           0               -34.5          53 + 2,131
hold, 21 buffers, routed       +16.7           0               +3.6           91 + 1,966
slew, second pass, routed      +16.6           0               +3.3           52 + 1,742
swap, second stage             +16.6           0               +3.3           34
clock slew, 3 buffers, routed  +17.7           0               -10.7          54 + 1,889
hold, 9 buffers, routed        +16.2           0               +3.1           60 + 1,698
final                          +16.2           0               +3.1           90
=============================  ==============  ==============  =============  ===============

Setup is at SS and hold at FF, from each stage's own report, which after the
route includes the ``rst_n`` input into the reset synchronizer. Global
routing ended with 0 overflows (M2 at 23.4%, M4 at 17.9% and M6 at 6.2% of
capacity). The placement put 24 spare groups on a 16 by 4 grid (53.0 um by
52.9 um), with every logic cell within 52.5 um of a group's place.

As in top-route-l, the first hold stage buffered ``rst_n`` into the
synchronizer's first stage four times in a row::

    hold: round 0, u_reset_sync.u_sync.sync_stage[0]$_DFF_P_/D at -34.5 ps takes hold_buffer_0 at 428.53 209.66 um
    hold: round 3, u_reset_sync.u_sync.sync_stage[0]$_DFF_P_/D at -2.0 ps takes hold_buffer_20 at 428.53 209.66 um

The clock slew stage buffered 32 register clock pins over 58 ps (worst
69.0 ps) on three leaf nets, and the last hold stage then took the feeder's
credit registers from -10.7 ps to +3.1 ps with 9 buffers::

    hold: round 0, u_feed.credit[10]$_SDFF_PN0_/SI at -10.7 ps takes hold_buffer_0 at 89.57 188.84 um

The five routed repairs again spent most of their 28 to 36 minutes in the
router's first pass over the whole top, for 6 to 142 nets. The top took
3 h 24 min from synthesis to its final database, beside the tile's
rebuild, against 2 h 26 min for top-route-l alone.

The bench list of ``designs/sqrd_top.json`` changed after 6dcfdbe, which
changes the top's synthesis stamp but not its netlist: synthesis at 56892de
gave a ``1_synth.v`` byte for byte that of top-route-m. The stamp in the
build folder was set to the new digest with its date kept, so that no stage
runs again.

Tile rebuilt from empty (tile-route-j)
--------------------------------------

The tile was built from an empty build folder at 7defaa3, at 8 threads,
beside top-route-m, with ``make tile-gds tile-views``. Every stage report
matched tile-route-i's (-41.4 ps after the detailed route, +3.7 ps at SS
and +3.1 ps at FF at the end). Its GDS has tile-route-i's SHA-256 digest
(3989c24c...c04a), and its six Liberty views, its LEF and its spare map
equal those committed in ``views/``, so the top built on the committed
views is the top of this tile.

==================================  ========
Tile stage, tile-route-j            Time (s)
==================================  ========
synthesis                           146
floorplan                           21
global placement and spares         393
detailed placement                  337
clock tree                          400
global route                        1,642
detailed route                      3,266
swap                                1,431
slew, routed                        119 + 1,425
hold, routed                        134 + 1,009
second slew pass, routed            110 + 1,213
final                               112
three views                         401
==================================  ========

The tile took 3 h 23 min with the top's run beside it, against about
2 h 50 min alone.

Sign-off
--------

The tile's run, ``signoff run signoff/sqrd_tile.toml --record`` on
tile-route-j (tile-signoff-j, 1,608 s at 8 jobs), ended SIGNOFF PASS with 28
checks and left every tile figure of runs/signoff.csv as tile-signoff-i had
written it.

The top's run, ``signoff run signoff/sqrd_top.toml --record`` on
top-route-m (top-signoff-m, 2,949 s at 12 jobs, on 076fc3e), failed one
check::

    FAIL  crossings    5 of 6 items passed, 135 s
            fail reset/rst_n: rst_n to u_reset_sync.u_sync.sync_stage[0]: stage 1 of 2 (u_reset_sync.u_sync.sync_stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[4], u_reset_sync.synced_n
    SIGNOFF FAIL sqrd_top (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, faults, record

In the final netlist the first stage's output drives the inverter into the
second stage and the output buffer of ``scan_out[4]``::

    BUFx4f_ASAP7_75t_L output5405 (.A(_01662_),
    SDFHx1_ASAP7_75t_L \u_reset_sync.u_sync.sync_stage[0]$_DFF_P_  (.CLK(clknet_leaf_27_clk_regs),
        .QN(_01662_),

The scan stitch groups a synchronizer's stages by the name ``sync_stage``
so that no chain ends on a first stage. Synthesis names the second stage
of the two-stage synchronizer ``u_reset_sync.synced_n``, after the wire it
drives, so the first stage formed a group of its own, and that group came
last in chain 4 (design review C36). The three-stage synchronizer of
top-route-l had the same naming, with its first two stages grouped, and
its chains ended elsewhere. Neither a stitch that groups stages by their
connections, which needs a new top placement, nor an ECO on the routed top
that ends chain 4 on another flop has been run. The item stands in the
pending list.

Every other check passed: setup +17.3 ps at SS, hold +2.6 ps at FF, port
register skew 44.7 ps (limit 45.2 ps, against 21.0 ps in top-signoff-l,
not looked into), register clock slew 50.6 ps at TT, IR drop 1.01%,
215.55 mW on the workload, DRC, LVS, equivalence and every gate-level run.
The mutant run caught 96.7% of all and 100% of control mutants; the
``scan_mode`` mutant of the port reset that survived an earlier mutant run
on 56892de was caught by reset_edges. The top's rows of
runs/signoff.csv come from this run.

The own checks on both levels (``make own-checks THREADS=3``, 1,951 s)
passed every item, the top's spare share at 1.94% among them.
