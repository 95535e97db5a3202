Incremental ECO route on tile-route-h
=====================================

Run tile-eco-a ran the two timing ECO passes of commit 5e8f58c on
tile-route-h's routed database, with ``make THREADS=4
build/sqrd_tile/5_4_eco.odb``. In that flow an ECO pass unwires only the nets
on added or resized cells and the nets whose pins changed, and routes them
between ``global_route -start_incremental`` and ``-end_incremental`` and a
detailed route in a session of its own. Before it, each pass destroyed every
signal net's wire and routed the whole tile again.

First pass
----------

==================================  ==============  ==============  =============
Step                                Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)
==================================  ==============  ==============  =============
detailed route (5_2_route)          -20.6           -294.6          +2.3
repair, own estimate                -1.3            -1.3            +10.0
after the incremental route         -69.6           -5,749.8        +9.3
tile-route-h, after full reroute    -64.8           -4,516.8        +1.6
==================================  ==============  ==============  =============

Setup is at SS and hold at FF. The repair added 340 cells, resized 117 and
took 315 s. Its route had 1,070 nets to route (730 of them unwired, the rest
new), and ended with 0 violations and no net without a wire.

The first route session stopped after 871 s, 40% into the router's first
iteration::

    [ERROR DRT-1231] Pin wrf.slot\[0\].row\[3\].word\[12\].value\[9\]$_DFF_P_/SE does not have access point

The second session unwired the four nets on that flop
(``scan_enable_bank_0_3_leaf_17_net``, ``_07604_``, ``_05155_`` and
``wrf.slot[0].row[3].bank_data[9]``), gave them new guides and routed cleanly
in 2,466 s. The pass took 61 min at 4 threads, against about 33 min at 8
threads for a full reroute in tile-route-h.

Cause of the setup loss
-----------------------

Routing only the touched nets lost as much setup as the full reroute did, so
the loss is not in the nets that were routed again without need. The worst
path after the route ends at the repair's own worst endpoint
(``npv.norm[1][135]``) through the same cells after its first buffer, and its
nets carry more load after the route than in the repair's estimate
(``_81823_/Y`` 1.6 fF in the estimate, 2.7 fF routed).

The routed result was timed again with the touched nets' parasitics taken out
of its SPEF:

=====================================  ==============  ==============
Parasitics of the 1,070 touched nets   Setup WNS (ps)  Setup TNS (ps)
=====================================  ==============  ==============
extracted (5_3_eco.spef)               -69.6           -5,749.8
none, pins only                        +7.8            0
=====================================  ==============  ==============

The repair therefore judges every net that it changes without wire, and the
68 ps between its estimate and the routed result is that wire.
``est::set_parasitics_src placement`` after ``read_spef`` keeps the extracted
figures of the other nets, but it was not carried through a route.

Second pass
-----------

The second pass stopped in ``repair_timing -setup``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'npv.ready_select\[6\]$_DFF_P_/QN' and net '_03411_' at grid (54435, 166725): found route to 1 pins, expected 3

The first pass had given this net a clone buffer. In scratch sessions on the
same database the error came back with ``global_route -allow_congestion``
run before the repair and with ``repair_timing -skip_buffer_removal``, and
with ``grt::clear_route_guides`` before the repair the resizer crashed (signal 11 in ``Resizer::stitchTrees`` under ``UnbufferMove``).

Outcome
-------

Neither form of the pass gains anything: routed in full (tile-route-h) or
only on the touched nets (tile-eco-a), the first pass ends 44 to 49 ps below
the routed database that it started from. Both timing passes were therefore
dropped at both levels (commit 801e2ba). The routed database goes straight
to the swap stage, which changes only thresholds and routes nothing, and
then to the stages that buffer slew and hold misses (and register clock
slew at the top). Each of those judges only a few new nets without wire,
and routes only the nets that it touched, with the DRT-1231 retry above.
The swap stage reads the constraints again after its SPEF.

Open
----

* The repair's estimate of the nets that it makes is still without wire in
  the slew, hold and clock slew stages. Each adds few cells, so the error
  is small, and each stage's log gives its estimate beside the routed
  figure.
* The DRT-1231 retry was exercised once, on the case above. Its bound of
  five retries was checked in a scratch session with the router replaced by
  a stub that raised DRT-1231.
