Result region's east edge
=========================

The top holds the merge's 1,032 result registers in a region of the north
strip, under the detector pins. Run top-route-j, on tile-route-h's views
taken before the tile's slew stage, stopped at global routing at the
region's east edge::

    M2             1376899        335465           24.36%             2 /  0 / 33
    M4             1299950        311763           23.98%             2 /  0 / 58
    M6             1683358        140608            8.35%             2 /  0 / 29
    Total         10363156       1061829           10.25%             6 /  0 / 120
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The 93 gcells of its congestion report lie at x = 460.0 to 472.5 um and
y = 173.9 to 213.7 um, 69 of them in the column at x = 461.1 um, 1.8 um
inside the region's east edge. Top-route-k, on the final views, routed on
the first pass but stopped on three overflows in the same column in its
second ECO pass. The runs below were built at 4 threads, the tile-route-h
views in ``build`` and top-route-j's views (copied from the release 1.1
build) in a second build folder.

Cause
-----

The detailed placer keeps cells that are not in the region's group out of
the region. In top-route-j's, top-plan-a's and top-plan-c's databases no
such cell stands in it but the 141 tap cells, so only the registers stood
in it, and they filled the lower half of its 80 x 25 um. Their logic stood
around it. The AND gates that load them sat outside the region, those of the four east
tiles at x = 512 to 577 um. The second level of the OR tree was drawn east
to x = 437 to 483 um, and the skid registers of the output buffer to
x = 500 to 573 um. The east tiles' registers were packed against the east
edge (x = 429 to 462 um, y = 187 to 201 um), so that both the words coming
in and the OR tree's wires going out crossed the edge in a band about
15 um tall. The clk scan chain is stitched after global placement, in y order
within each half of the die's clk registers, and it zig-zagged across the
same edge 466 times.

The congestion report names, for the gcells near the edge, 496 nets from an
AND gate to a result register, 393 from a result register, 101 inside the
OR tree and 113 from an inverter to a port buffer. In
top-route-j's database, 1,408 nets have pins on both sides of x = 461.4 um
in the north strip, and 1,274 in top-plan-a's, which routed with 21 extra
congestion iterations.

Fix
---

The region's group now takes the registers' fan-out up to the next
registers as well: the OR tree, the output buffer's muxes and its skid and
detector registers (922 cells more, found from the netlist at the
floorplan). The region is 80 x 18 um and stops 7 um below the north edge
(``RESULT_REGION_HEIGHT`` and ``RESULT_REGION_GAP``). With the region up to
the edge, the detector pins' buffers stood below it, the scan_en buffer of
the detector registers too, and 45 of their SE pins were left at up to
362 ps of slew after the global route's repair (run top-plan-c). In the band
they stand at y = 211.0 to 211.5 um, and the repair leaves none.

The tile chains' scan ports moved in the same change. ``scan_in[3:0]`` now
stand on the north edge straight above ``u_tile0``'s scan inputs and
``scan_out[3:0]`` above ``u_tile7``'s scan outputs, found by the tile pin on
each port's net. ``scan_in[5]`` and ``scan_out[5]`` stand beside the AHB
pins, where the register block is placed (chain 5 begins and ends at
x = 11.5 and 27.0 um in top-plan-a). Chain 4's ports stay with ``rst_n``,
``scan_en`` and ``scan_mode`` east of the detector pins.

Results
-------

Run top-plan-a is b94f50e on the final views, and top-plan-b the same on
top-route-j's views. Top-plan-b gave top-route-j's
figures up to the tree and was stopped in global routing, so its overflow is
top-route-j's. Runs top-plan-c and top-plan-d had the group and the pins
with the region at its old size and place. Top-plan-e and top-plan-f ran
the change before its comments were last edited, and e6c7b59 run again in
fresh build folders gave the same stage lines on both sets of views.
``make check-floorplan-top`` passed every check on both of those placed
databases.

