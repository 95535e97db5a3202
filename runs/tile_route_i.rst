Tile with spare cells (tile-route-i)
====================================

Run tile-route-i built the tile of release 1.2 stage by stage in one build
folder, from the synthesized netlist of tile-route-h (same RTL and synthesis
script, so the same 51,387 cells). It is the first tile with spare cell
groups, and the first whose routed database goes to the repair stages
without the two timing ECO passes. The stages from the clock tree on ran at
8 threads with the flow of commit 9a2b303. The floorplan, global placement
and detailed placement ran at 6 threads; global and detailed placement were
run again at 8 threads in a scratch folder and gave byte-identical
databases. Up to three other builds shared the 15 cores during the run, so
the stage times are longer than on a quiet machine.

Spares
------

The floorplan sizes the core for the scan netlist and the spares together::

    floorplan: scan netlist cell area 8387.3 um2
    floorplan: 28 spare groups (4 x 7), 76.7 um2
    floorplan: die 87.48 x 174.96 um, core 14743.3 um2, start utilization 57.4% with the spares

After global placement the spare stage put one group on each cell of a
4 by 7 grid (21.3 um by 24.7 um)::

    spares: every logic cell within 22.9 um of a group's place
    spares: 588 cells in 28 groups
    scan: chain 0 has 2722 flops

The 56 spare flops joined the four chains, 2,722 flops each against 2,708
in tile-route-h. On the placed tile, ``check-floorplan`` passed every item
(farthest logic cell 23.0 um from a group's centre, starting utilization
57.4%), and ``signoff run --only equiv,structure,crossings`` on the placed
database passed all three. The same distance check failed, as it should,
with a reach of 10 um.

Stages
------

Setup is at SS and hold at FF, as each stage's own report reads them.

============================  ==============  ==============  =============  ==========
Stage                         Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Time (s)
============================  ==============  ==============  =============  ==========
global placement              -73.3           -15,571.9       \-             409
placed                        -1.1            -2.5            -1.7           449
clock tree, repaired          -36.5           -2,280.4        +9.9           470
global route, repaired        -53.5           -6,689.5        +5.2           1,597
detailed route                -41.4           -1,418.5        +4.2           2,367
swap                          +3.7            0               +2.2           1,082
slew, 6 buffers, routed       +3.7            0               +2.2           98 + 1,129
hold, 1 buffer, routed        +3.7            0               +3.1           118 + 716
second slew, 1 buffer, routed +3.7            0               +3.1           97 + 1,083
final                         +3.7            0               +3.1           91
views, three corners at once  \-              \-              \-             307
============================  ==============  ==============  =============  ==========

Against tile-route-h, the tile comes out of detailed routing 20.8 ps worse
(-41.4 ps against -20.6 ps), already from the tree (-36.5 ps against
-21.5 ps). The swap stage closed it without the ECO passes: threshold swaps
on the clock cells of the worst paths, then three launching registers
(``npv.ready_select[3]``, ``[5]`` and ``[7]``) at SLVT::

    swap: worst setup path at -6.0 ps has no skew or data move left that raises it; launching registers join the moves
    swap: npv.ready_select\[7\]$_DFF_P_ to SDFHx1_ASAP7_75t_SL on the launch register of the worst setup path, from 2.3 to 3.7 ps
    swap: worst setup at ss 3.7 ps, worst hold 2.2 ps

Every repair that routes kept the setup of its own estimate after its
route and extraction, within 0.1 ps, since each adds one to six buffers
away from the worst paths.

Second slew pass
----------------

The first slew pass buffered 23 pins over 300 ps on six nets. Routing
``net4990`` again, whose driver kept 23 of its 28 loads, gave those loads a
longer wire, and 14 of them ended at up to 380.9 ps against the 320 ps
limit::

    _77198_/A2                            320.00  380.88  -60.88 (VIOLATED)

A second slew pass after the hold stage moved 15 of them to a buffer of
their own, and the final stage reads 0 slew, capacitance or fanout
violations. Each routed repair costs the router's whole first pass on the
tile, 12 to 19 minutes for 2 to 12 nets here, so the second pass is a
stage of its own only because the first cannot see its own reroute.

Sign-off
--------

``signoff run signoff/sqrd_tile.toml --record -j 6`` on the final database
(tile-signoff-i, 1,333 s) ended::

    SIGNOFF PASS sqrd_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

with setup +3.7 ps at SS, hold +3.0 ps at FF, port register skew 23.6 ps,
register clock slew 47.9 ps, IR drop 0.24% and 19.89 mW on the workload.
Equivalence passed with the 56 spare flops in the chains, the structure
check passed with the spare gates' open outputs, and the rebuilt views
(LEF, six Liberty views and the spare map) equal the committed ones. Its
figures are in runs/signoff.csv.

The spare check on the final database::

    spares: 588 spares in 28 groups, 61678 logic cells, 0.94% of the cells
    spares: pass  every spare lies within 8.0 um of its group's centre (farthest 5.2 um)
    spares: pass  every logic cell within 30 um of a group's centre (farthest 23.2 um)

The tree, repair and hold buffers raise the tile's cells from 52,804
placed to 62,266 final, so the spares' share falls from 1.11% to 0.94%.

Not run or not checked
----------------------

* The tile was not rebuilt from an empty build folder as one piece, and
  the own checks, which need a final top, were not run on it.
* The hold stage stopped once at its start, because the stage read a
  setting (``ECO_HOLD_ROUNDS``) that the make process, started before the
  setting was added, did not pass. It ran again from the same input.
