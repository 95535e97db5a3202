Top of release 1.2 (top-route-l)
================================

Run top-route-l built the top of release 1.2 stage by stage at 8 threads,
on the views of tile-route-i, in the build folder that holds that tile. It
is the first top with spare cells, with the result region and scan ports of
e6c7b59 and 134e832, and without the timing ECO passes. The first stages
ran with the flow of 3b96e72; the second swap stage was added while the
repairs ran (see below).

Stages
------

=============================  ==============  ==============  =============  ========
Stage                          Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Time (s)
=============================  ==============  ==============  =============  ========
placed, 277 spares             +63.5           0               +1.2           30
clock tree, repaired           +9.7            0               +8.5           107
global route, repaired         +2.0            0               +10.1          112
detailed route                 -6.4            -6.4            +0.3           1,895
swap                           +12.1           0               -50.2          41
slew, 86 buffers, routed       -10.6           -10.6           -35.0          36 + 1,526
hold, 14 buffers, routed       -10.7           -10.7           +3.6           58 + 1,353
=============================  ==============  ==============  =============  ========

Global routing ended with 0 overflows (M2 at 23.0%, M4 at 17.1% and M6 at
6.1% of capacity). The placement put 25 spare groups on a 16 by 4 grid
(53.0 um by 52.9 um), with every logic cell within 52.8 um of a group's
place, and 2 spare flops on ``HCLK``. The floorplan check of the placed top
passed every item.

Hold at FF is the stage's own report, which after the route includes the
``rst_n`` input into the reset synchronizer. The swap stage reached
+12.1 ps of setup but could not lift that hold miss, which the hold stage
then buffered in four rounds::

    hold: round 0, u_reset_sync.u_sync.sync_stage[0]$_DFF_P_/D at -35.0 ps takes hold_buffer_0 at 434.79 212.35 um
    hold: round 3, u_reset_sync.u_sync.sync_stage[0]$_DFF_P_/D at -1.9 ps takes hold_buffer_13 at 434.79 212.35 um

Slew buffers on a long path
---------------------------

The routed top had 152 pins over their slew or capacitance limit, and 119
were left after the swap stage's threshold swaps. The slew stage found 313
pins over 300 ps and buffered them with 86 buffers. One of them landed on
the long wire from ``u_tile6/res_last`` to ``credit_return[6]``, the path
that limited setup in top-plan-e as well, and the routed result read::

     1   32.2   15.8   23.5 1129.0 ^ place3803/Y (BUFx6f_ASAP7_75t_SL)
     1    1.3   20.0  150.6 1279.6 ^ slew_buffer_709002/Y (BUFx6f_ASAP7_75t_L)
                                    -10.6   slack (VIOLATED)

A second swap stage after the second slew pass, with no routing, is there
to win that back (commit 7b614b7). It has not run on this
top.

Long nets with one load
-----------------------

After the hold stage 22 pins were still over their limits, and the second
slew pass found 42 pins over 300 ps. Each is the only load of a net about
140 um long, from a ``BUFx2`` placed east of the result region to an AND2
input inside it (``net4901``: driver ``place4902`` at x = 612.3 um, load
``_11282_/B`` at x = 464.9 um). The stage puts its buffer at the centre of
the loads over the limit, which for one load is beside the load, so the
long wire stays as it was::

    slew: net4901 takes slew_buffer_0 for 1 loads at 464.94 188.19 um

The slew stage now takes ``ECO_SLEW_PLACE``: ``midway`` (the top) puts the
buffer halfway between the net's driver and the centre of its loads over
the limit, and ``loads`` (the tile) keeps it at the loads. On the hold
stage's database the midway rule placed the 42 buffers at x = 530 to
542 um.

The top was then run again from its first slew stage with the midway rule
(commit b6d457d, tile stages kept by ``make -o``). The first slew pass
again buffered 313 pins with 86 buffers, and routed (1,857 s) it read:

=============================  ==============  ==============  ===================
Slew pass routed               Setup WNS (ps)  Setup TNS (ps)  Pins over the limits
=============================  ==============  ==============  ===================
buffers at the loads           -10.6           -10.6           22
buffers midway                 +12.9           0               2
=============================  ==============  ==============  ===================

Last repair stages
------------------

The rerun went on through the hold stage (14 buffers, four of them in a
row on ``rst_n``), the second slew pass and the second swap stage, and
three more faults of the new chain showed up, each fixed before the next
rerun:

