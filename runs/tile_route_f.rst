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

Port register skew
------------------

The sign-off run of tile-route-f with ``--record`` passed 27 checks and
failed one item of ``clocks``::

    fail port_skew/func/SS/clk: 0.048516 ns (at most 0.045211), ofmt.entry_data[0][113]$_DFF_P_/CLK at 0.2467, mean 0.2952; 67 of 401 port registers over

The 258 registers of the result port's two-entry output buffer were clocked
246.7 to 261.4 ps after the edge at SS, against a mean of 295.2 ps over all
registers and 294.7 to 305.6 ps for the chain register. Both entries hang on
one clock gate buffer, ``gate_clock_31``, below the trunk buffer
``gate_trunk_6``, and the tree builder had balanced them against the other
gates only coarsely. Release 1.0's tile had 36.6 ps here.

The swap stage now takes a third step for the tile (``PORT_SKEW_TARGET`` of
38 ps at SS, derated): while a port register is clocked more than that
before the mean, the highest clock cell above it that clocks port registers
alone takes a slower threshold. Run tile-route-g is tile-route-f with that
step, from its second ECO database::

    swap: 397 port registers, earliest 265.7 ps at ofmt.entry_data[0][113]$_DFF_P_, mean of all registers 318.1 ps at ss
    swap: gate_trunk_6 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R on the clock of 258 port registers, earliest from 265.7 to 274.7 ps against a mean of 318.2 ps
    swap: gate_clock_31 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R on the clock of 258 port registers, earliest from 274.7 to 282.1 ps against a mean of 318.4 ps
    swap: earliest port register 282.1 ps, 36.3 ps before the mean
    final: ss setup WNS 2.0 ps, TNS 0.0 ps, hold WNS 26.2 ps, TNS 0.0 ps
    final: ff setup WNS 138.0 ps, TNS 0.0 ps, hold WNS 2.7 ps, TNS 0.0 ps

The result outputs leave through the output buffer's read multiplexer, whose
select comes from a register outside the slowed branch, so the late views'
arcs of ``res_data`` and ``res_valid`` moved by less than 0.03 ps at every
corner. The early views' ``res_data`` and ``res_last`` arcs came 14.7, 9.7
and 5.9 ps later at SS, TT and FF, which only adds hold slack at the top. The
clock pin's insertion (at SS 190.5 to 205.1 ps, rising) and the shift arcs
of scan chains 1 and 2, whose flops in the output buffer sit behind the
slowed branch, moved with it.
