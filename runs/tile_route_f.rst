Tile closure with the shared vectoring pipeline
===============================================

Run tile-route-f took the tile of b29fcce, with one vectoring CORDIC
pipeline in the boundary unit, through the release 1.0 flow at 8 threads.
The floorplan step sized the outline from the scan netlist's 8,411.8 um2 of
cells to 86.94 um by 173.88 um (15,117 um2, against release 1.0's
91.26 um by 182.52 um and 16,657 um2), at 57.8% starting utilization.

Placement, tree and routing
---------------------------

The stages read much as in release 1.0. Placement gave +18.2 ps (release
1.0: +20.0 ps), global routing 0 overflow and +3.5 ps after repair, and
detailed routing 0 violations with -3.7 ps at SS and 10 pins over their slew
limit. The review had warned that the 2:1 select ahead of the first
micro-rotation costs slack there, but no path of the shared pipeline came
near the worst at any stage.

ECO passes
----------

The first ECO pass repaired the slew misses and routed again in full. The
new wires made the setup worse::

    eco: ss setup WNS -35.5 ps, TNS -69.4 ps, hold WNS 16.2 ps, TNS 0.0 ps

The worst path runs from the chain register's start-of-packet flop through
the load decode to the enable of a register file word's clock gate, where an
``AO21x1`` at R drives 15.8 fF with a 249 ps slew, against a gate that the
tree clocks 122 ps before the launching flop. The second pass repaired it and
inserted 275 hold buffers, and its full reroute left::

    eco: ss setup WNS -17.2 ps, TNS -21.3 ps, hold WNS 26.2 ps, TNS 0.0 ps
    eco: ff setup WNS 138.3 ps, TNS 0.0 ps, hold WNS -0.2 ps, TNS -0.2 ps

The hold miss is a scan path at FF from one register file flop through a
hold buffer, already at R, to the next flop's scan input.

Swap stage
----------

Each reroute moves every net, so a third ECO pass would only move the
misses. The tile now takes the top's swap stage on the routed database
(``flow/eco_swap.tcl``), which changes thresholds within one outline and
routes nothing. Its new hold step gives the cell nearest the start of the
worst hold path at FF a slower threshold, the launching flop included, and
takes the swap back if it lowers the worst setup below its margin. The stage
also found instances by their escaped database names, which it had missed
for every name with brackets::

    swap: _89022_ AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L on the worst setup path at -17.2 ps
    swap: _88614_ AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_L on the worst setup path at -4.1 ps
    swap: _88852_ AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_L on the worst setup path at 0.2 ps
    swap: worst setup path at 2.0 ps has no cell left to swap
    swap: wrf.slot\[0\].row\[3\].word\[4\].value\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R on the worst hold path at -0.2 ps
    swap: wrf.slot\[1\].row\[3\].word\[7\].value\[37\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R on the worst hold path at 0.9 ps
    swap: wrf.slot\[1\].row\[3\].word\[6\].value\[37\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R on the worst hold path at 1.3 ps
    swap: wrf.slot\[0\].row\[1\].word\[15\].value\[38\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R on the worst hold path at 1.8 ps
    swap: worst setup at ss 2.0 ps, worst hold 2.7 ps

The setup step stopped 1 ps short of its 3 ps margin, on a squarer path
whose cells were all at SL already. The final stage then read::

    final: ss setup WNS 2.0 ps, TNS 0.0 ps, hold WNS 26.2 ps, TNS 0.0 ps
    final: ff setup WNS 138.3 ps, TNS 0.0 ps, hold WNS 2.7 ps, TNS 0.0 ps
    final: 0 slew, capacitance or fanout violations

=====================  ==============  ==============  =============
Stage                  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)
=====================  ==============  ==============  =============
detailed route         -3.7            -4.2            +4.2
ECO pass 1             -35.5           -69.4           +0.9
ECO pass 2             -17.2           -21.3           -0.2
swap and final         +2.0            0               +2.7
=====================  ==============  ==============  =============

Clock
-----

Read by ``scripts/clock_tree.tcl`` on the tile view at SS, without derates,
the tile's registers are clocked 196.4 to 271.0 ps after its first clock
buffer: 271.0 ps of insertion and 74.6 ps of skew, against 350 ps and 80 ps.
The middle of that window, 234 ps, is the top's ``TILE_INNER_LATENCY``.