* The second swap stage wrote its database as ``5_5_swap.odb``, over the
  first swap stage's, and the clock slew stage stopped on ORD-0007
  (design review C32, fixed in 0454a92).
* The clock slew stage put a buffer on three ``chain_data`` clock pins at
  58.2 to 58.9 ps and one on six ``u_feed.credit`` and spare flop pins at
  62.0 to 63.0 ps. It judged hold at FF at +3.4 ps with the new clock nets
  unwired, and read -3.4 ps once routed, at ``chain_data[121]/SI``. A hold
  stage now follows it (C33, 8634f4c), and took the final top to +17.6 ps
  at SS and +3.1 ps at FF with three buffers.
* The sign-off of that top (``--record``, stopped before its DRC) failed
  structure, equivalence (29 registers), every gate-level run and the
  workload behind power and IR drop. The first slew pass had given
  ``insert_buffer`` the driver of ``_00246_`` among the pins over the
  limit, which moved the driver onto the buffer's new net and left
  ``_00246_`` undriven (C35, fixed in 7a1dcdd). Every other group of that
  run passed: timing slack at every corner and mode, electrical, clocks,
  crossings, grid, placement, routing, LVS, macros, bench, coverage and
  mutants.

==============================  ==============  =============  ========================
Stage                           Setup WNS (ps)  Hold WNS (ps)  Time (s)
==============================  ==============  =============  ========================
hold, 14 buffers, routed        +12.5           +3.3           70 + 1,568
slew, second pass, routed       +12.8           +3.4           48 + 1,553
swap, second stage              +12.8           +3.4           43
clock slew, 2 buffers, routed   +16.1           -3.4           50 + 1,720
hold, 3 buffers, routed         +17.6           +3.1           53 + 1,603
final                           +17.6           +3.1           78
==============================  ==============  =============  ========================

Setup is at SS and hold at FF, from each stage's own report. These stages
ran on the first slew pass with the driver fault, so they are not the
final top.

The top was then run again from its first swap stage with the fixed slew
stage (commit 7a1dcdd, tile stages kept by ``make -o``). The swap stage
gave the same +12.1 ps and -50.2 ps as before, and the first slew pass
left one driver pin over the limit to its loads' buffer.

=============================  ==============  =============  ====================  ==========
Stage, last rerun              Setup WNS (ps)  Hold WNS (ps)  Pins over the limits  Time (s)
=============================  ==============  =============  ====================  ==========
swap                           +12.1           -50.2          119                   58
slew, routed                   +12.9           -39.2          2                     36 + 1,477
hold, 14 buffers, routed       +12.5           +3.6           2                     43 + 1,173
slew, second pass, routed      +12.8           +3.7           0                     30 + 1,213
swap, second stage             +12.8           +3.7           0                     29
clock slew, 2 buffers, routed  +16.0           -3.4           0                     37 + 1,175
hold, 3 buffers, routed        +17.5           +3.1           0                     33 + 1,157
final                          +17.5           +3.1           0                     56
=============================  ==============  =============  ====================  ==========

This rerun ran alone on the machine, which is why its routes took 19 to 25
minutes against 26 to 29 before. Each routed repair still spends most of
its time in the router's first pass over the whole top, for 4 to 172 nets.
The hold stage again took four buffers in a row on ``rst_n`` into the
reset synchronizer. The second swap stage found nothing to swap, and the
clock slew and last hold stages repeated the earlier rerun's buffers and
figures to within 0.1 ps. The final top has 13,567 cells, 277 of them
spares, and its spare map equals the one of the first placement after the
clock tree, since no later stage moves a spare.

Sign-off
--------

``signoff run signoff/sqrd_top.toml --record`` on the final top
(top-signoff-l, 1,995 s at 12 jobs) ended::

    SIGNOFF PASS sqrd_top: 30 passed; not applicable: frozen, antenna, faults, record

It read +16.3 ps of setup at SS, +2.6 ps of hold at FF, 21.0 ps of port
register skew, 45.7 ps of register clock slew at TT and 0.78% (VDD) and
1.01% (VSS) of IR drop, with 215.62 mW on the workload. Its figures are the
top's rows of runs/signoff.csv. The own spare check fails on this top at
2.04% of its cells (design review C34); every other own check passes.
