Wire RC correlation on the routed tile
======================================

Run rc-corr-c compares the wire estimates of the flow with the routed wires
of the tile on the data of tile-route-c. In that run the worst setup slack at
SS went from -66.8 ps at global route to -104.1 ps once routed, and the
question was whether the estimates or the router caused the drop. Placement
(tile-place-d, ideal clocks) had shown +20.5 ps.

Method
------

``5_2_route.odb`` of tile-route-c holds both the global route guides and
the detailed wires, so every estimate is made on that one database and no
endpoints need matching across netlists. The global route estimate on its
guides gives -66.84 ps, the figure of the global route stage itself, so the
guides are those the stage timed. The routed figures come from
``5_2_route.spef``, which the route stage extracted with the kit's rules.

The 400 worst setup endpoints at SS on the routed SPEF are taken, one path
to each. The first 200 (routed slack -104.1 to -17.6 ps) are used for the
fit and for the figures below. The next 200 only check the fit. For every
estimate, the worst path to each endpoint is timed again, and its error is
the estimated slack minus the routed slack, so a positive error is an
optimistic estimate.

The layer values are fitted by least squares on the slack errors of the 200
endpoints. Each capacitance and resistance of M2 to M5 gets a factor on the
platform's value, and two Gauss-Newton rounds are made from factors of one,
with slack sensitivities from a 20 % step on each factor. The signal wire values of the placement estimate are
fitted the same way. Per-net capacitance and resistance are compared as
totals per net, read from the routed SPEF and from the SPEF that
``estimate_parasitics -spef_file`` writes. The SPEF carries no layer per
element, so per-layer values can't be read from it. For a per-layer view,
the capacitance of every net was also fitted to the estimator's own length on
each layer, found by putting a unit capacitance on one layer at a time.
The 483 drivers that the routed SPEF leaves unannotated are all dummy loads
of the tree builder (``clkload*``), whose outputs drive no net.

You can rerun it from the repository with::

    REFERENCE=<tile-route-c results> TABLE=<output file> \
        openroad -no_init -no_splash -threads 2 -exit scripts/rc_correlation.tcl

It takes about 10 minutes and writes the three tables below, and it stops
on a missing input, on an endpoint without a path, and on per-net totals that
miss more than 1 % of the nets.

Results
-------

The tables were written by ``scripts/rc_correlation.tcl`` in run rc-corr-c.
The errors are in ps. The launch and capture columns are the mean errors of
the launch clock arrival and of the required time, which carries the capture
clock.

.. Written by scripts/rc_correlation.tcl on 5_2_route.odb and 5_2_route.spef.

=============================  ==========  ====  ===========  ============  ============  =============  ==========  ==================  ======
Estimate                       Mean error  RMS   Worst error  Within 10 ps  Launch clock  Capture clock  Check mean  Check within 10 ps  WNS
=============================  ==========  ====  ===========  ============  ============  =============  ==========  ==================  ======
placement, platform values     50.3        55.3  +148.8       0 of 200      +23.5         +39.5          33.8        5 of 200            -15.7
placement, clock wires on M5   49.0        54.6  +147.2       0 of 200      +2.6          +17.5          32.3        4 of 200            0.2
placement, wire RC file        3.1         13.7  +57.8        120 of 200    +51.4         +42.9          -0.6        143 of 200          -87.4
global route, platform values  3.5         18.3  +48.6        70 of 200     +22.4         +26.8          -5.8        51 of 200           -66.8
global route, wire RC file     -0.9        6.4   +21.6        169 of 200    +32.1         +35.7          -2.2        183 of 200          -106.6
=============================  ==========  ====  ===========  ============  ============  =============  ==========  ==================  ======

Routed slack on the 200 worst endpoints: -104.1 to -17.6 ps. WNS in ps.

