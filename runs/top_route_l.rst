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

State
-----

When this record was written the rerun was in its hold stage, and the top
was not final. A build from the committed flow runs the tile's slew stages
again with an unchanged rule (their script changed, so their stamps did).
The top has not been signed off.