==============================  ============  ============  ============  ============
Setup WNS / TNS at SS (ps)      top-plan-a    top-plan-b    top-plan-e    top-plan-f
==============================  ============  ============  ============  ============
Tile views                      final         top-route-j   final         top-route-j
global placement                -103.7 /      -189.7 /      -49.6 /       -118.4 /
                                -2,878.5      -12,933.7     -275.3        -2,225.4
placed                          +51.0 / 0     -24.7 /       +59.0 / 0     +54.3 / 0
                                              -47.9
clock tree, repaired            +2.0 / 0      -137.7 /      +3.4 / 0      +1.2 / 0
                                              -555.7
global route, before repair     -104.6 /      \-            -110.7 /      -95.2 /
                                -2,503.9                    -1,865.4      -5,733.7
global route, repaired          -0.1 / -0.1   \-            +0.3 / 0      +0.9 / 0
Hold WNS at FF, repaired        +10.0         \-            +9.7          +10.1
Overflow (M2, M4, M6)           0             120 (33,      0             0
                                              58, 29)
Extra congestion iterations     21            88            1             1
Global route wire length (um)   609,971       642,891       513,127       510,570
Nets across x = 461.4 um        1,274         1,408         626           628
Scan nets among them            387           466           114           116
Slew violations, repaired       4             \-            0             0
Global route stage (s)          616           \-            237           229
==============================  ============  ============  ============  ============

Top-plan-c and top-plan-d routed with 0 overflows and 1 extra iteration,
at 0.0 ps and +1.4 ps after repair, and left 45 and 33 slew violations on
the detector registers' SE pins. The nets across the edge are counted on
the clock tree stage's database from pin positions. Usage after the fix is
22.6% on M2, 18.6% on M4 and 6.6% on M6 (top-plan-e).

The scan paths that missed in top-route-j were read back on the tree
stage's databases, with the constraints read after the placement estimate
(which puts top-route-j's worst path at -171.1 ps against the stage's
-137.7 ps). ``scan_in[0]`` to ``u_tile0`` reads -171.1 ps on top-route-j's
database and +168.8 ps on top-plan-f's, and ``u_tile7`` to ``scan_out[0]``
+78.9 ps and +367.1 ps.

Layer adjustments
-----------------

Every route of the top now keeps 25% of each layer back, the ECO passes
included, and ``TOP_ECO2_ROUTE`` is gone. That set was the first pass's in
every run above, and with the fix it needed one extra iteration on both sets
of views. The second pass's lighter set on M2, M4 and M6 was taken for three
one-track overflows at the edge that no longer carries the crossing.

Detailed route
--------------

Top-plan-e went on to detailed routing (``make THREADS=4
build/sqrd_top/5_2_route.odb``), which took 3,543 s at 4 threads on a
machine shared with other builds. The router's violations fell from 5,900
after the first iteration to 815, 562, 67, 3, 3 and 0, and the stage read::

    route: 0 violations left by the router
    route: 0 antenna violations
    route: 0 signal nets without wires
    route: ss setup WNS -11.2 ps, TNS -21.6 ps, hold WNS 15.6 ps, TNS 0.0 ps
    route: ff setup WNS 234.9 ps, TNS 0.0 ps, hold WNS -8.4 ps, TNS -99.5 ps
    route: 95 slew, capacitance or fanout violations

The worst setup paths run from ``u_tile6`` and ``u_tile7`` to
``credit_return[6]`` and ``credit_return[7]``, and the worst hold paths from
the status counters into ``u_cdc_status``'s hold registers. Of the slew
violations, 41 are the SE pins of the feeder's skid registers, and the
worst, 407.9 ps, is the input of an AND gate in front of a result register of ``u_tile6``.
Top-route-k's detailed route read -4.5 ps at SS and +1.3 ps at FF. The wire
length is 485,201 um.

Not run
-------

The ECO passes, the swap, hold and clock slew stages, the final stage and
sign-off were not run on the fixed floorplan, so the single set of layer
adjustments has been checked only at global routing. Hold at FF was read
only as the stages print it. The pin positions in the hand-off notes are
release 1.0's and were not changed.