=======================  =====================  =====  =======  ==========  =======  ============
Nets                     Global route estimate  Count  C ratio  C RMS (fF)  R ratio  R RMS (kOhm)
=======================  =====================  =====  =======  ==========  =======  ============
every net                platform values        64671  1.181    0.71        1.225    0.229
every net                wire RC file           64671  1.076    0.49        1.325    0.275
nets on the worst paths  platform values        537    0.995    0.59        1.083    0.100
nets on the worst paths  wire RC file           537    0.984    0.50        1.233    0.212
=======================  =====================  =====  =======  ==========  =======  ============

============  ===========  ==========  =========  ========  ======  ==========  ========  =======
Layer         Length (um)  C platform  C net fit  C factor  C file  R platform  R factor  R file
============  ===========  ==========  =========  ========  ======  ==========  ========  =======
M2            169598       0.1845      0.0663     0.684     0.1262  0.04623     1.010     0.04669
M3            134406       0.1540      0.1953     1.046     0.1610  0.03633     1.233     0.04479
M4            86838        0.1894      0.2096     1.128     0.2137  0.02031     1.414     0.02872
M5            55717        0.1716      0.1741     0.988     0.1695  0.01930     1.263     0.02438
signal wires  -            0.1733      -          1.174     0.2035  0.03232     1.501     0.04851
clock wires   -            0.1445      -          -         0.1445  0.05140     -         0.05140
============  ===========  ==========  =========  ========  ======  ==========  ========  =======

Length is the estimator's over every net. C in fF/um, R in kOhm/um.

The drop from global route to routed is in the estimate, not in the router.
On the same guides the worst endpoint reads -66.8 ps estimated and -104.1 ps
routed, an error of +37.3 ps, while the launch and capture clocks differ by
+24.4 and +15.6 ps.

With the platform's values the global route estimate is right on average
(+3.5 ps) but scattered (RMS 18.3 ps, 70 of 200 within 10 ps). It has 18 %
too much capacitance over every net, yet on the nets of the worst paths its
capacitance is about right. Along those paths its cell delays come out
10.0 ps slower and its wire delays 9.2 ps faster than routed on average. With
``flow/wire_rc.tcl`` the errors are -0.9 ps on average, RMS 6.4 ps and
169 of 200 within 10 ps, and 183 of the 200 check endpoints are within
10 ps. The worst error left is +21.6 ps. The estimated WNS becomes -106.6 ps
against -104.1 ps routed.

The low M2 capacitance is a fitting value, not a wire property. The estimator
counts 169,598 um of M2, against 94,700 um in the guides and 81,850 um of
routed M2, while its M3 to M5 lengths match the guides. The router also moves
wire from M2 up to M3 and M4, which the higher M3 and M4 values take up. The
net fit, which matches the capacitance of every net rather than the slack,
would take M2 down to 0.066 fF/um. It is dominated by the many short nets.
A trial in rc-corr-c with the net fits of both capacitance and resistance
gave a mean error of +17.2 ps and 55 of 200 within 10 ps.

The placement estimate scatters whatever single wire value it is given,
because its Steiner trees do not follow the routed topology. Its mean error
is +50.3 ps with the platform's values. With the fitted signal values it is
+3.1 ps, but with an RMS of 13.7 ps, 120 of 200 within 10 ps, a worst error
of +57.8 ps and the clock 51.4 ps late at launch.

Clock
-----

Every global route estimate puts the clock later than the routed one, by
+22.4 ps at launch and +26.8 ps at capture with the platform's values and
+32.1 and +35.7 ps with the file. The difference between launch and capture,
which is what reaches the slack, stays within 5 ps on average. Most of the
offset is in one net: the clock port net ``clk`` runs 96 um on M5, driven by
the port's driving cell (BUFx2), and its routed capacitance is 12.2 fF
(0.127 fF/um, a lone trunk with little coupling) against 16.7 fF estimated.
On the worst path, with the platform's values, it gives 71.1 ps against
56.1 ps routed, 15 of the 24.4 ps of launch error. No layer value can fix one net's coupling, and a trial in
rc-corr-c that weighted the launch arrival as well brought the launch error
to +3.5 ps but left 157 of 200 slacks within 10 ps and needed 0.55 of the
platform's M5 resistance, so it was not taken.

