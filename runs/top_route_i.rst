Top on the smaller tile
=======================

Run top-route-i took the top through the release 1.0 flow at 8 threads on
the tile of tile-route-f, 86.94 um by 173.88 um. The floorplan script finds
the tiles and SRAMs by query and sizes the die from them::

    floorplan: 8 tiles of 86.94 x 173.88 um, 8 SRAMs of 16.72 x 84.00 um
    floorplan: die 845.86 x 213.84 um, tile pitch 88.992 um (channel 2.052 um)

The die is 180,879 um2, against release 1.0's 880.42 um by 222.48 um
(195,876 um2). The SRAM columns keep their two macros each, now 6.72 um
apart, and the upper SRAM of each column ends 0.84 um above the tile row,
inside the north strip. Pins keep their edges, layers and order.

Stages
------

Placement, the clock tree and global routing read much as in release 1.0.
The tree put the tile clock pins at 277.4 ps and the top's registers at
536.4 to 570.1 ps at SS after padding. Hold repair at the tree stopped at
-22.5 ps at FF on scan paths between top registers, with 9 buffers
(RSZ-0064), and the global route stage's repair took hold to +10.1 ps with
0 overflow.

As in release 1.0, the first ECO pass made setup worse once it routed
everything again::

    eco: ss setup WNS -144.3 ps, TNS -6807.4 ps, hold WNS 7.6 ps, TNS 0.0 ps

The worst path is the compute reset's fan-out from
``u_reset_sync.synced_n`` through a chain of repair buffers to the enable
of a clock gate, where two ``BUFx2`` drive long wires with 171 and 174 ps
slews. The second pass resized that chain and left -34.8 ps at SS and
-8.1 ps at FF. The swap stage then made the tile clock pins 14.1 ps apart
(from 24.0 ps), swapped two inverters on the worst setup path to L, and,
with its new hold step (run record "Tile closure with the shared vectoring
pipeline"), three flops that launch the worst hold paths to R::

    swap: clock pins sqrd_tile/clk 24.0 ps apart at ss, derated
    swap: clock pins 14.1 ps apart at ss, derated
    swap: _10371_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L on the worst setup path at -34.8 ps
    swap: _10254_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L on the worst setup path at -16.2 ps
    swap: u_merge.waiting\[7\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R on the worst hold path at -8.1 ps
    swap: sram_write_data\[33\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R on the worst hold path at 0.4 ps
    swap: u_merge.skid_last$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R on the worst hold path at 0.8 ps
    swap: worst setup at ss 4.6 ps, worst hold 2.5 ps

Tile views during the run
-------------------------

The top was placed, given its tree, routed and repaired in the first ECO
pass on the views of tile-route-f. While that pass routed, the tile of
tile-route-g replaced it in the build, so the second ECO pass, the swap
stage, the final stage, the GDS and the sign-off read tile-route-g's views
and layout. The two differ in the late views only in the clock pin's
insertion attribute and the shift arcs of two scan chains, and in the
early views by the result port's clock-to-output, later by up to 14.7 ps
(run record "Tile closure with the shared vectoring pipeline"). A build
from the committed files places the top on tile-route-g's views from the
start, which this run does not show. Because the flow's make rules date the
top's floorplan against the tile views, the newer tile files would have
started the top again from its floorplan. Before the swap stage ran a second
time, with its hold step, the top's stage files were given new dates, so
that only the swap, final and GDS stages ran again.

Sign-off
--------

The sign-off run on the final databases with ``--record`` (run
top-signoff-i) ended::

    SIGNOFF FAIL sqrd_top (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults, record

Setup was +3.6 ps at SS and hold +3.0 ps at FF, port register skew 39.5 ps
at SS, register clock slew 46.6 ps at TT, IR drop 0.97%, and 216.29 mW on
the workload at TT with each tile at its own run's 19.93 mW. DRC found no
violation, and the routing, LVS, crossings, mutant and coverage checks
passed. Every gate-level simulation failed in its first cycles on the
shared vectoring pipeline's assertion on its entry rule, because the top
runs the tiles as RTL from random starts and the assertion fired before the
tile's reset had cleared the valid bits (design review C17). With the
assertion removed, the same check passed 20 of 20 (run gatesim-fix). No
whole run has been made on that RTL.
