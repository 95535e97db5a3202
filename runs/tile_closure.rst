Tile closure
============

Run tile-signoff-c left the tile at -27.7 ps of setup at SS and 48 scan
enable pins over the slew limit. Three runs followed: tile-route-d with the
norm unit's select decoded a cycle ahead, the trial tile-tree-d with the
clock gates hung on the register tree, and tile-route-e with every fix of
this record. Setup is at SS and hold at FF, each stage timed by its own
report (the routed stages on their SPEF read back).

==================  ===================  ===================  ==================  ===================  ===============
Stage               tile-route-d         tile-tree-d          tile-route-e        tile-route-c         Note
==================  ===================  ===================  ==================  ===================  ===============
placed              +19.3 ps             d's placement        +20.0 ps            +20.5 ps
tree, unrepaired    -49.8 / -12,338.8    -42.4 / -3,661.4     -24.3 / -971.7      -30.9 / -4,495.5     WNS / TNS, ps
clock tree stage    -19.1 / -871.9       0.0 / 0              -0.2 / -0.2         +0.2 / 0
global route        -53.3 / -12,426.0    -44.8 / -10,477.8    -57.9 / -3,253.7    -66.8 / -11,968.0    before repair
global route        not repaired         not repaired         +5.2 / 0            not repaired         after repair
detailed route      not run              not run              +4.4 / 0            -104.1 / -7,931.4
hold, routed, FF                                              +2.0                0.0
ECO                 not run              not run              nothing to do       -27.7 after two
==================  ===================  ===================  ==================  ===================  ===============

The global route rows of tile-route-d and tile-tree-d use the platform's
wire RC; read with the fitted RC of run rc-corr-c they give -56.8 ps on 599
endpoints and -46.9 ps on 544 endpoints. tile-route-e reads its global route
with the fitted RC.

Causes and fixes
----------------

**Select decode in the norm update.** The routed worst path of
tile-signoff-c ran from ``npv.ready_slot`` through 82 ps of select
buffering and three mux levels into the 34-bit add and clamp. The slot and
column select is now a registered one-hot, decoded a cycle earlier from the
squarer's first stage. The path starts at ``npv.ready_select`` and was no
longer the worst in tile-route-e.

**Gated against ungated registers.** The tree builder put the 167 clock
gates on a macro tree of their own that met the register tree only at the
clock port. Their registers' late arrivals were balanced on average, but
every path between a gated and an ungated register carried the 5% derate on
both whole trees. In tile-route-d's global route the worst path launched at
314.8 ps and captured at 269.4 ps::

    Startpoint: bnd.phase_row[1]$_DFF_P_
    Endpoint: bnd.phase.turn.x_turned[17]$_DFF_P_
                          314.8  314.8   clock network delay (propagated)
                          269.4 1173.7   clock network delay (propagated)
                                 -53.3   slack (VIOLATED)

``flow/gate_tree.tcl`` removes the tree builder's matching delay buffers,
hangs each gate through local trunks and drivers on the register tree net
whose arrival puts its registers at the ungated mean, and removes the macro
tree::

    cts: 13 delay buffers removed from the tree
    cts: 167 clock gates behind 6440 registers, 5335 ungated registers at 303.2 ps on average
    cts: net clknet_0_clk_regs at 139.9 ps takes 165 gates
    cts: 167 clock gates hung on 2 register tree nets through 6 trunks and 31 drivers
    tree: ss setup WNS -24.3 ps, TNS -971.7 ps, hold WNS -52.9 ps, TNS -7740.0 ps

Only the first two levels of the register tree arrive early enough, so the
gated registers land about 25 ps after the ungated mean. The tile's
registers span 211.1 to 276.2 ps from the first clock buffer at SS (65.1 ps,
against 194.1 to 257.8 ps in tile-route-c).

**Quadrant negation.** With the tree fixed, the worst path at global route
was the phase CORDIC's quadrant stage: ``-x_in`` had been mapped as a ripple
of OR gates over 8 levels (about 450 ps) behind a 108-load select buffer.
The stage now negates through a prefix OR of the lower bits in log depth,
checked equal to two's complement negation on all 2^20 inputs.

**Estimate against the routed wires.** Run rc-corr-c fitted the layer RC on
tile-route-c's worst 200 paths (record Wire RC correlation). With it, setup
is repaired at global route::

    global route: ss setup WNS -57.9 ps, TNS -3253.7 ps, hold WNS 10.6 ps, TNS 0.0 ps
    [INFO RSZ-0045] Inserted 161 buffers, 2 to split loads.
    [INFO RSZ-0051] Resized 283 instances: 60 up, 0 up match, 0 down, 223 VT
    [INFO RSZ-0032] Inserted 1486 hold buffers.
    repaired: ss setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 25.9 ps, TNS 0.0 ps
    repaired: ff setup WNS 136.1 ps, TNS 0.0 ps, hold WNS 2.5 ps, TNS 0.0 ps

and the routed result landed 0.8 ps from the estimate::

    route: 0 violations left by the router
    route: ss setup WNS 4.4 ps, TNS 0.0 ps, hold WNS 20.2 ps, TNS 0.0 ps
    route: ff setup WNS 140.7 ps, TNS 0.0 ps, hold WNS 2.0 ps, TNS 0.0 ps
    route: 0 slew, capacitance or fanout violations
    eco: 0 slew or capacitance misses with the scan enables free
    eco: nothing to repair

**Scan enable slew.** The placement stage's repair had built the scan enable
net as a chain of 150 buffers with 80 to 110 loads a leaf, whose routed slew
was 2.2 to 2.6 times its placement estimate. ``flow/scan_enable_tree.tcl``
replaces it at the clock tree stage with a tree by register-file bank (1
root, 4 trunks, 19 regions, 76 branches, 510 leaves of about 24 loads), sized
for 200 ps on the placement estimate::

    scan enable: 1 root, 4 trunks, 19 regions, 76 branches, 510 leaves
    scan enable: pass 1, worst slew 154.7 ps, 0 buffers over 200 ps

The routed stages report no slew miss with the scan enables free.

What was not done
-----------------

The ECO's incremental route still stops on DRT-1231 at scan pins of flops
that the repair left alone, also after the wires of every net beside each
changed cell were dropped (trial eco-inc-c on tile-route-c's route, stopped
at ``ofmt.r12[14]/SI``). tile-route-e needed no repair, so its ECO passes
copied the routed database; the full reroute stays in the flow for a pass
that repairs.

The tile's sign-off run on this layout is recorded in the tile sign-off
record.