The clock tree stage estimates clock wires with the M5 values
(``set_wire_rc -clock -layer M5``). On the routed netlist that setting gives
+2.6 ps at launch and +17.5 ps at capture, the closest absolute latency of
all the estimates but 15 ps apart. Fitted on slack alone, the clock wire
values of the placement estimate moved launch and capture together, to
+116.4 and +103.9 ps in the first pass of rc-corr-c, so the file leaves them
at the platform's values. Even so, the fitted signal values add about 28 ps
of launch latency to the placement estimate, presumably because some nets
of the tree are estimated as signal wires there. This was not traced.

Using the file
--------------

``flow/wire_rc.tcl`` is meant to be sourced right after
``source $::env(FLOW_DIR)/open.tcl`` in ``flow/global_route.tcl`` and in
``flow/eco.tcl``, since ``open.tcl`` ends by sourcing the platform's
``setRC.tcl``. Both scripts also run for the top, and the values were fitted
on the tile's M2 to M5 only, so it should be sourced for ``sqrd_tile`` alone,
for example under a setting in ``TILE_ROUTE_SETTINGS``. The stamps of
``5_1_grt`` and of the ECO stages need the file in their lists, so that a
change of values reruns them. In the ECO session the file matters only for
the nets that the resizer changes, since the others are timed on the SPEF.

Tool lines
----------

From the global route and route stages of tile-route-c::

    global route: ss setup WNS -66.8 ps, TNS -11968.8 ps, hold WNS 18.8 ps, TNS 0.0 ps
    global route: ss clock clk latency 243.6 to 336.8 ps, spread 93.2 ps
    route: ss setup WNS -104.1 ps, TNS -7931.4 ps, hold WNS 12.9 ps, TNS 0.0 ps
    route: ss clock clk latency 217.7 to 317.0 ps, spread 99.3 ps

From rc-corr-c::

    Found 483 unannotated drivers.
    rc correlation: routed slack -104.1 to -17.6 ps on the 200 worst endpoints, 537 nets on them
    rc correlation: 64671 nets in the routed SPEF
    rc correlation: M2 169598 um in the estimate, per-net capacitance fit 0.0663 fF/um
    rc correlation: M3 134406 um in the estimate, per-net capacitance fit 0.1953 fF/um
    rc correlation: M4 86838 um in the estimate, per-net capacitance fit 0.2096 fF/um
    rc correlation: M5 55717 um in the estimate, per-net capacitance fit 0.1741 fF/um
    rc correlation: -global_routing fit round 1: cM2=0.684, cM3=1.046, cM4=1.128, cM5=0.988, rM2=1.010, rM3=1.233, rM4=1.414, rM5=1.263
    rc correlation: -placement fit round 1: csignal=1.174, rsignal=1.501

From ``report_wire_length -global_route -detailed_route -summary`` on
``5_2_route.odb`` in rc-corr-c::

    [INFO GRT-0278] Global route wire length by layer:
    M2      94699.80um    25%
    M3      132478.26um    35%
    M4      86741.46um    23%
    M5      55666.20um    15%
    [INFO GRT-0279] Detailed route wire length by layer:
    M2      81849.54um    21%
    M3      140640.00um    37%
    M4      100229.26um    26%
    M5      55505.23um    14%

Not checked
-----------

- Only SS setup was fitted and judged. FF, TT and hold were not looked at.
- No stage was rerun with the file, so its effect on the global route and
  ECO repairs is not known.
- The fit and the check endpoints come from one route of one design, and
  most of them share a few logic cones, so the check set is not independent.
- The top (M2 to M7, other pin density) was not fitted.
- Vias and M1 keep the platform's values. A sensitivity trial in rc-corr-c
  showed no slack change from the M1 resistance.
- Per-net resistance is compared as the sum of a net's resistors, not per
  sink. The fitted file raises it from 1.08 to 1.23 times the routed sum on
  the nets of the worst paths while the slack errors shrink, so the totals
  are a poor guide to the delays.
- The routed SPEF is the flow's own extraction with the kit's rules. It was
  not compared with any other extraction.
