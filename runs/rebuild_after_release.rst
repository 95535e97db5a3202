Rebuilds after release 1.0
==========================

Two commits after release 1.0 change scripts of the flow without changing
the layouts. Commit 4a90615 reads the constraints again after the SPEF in
the route, ECO and final stages (design review C14), and a0eb96e writes the
GDS without dates (design review C15). Run rebuild-i rebuilt 4a90615 from a
clean checkout, and run rebuild-j took a copy of rebuild-i's build folder to
a0eb96e, so only the GDS and the checks ran again.

Run rebuild-i: stage reports on the parasitics
----------------------------------------------

The SDC sets the port budgets against the mean clock arrival at the
registers, and the helper picks its reference pin from the arrivals as the
SDC is read. The stages had read the SDC when the database was opened, with
the clocks still ideal and no SPEF read, so their reports counted the port
budgets from another pin than the sign-off. In top-route-h and release-1.0
the top's final stage read -5.6 ps on the input path from ``est_last`` that
the sign-off read at +13.5 ps.

The route, ECO and final stages now read the SDC again once the SPEF is read
and the clocks are propagated, and the ECO decides whether to repair on that
reading. Before the commit, the same databases of release-1.0 were timed both
ways: the ECO's decision came out the same at both levels (the top's first
pass reads -53.6 ps at SS either way, the tile's routed database +4.4 ps
setup and +2.0 ps hold).

A clean checkout of 4a90615, beside the locked limits and with an empty
``build/``, ran ``make signoff THREADS=8 SIGNOFF_JOBS=14`` from 00:15 to
03:50 (3 h 35 min, exit 0): 2 h 31 min of build, 11 min of tile sign-off,
32 min of top sign-off and 21 min of own checks.

The top's stage reports, in ps at SS (setup WNS and TNS at SS, then hold WNS
at FF):

==========================  ========================  ========================
Stage                       release-1.0               rebuild-i
==========================  ========================  ========================
detailed route              -7.3 / -10.3, -15.6       -3.0 / -3.0, -15.6
ECO pass 1, routed again    -53.6 / -388.9, +2.5      -53.6 / -370.4, +2.5
ECO pass 2, routed again    -5.6 / -5.6, +0.6         +16.2 / 0, +0.6
final                       -5.6 / -5.6, +0.6         +16.2 / 0, +0.6
sign-off                    +13.5 / 0, +0.6           +13.5 / 0, +0.6
==========================  ========================  ========================

The 2.7 ps left between the final stage and the sign-off are the two
extractions: the stage times the flow's SPEF, and the sign-off its own. The
tile's reports were the same as in release-1.0 at every stage (+4.4 ps at
SS, +2.0 ps hold at FF).

The layouts are those of release-1.0. Compared with ``cmp``, the final
netlists and DEF files of both levels are equal, as are the tile's databases
from floorplan to final and the six Liberty views and the LEF. The top's
databases up to the clock tree are equal, and from global route on they
differ in a few bytes each with the same figures in every stage's log, as
between release-1.0 and rebuild-h. Both sign-off runs ended as in
release-1.0, with every figure in their reports equal except the RTL
simulation time::

    SIGNOFF PASS sqrd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS sqrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed with the figures of release-1.0, among them::

    clock-tree: pass  ss tile clock pins skew 12.2 ps is at most 20 ps
    flat-timing: ff: 6230 pin checks compared, 8 of them on their worst paths, 282 without a path in either view, largest difference +10.0 ps (setup at u_tile3/res_data[108])

Run rebuild-j: GDS without dates
--------------------------------

The GDS files of rebuild-i had other SHA-256 digests than those of
release-1.0 although the layouts were equal. Compared byte for byte, they
differed in 1,560 bytes (tile) and 1,792 bytes (top), all in the dates of the
library and cell headers. The GDS writer now leaves the dates out. Each
level's GDS, written a second time from the same DEF outside the run, gave
the same digest as in the run.

A copy of rebuild-i's build folder under a clean checkout of a0eb96e ran
``make signoff THREADS=8 SIGNOFF_JOBS=14``. The stage digests found only the
two GDS stages changed, so the flow wrote both GDS files again and ran the
sign-off and the own checks, from 03:54 to 05:02 (exit 0): under a minute
for both GDS files, 12 min of tile sign-off, 33 min of top sign-off and
21 min of own checks. Both sign-off runs ended as before, with every figure
in their reports equal to rebuild-i's except the RTL simulation time::

    SIGNOFF PASS sqrd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS sqrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed with the same figures as in rebuild-i. The digests
of its GDS files:

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``build/sqrd_tile/6_final.gds``    0ab3d2d306d53d5a03bcefc0b6fabeaf35f0fdf8ba206a6925a20c50afabdcec
``build/sqrd_top/6_final.gds``     b50ffdffb5cfd7a2b76980fb69df50fe84fe703854c7744e52ae289e0b152fc0
=================================  ================================================================

Not run
-------

No clean checkout of a0eb96e was built, since its only change from 4a90615
is the GDS writer. ``make record`` was not run in either rebuild, because
the figures equal the recorded ones.
