Top with the mended top RTL (top-route-m)
=========================================

Run top-route-m built the top again from synthesis, at 8 threads, for the
top RTL of 6dcfdbe (design review T1 to T3). The tile is unchanged. The top
started on the tile's views as committed, and the tile was rebuilt beside
it from an empty build folder at 8 threads (run tile-route-j, below). Both
ran at once, so each route took longer than it did alone. Its first final
database failed sign-off on crossings, and stage 5_12_scan then mended the
scan chain that ended on the reset synchronizer's first stage (section Scan
chain ends).

The RTL change adds 15 registers to the top (the feeder's copy of the tone
count and mask, and the reset synchronizer's delay register) and takes one
synchronizer stage away. Synthesis gives 7,931 cells, and the scan swap 2,261
scan flip-flops.

Stages
------

===============================  ==============  ==============  =============  ===============
Stage                            Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Time (s)
===============================  ==============  ==============  =============  ===============
placed, 266 spares               +63.1           0               +0.3           80 + 33
clock tree, repaired             +9.6            0               +7.1           81
global route, repaired           +2.1            0               +10.0          149
detailed route                   -1.6            -1.6            -9.5           1,937
swap                             +18.7           0               -31.6          62
slew, 71 buffers, routed         +16.2           0               -34.5          53 + 2,131
hold, 21 buffers, routed         +16.7           0               +3.6           91 + 1,966
slew, second pass, routed        +16.6           0               +3.3           52 + 1,742
swap, second stage               +16.6           0               +3.3           34
clock slew, 3 buffers, routed    +17.7           0               -10.7          54 + 1,889
hold, 9 buffers, routed          +16.2           0               +3.1           60 + 1,698
final, first                     +16.2           0               +3.1           90
scan chain ends, 3 nets routed   +17.7           0               +3.2           29 + 1,784
final                            +17.7           0               +3.2           95
===============================  ==============  ==============  =============  ===============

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

Scan chain ends (stage 5_12_scan)
---------------------------------

The sign-off of the first final database failed crossings, because scan
chain 4 ended on the reset synchronizer's first stage (below, and design
review C36). Stage 5_12_scan of a80dcc2 (``flow/eco_scan.tcl``) then ran on
top-route-m's ``5_11_hold.odb``, at 8 threads with nothing beside it. It
traces chains 4 and 5 from their ``scan_in`` ports, finds a synchronizer's
first stages by their connections, and moves a first stage that ends a
chain to just ahead of its next stage::

    scan ends: chain 4 has 2157 flops and ends on u_reset_sync.u_sync.sync_stage\[0\]$_DFF_P_
    scan ends: 7 first stages of synchronizers in the chains
    scan ends: u_reset_sync.u_sync.sync_stage\[0\]$_DFF_P_ moved from the end of chain 4 to ahead of u_reset_sync.synced_n$_DFF_P_; nets _00184_ _02422_ _01662_
    scan ends: chain 4 now has 2157 flops and ends on u_merge.skid_valid$_SDFF_PN0_

Chain 4 was ``det_valid``, ``u_reset_sync.delayed_n``,
``u_reset_sync.synced_n``, ``u_merge.skid_valid``, the first stage and
``scan_out[4]``, and is now ``det_valid``, ``u_reset_sync.delayed_n``, the
first stage, ``u_reset_sync.synced_n``, ``u_merge.skid_valid`` and
``scan_out[4]``. The first stage's output drives the inverter into the
second stage's D and the second stage's SI, and nothing else. The
incremental route of the three changed nets took 1,784 s, almost all of it
in the router's first pass over the whole top, and left 0 violations and 0
unwired nets. The final stage read +17.7 ps at SS and +3.2 ps at FF, and
the GDS has the SHA-256 digest
``d4a9beca405aa9f6447c7381c82811106a862ae56ed8fd233da94f1d40a5d836``. The
spare map is unchanged.

The script was edited while the stage ran: a mode that only checked was
taken out, and the repair was left as it was. Its repair session,
run again twice with the committed script into a scratch folder, wrote a
placed database byte for byte the one that the route started from, so the
stage's stamp in the build folder was set to the committed script's digest
with its date kept.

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

The top's first run, ``signoff run signoff/sqrd_top.toml --record`` on
top-route-m's first final database (top-signoff-m, 2,949 s at 12 jobs, on
076fc3e), failed one check::

    FAIL  crossings    5 of 6 items passed, 135 s
            fail reset/rst_n: rst_n to u_reset_sync.u_sync.sync_stage[0]: stage 1 of 2 (u_reset_sync.u_sync.sync_stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[4], u_reset_sync.synced_n
    SIGNOFF FAIL sqrd_top (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, faults, record

In that netlist the first stage's output drove the inverter into the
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
its chains ended elsewhere. Stage 5_12_scan (above) mended the chain on the
routed database.

The second run, ``signoff run signoff/sqrd_top.toml --record`` on the
final database after stage 5_12_scan (top-signoff-n, 3,047 s at 12 jobs
beside the own checks, on a80dcc2 with the pending row of the crossings
item removed), passed
every check::

    PASS  crossings    6 of 6 items passed, 322 s
    SIGNOFF PASS sqrd_top: 30 passed; not applicable: frozen, antenna, faults, record

It read setup +17.3 ps at SS, hold +2.7 ps at FF, port register skew
44.9 ps (limit 45.2 ps), register clock slew 50.6 ps at TT, IR drop 1.01%,
215.55 mW on the workload, and passed DRC, LVS, equivalence, every
gate-level run and the mutant run (96.7% of all and 100% of control
mutants caught). The top's rows of runs/signoff.csv come from this run;
against top-signoff-m only the hold slack (+2.6 to +2.7 ps), the setup
slack (17.307 to 17.302 ps) and the wire length (8 um more) changed.

The port register skew is the spread of the port registers' clock
arrivals about their mean. Its latest register at SS,
``u_merge.packet_sent`` at 546.4 ps against a mean of 501.6 ps, is clocked
through ``clock_slew_buffer_0``, which the clock slew stage added on a leaf
net (read from the database of the last hold stage). In top-signoff-l, on
the old top RTL, the skew was 21.0 ps. With 0.3 ps left under the limit,
the skew was not worked on.

The own checks on both levels (``make own-checks THREADS=3``) passed every
item on the first final database (1,951 s), and again on the final
database after stage 5_12_scan, beside top-signoff-n, with the same
figures: the top's spare share at 1.94%, all six top chains shifting
(chain 4 with 2,157 flops) and flat timing within +8.0 ps at SS, -5.1 ps
at FF and -6.6 ps at TT.
