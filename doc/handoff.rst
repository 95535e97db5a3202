Hand-off notes
==============

``sqrd_top`` is delivered as one hardened block for the modem chip. It holds
eight hardened tiles ``sqrd_tile`` in a row along its south edge, eight
``fakeram_256x128`` SRAMs west of them, and the feeder, merge and AHB-Lite
register block in the channels and along the north edge. The block routes
signals on M1 to M7 and takes its supply on M7 straps. In top-route-h the die
is 880.42 um by 222.48 um, and the tile of tile-route-e is 91.26 um by
182.52 um.

These notes describe release 1.0 where they give figures. Release 1.1,
signed off in run release-1.1, keeps its ports, budgets, pin sides, layers
and clocks, but its die is 845.86 um by 213.84 um and its tile 86.94 um by
173.88 um, so the pin places along the edges move. Its figures are in the
release notes, section Release 1.1.

Release 1.2 adds spare cells to both levels (section Spare cells below).
Its tile is 87.48 um by 174.96 um (tile-route-i) and its die 852.34 um by
216.00 um (the floorplan of top-route-m). The scan ports of chains 0 to 3
stand above the tile pins that they serve, ``scan_in[3:0]`` over
``u_tile0`` and ``scan_out[3:0]`` over ``u_tile7``, and those of chain 5
beside the AHB pins. Ports, budgets, pin sides, layers and clocks are
otherwise those of release 1.1. Release 1.2's figures are in the release
notes, section Release 1.2. Until a rebuild from an empty build folder has
signed it off, release 1.1 is the one to integrate.

Both levels are signed off in release 1.0 (commit 6c0d181). A clean
checkout of that commit ran ``make signoff THREADS=8 SIGNOFF_JOBS=14`` (run
release-1.0). ``signoff run --release`` ended SIGNOFF PASS on the tile with
29 checks passed and on the top with 30 checks passed: setup +13.5 ps at SS,
hold +0.6 ps at FF, port register skew 30.1 ps, IR drop 1.21%, power
230.08 mW. Every own check passed. The release run rebuilt the tile of
tile-route-e and the top of top-route-h, with the same final netlists and
DEF files, so figures measured on those runs hold for the release. Each
figure below names the run that made it, and the runs are listed in the run
records. Top-route-d to top-route-h share the floorplan, the pins and the
supply grid.

Pins
----

Every port delay counts from the mean clock arrival at the block's registers,
and the constraints assume a ``BUFx4_ASAP7_75t_L`` driving every input and
10 fF on every output. Places are those of top-route-g, read from its final DEF; top-route-c to
top-route-h share the floorplan (the floorplan database of top-route-h is
byte for byte that of top-route-g).

.. list-table::
   :header-rows: 1
   :widths: 14 34 6 8 20 18

   * - Interface
     - Ports
     - Dir
     - Clock
     - Budget
     - Place
   * - Estimator stream
     - ``est_valid``, ``est_last``, ``est_data[127:0]``
     - in
     - ``clk``
     - 45%, 406.90 ps
     - west edge, M4, y 191.10 to 216.06 um
   * -
     - ``est_ready``
     - out
     - ``clk``
     - 45%, 406.90 ps
     - west edge, M4
   * - Detector stream
     - ``det_valid``, ``det_last``, ``det_data[127:0]``
     - out
     - ``clk``
     - 45%, 406.90 ps
     - north edge, M5, x 426.78 to 453.08 um
   * -
     - ``det_ready``
     - in
     - ``clk``
     - 45%, 406.90 ps
     - north edge, M5
   * - AHB-Lite slave
     - ``HSEL``, ``HADDR[11:0]``, ``HTRANS[1:0]``, ``HWRITE``, ``HSIZE[2:0]``,
       ``HBURST[2:0]``, ``HPROT[3:0]``, ``HWDATA[31:0]``, ``HREADY``,
       ``HRESETn``
     - in
     - ``HCLK``
     - 50%, 2034.51 ps
     - north edge, M5, x 4.14 to 22.38 um
   * -
     - ``HRDATA[31:0]``, ``HREADYOUT``, ``HRESP``, ``irq``
     - out
     - ``HCLK``
     - 50%, 2034.51 ps
     - north edge, M5
   * - Clocks
     - ``clk``
     - in
     - 
     - 
     - north edge, M5, x 505.69 um
   * -
     - ``HCLK``
     - in
     - 
     - 
     - north edge, M5, x 4.14 um
   * - Reset
     - ``rst_n``
     - in
     - none
     - see Resets
     - north edge, M5, x 454.04 um
   * - Scan
     - ``scan_en``, ``scan_mode``
     - in
     - none
     - held constant in each mode
     - north edge, M5, x 454.24 to 456.73 um
   * -
     - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - ``clk``
     - 40%, 361.69 ps
     - north edge, M5
   * -
     - ``scan_in[5]``, ``scan_out[5]``
     - in, out
     - ``HCLK``
     - 40% of the ``HCLK`` period
     - north edge, M5
   * - Supply
     - ``VDD``, ``VSS``
     - inout
     - 
     - 
     - M7 straps over the whole die

In the shift mode every budget is the same share of the 10 ns shift period.
The AHB-Lite slave has zero wait states, so ``HREADYOUT`` is always 1 and
``HRESP`` always OKAY. The register map and stream rules are in
*Roselite-SQRD interface*.

The tile's pins matter to you only through its views. Its constraints assume
a ``BUFx2_ASAP7_75t_L`` on every input and 4 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 42 8 18 32

   * - Ports
     - Dir
     - Place
     - Budget
   * - ``chain_in_valid``, ``chain_in_sop``, ``chain_in_hop[2:0]``,
       ``chain_in_data[127:0]``
     - in
     - west edge, M4
     - 40%, 361.69 ps
   * - ``chain_out_*``, the same 133 bits
     - out
     - east edge, M4
     - 40%, 361.69 ps
   * - ``res_valid``, ``res_last``, ``res_data[127:0]``
     - out
     - north edge, M5
     - 65%, 587.74 ps
   * - ``res_ready``
     - in
     - north edge, M5
     - 65%, 587.74 ps
   * - ``rst_n``
     - in
     - north edge, M5
     - 40%, 361.69 ps
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - north edge, M5
     - 40%, 361.69 ps
   * - ``scan_en``, ``clk``
     - in
     - north edge, M5
     - none
   * - ``VDD``, ``VSS``
     - inout
     - M5 straps
     - none

Each west chain pin has its east twin at the same offset and layer, so tile
*i*'s east pins face tile *i* + 1's west pins across the channel between
them.

Clocks
------

===========  ===========  ============  =======================================
Port         Period       Frequency     Domain
===========  ===========  ============  =======================================
``clk``      904.22 ps    1,105.92 MHz  tiles, feeder, SRAMs, merge
``HCLK``     4069.01 ps   245.76 MHz    register block
===========  ===========  ============  =======================================

The two clocks are asynchronous and may come from different sources. Every
crossing goes through a two-stage synchronizer or carries data held until a
synchronized request, and the constraints bound each crossing to one ``clk``
period with no hold check. Either clock may run slower. The constraints name
the fabric clock ``hclk``.

The block's tree is built from the ``clk`` pin, so its insertion delay adds to
yours. The specification allows 595 ps of insertion and 100 ps of skew from
the pin to any register through the tiles. The own clock-tree check measured
the routed tree of top-route-h without the on-chip derates, from its first
buffer, which the clock reaches 24.7 ps after the edge at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock pins
     - SS
     - TT
     - FF
   * - tile registers through the tiles
     - 437.2 to 514.2 ps
     - 345.6 to 403.7 ps
     - 292.6 to 342.9 ps
   * - the eight tile clock pins
     - 222.5 to 234.8 ps
     - 176.3 to 186.8 ps
     - 149.4 to 160.3 ps
   * - the top's own ``clk`` registers
     - 365.2 to 487.3 ps
     - 298.8 to 380.8 ps
     - 259.4 to 323.4 ps

At SS the tile registers lie 77.0 ps apart and the tile clock pins 12.2 ps
apart (10.5 ps at TT, 10.9 ps at FF). The tree to the tile clock pins is
routed again by each ECO pass, so the swap stage trims its spread afterwards
by threshold swaps on the late leg; in top-route-h it swapped
``tile_clock_13`` and ``tile_clock_14`` to SLVT (15.8 ps to 12.8 ps apart
at SS, derated). The ``HCLK`` tree reaches its registers at 105.3 to
130.9 ps at SS by the final stage report of top-route-h.

Resets
------

All registers reset synchronously, so keep each reset low for at least its
minimum length while its clocks run. The minimum lengths, the power-up order
and what each reset clears are in *Roselite-SQRD interface*, section Resets.
``rst_n`` is asynchronous at the pin and enters the reset synchronizer. ``HRESETn`` is synchronous to ``HCLK`` and is released on a
rising edge, as AMBA requires.

In the functional mode ``rst_n`` has no budget. Only its wire to the
synchronizer's first stage is bounded, to one ``clk`` period, and it has no
hold check. ``scan_mode`` bypasses the synchronizer, so in the shift mode
``rst_n`` acts directly and is timed as a ``clk`` input at 40%.

Modes
-----

=========  =============  ===============  ======================================
Mode       ``scan_en``    ``scan_mode``    Clocks
=========  =============  ===============  ======================================
``func``   0              0                ``clk`` 904.22 ps, ``HCLK`` 4069.01 ps
``shift``  1              1                both at 10 ns
=========  =============  ===============  ======================================

Each mode has its own constraints at each level, which hold ``scan_en`` and
``scan_mode`` by case analysis. Both modes add 27 ps of setup and 8 ps of hold
uncertainty and 5% of on-chip variation either way, and the SRAMs, which have
only a typical view, get 10% either way.

Scan chains
-----------

================  ==========  ====================================================
Chain             Clock       Flip-flops
================  ==========  ====================================================
0 to 3            ``clk``     chain *c* of tile 0, then of tile 1 and so on to tile
                              7
4                 ``clk``     the top's own ``clk`` registers
5                 ``HCLK``    the top's ``HCLK`` registers
================  ==========  ====================================================

Chain *c* enters on ``scan_in[c]`` and leaves on ``scan_out[c]``. No chain
mixes clocks, so none needs a lockup latch, and the two clocks may shift
independently. Every scan flip-flop is an ``SDFH`` with only an inverted
output, so every stage inverts the shifted data, and a chain with an odd
number of flip-flops inverts as a whole. No chain ends on a synchronizer's
first stage, so a first stage drives only its next stage: the stitching
keeps the stages of a synchronizer in order on one chain, and at the top a
stage on the routed database moves a first stage that still ends a chain
to just ahead of its next stage. In release 1.2 chain 4 ends on
``u_merge.skid_valid``.

``scan_en`` drives the scan enable of every flip-flop and the test enable of
every tile clock gate, so the shift reaches gated registers. ``scan_mode``
only bypasses the ``rst_n`` synchronizer, because the top has no clock gates
of its own. The own scan-shift check holds ``scan_en``, ``scan_mode``,
``rst_n`` and ``HRESETn`` high and every other input low while it shifts.

The own scan-shift check traced every chain of the final netlists of
rebuild-h (the tile of tile-route-e and the top of top-route-h) through the tiles and shifted a random pattern
through each (``make check-scan-shift``):

==============  ===========  ============  ==============
Level           Chain        Flip-flops    As a whole
==============  ===========  ============  ==============
tile            0            2,943         inverts
tile            1 to 3       2,944 each    does not invert
top             0            23,544        does not invert
top             1 to 3       23,552 each   does not invert
top             4            2,095         inverts
top             5            152           does not invert
==============  ===========  ============  ==============

The six top chains hold all 96,447 scan flip-flops, and all six shifted
correctly.

Spare cells
-----------

Both levels carry groups of spare cells for a metal-only change. The groups
are placed after global placement on a grid over the core, so that every
logic cell of the tile has a group within 30 um and every logic cell of the
top a group within 60 um, counted as Manhattan distance to the group's
centre. At the top that covers the north strip, the feeders between the SRAM
pairs and the register block. The spares count in the tile's starting
utilization and in each level's cells, and the own utilization check reports
them apart from the logic.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Cell
     - Tile group
     - Top group
     - Typical use
   * - ``SDFHx1_ASAP7_75t_L`` on ``clk``
     - 2
     - 2
     - a missed pipeline register, a flag held one more cycle, a state or
       counter bit
   * - ``SDFHx1_ASAP7_75t_L`` on ``HCLK``
     - none
     - 2, in each group within 60 um of a flop on ``HCLK``
     - a register bit
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - 1
     - a polarity fix or an inverted select
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - 1
     - drive for a longer repaired net
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - 1 each
     - any small function
   * - ``AND2x2_ASAP7_75t_L``
     - 1
     - 1
     - an enable or a valid qualified by one more term
   * - ``OR2x2_ASAP7_75t_L``
     - 1
     - none
     - an enable or a valid qualified by one more term
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 1
     - a compare, increment or parity bit
   * - ``XNOR2x1_ASAP7_75t_L``
     - 2
     - none
     - an equality compare bit
   * - ``AND4x1_ASAP7_75t_L``
     - 1
     - none
     - a wide decode or the end of a compare
   * - ``OR4x1_ASAP7_75t_L``
     - 2
     - 1
     - a wide OR (five make a 16-input OR)
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 1
     - a mux bit, with an inverter for the select
   * - ``AOI22x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - none
     - an and-or or a priority term
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 1
     - ties the group's inputs

The mix follows the fixes that a block like this is most likely to need.
The datapath is regular and was checked bit for bit against the model, so
the likely faults are in control: a valid or an enable that lacks a
qualifier, a wrong select, a counter compare off by one, or a flag that
must be held a cycle longer. Each of these takes a register or two and a
few gates. One tile group builds a counter bit (a flop, an XNOR2 and an
AND2, since the flop's only output is inverted), a mux bit or a 2-bit
compare, two neighbouring groups a 4-bit
equality compare (four XNOR2 and an AND4), and three a 16-input OR (five
OR4). A top group holds about half a tile group, because the top's groups
are spread for distance over far fewer cells. The cells are LVT, the
threshold of the level's own flops and most of its logic.

Every gate input of a group is tied to the group's ``TIELOx1``, every gate
output is left open, and the gates and the tie cell are ``dont_touch``, so
no repair step resizes, buffers or removes them. A spare flop takes its D
input from the same tie and its clock from the clock port's net before the
tree is built, so it is a sink of the tree like any other register. Its
scan enable is ``scan_en``, and the stitch puts it in a chain of its clock
by its place, so the design stays fully scanned. In the functional mode a
spare flop stores 0, so its inverted output reads 1, and it drives only the
next scan input. The spare flops
are not ``dont_touch``, because the tree builder stops on a ``dont_touch``
sink.

Each level's spare map lists every spare's instance, cell, clock and place
(lower left corner in um, and orientation). It is written from the final
database by ``scripts/spare_map.tcl`` through ``make views`` and committed
as ``views/sqrd_tile_spares.csv`` and ``views/sqrd_top_spares.csv``. The
group of a spare is the number in its name (``spare_07_nand2x1_1`` is the
second NAND2 of group 7).

To use the spares in a metal-only change:

#. Pick from the map the groups nearest the logic that changes.
#. Clear ``dont_touch`` on the cells that you use and on their group's tie
   net (``spare_NN_low``), since OpenDB refuses to connect or disconnect a
   pin of a ``dont_touch`` cell or net (ODB-0369, ODB-0370, ODB-0372).
#. Disconnect each used gate input from the tie net, and connect the inputs
   and the open outputs to the logic. The cells stay where they are, so
   only metal and vias change.
#. For a spare flop, connect its D input to the new logic and its output to
   its loads. Its clock and its scan connections stay, so the chains keep
   their order and length.
#. Set ``dont_touch`` again on the used cells, the tie cell and the tie net,
   so that no later step resizes or moves them.
#. Destroy the wires of the touched nets only and route them incrementally
   (``global_route -start_incremental`` and ``-end_incremental``, then
   ``detailed_route``), with no repair, swap or placement step, then extract
   and sign off with a ``[frozen]`` table that keeps the base layers. The
   flow's own repair stages route the same way, but they also resize and
   add cells, which a metal-only change must not do.

Supply grid
-----------

Sizes are in micrometres. Spacing is between a VDD strap and its VSS twin.

.. list-table::
   :header-rows: 1
   :widths: 10 10 34 9 9 9 9

   * - Level
     - Layer
     - Use
     - Width
     - Spacing
     - Pitch
     - Offset
   * - both
     - M1, M2
     - rails along the rows
     - 0.018
     - none
     - 0.54
     - 0
   * - tile
     - M5
     - vertical straps, the tile's supply pins
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - top
     - M5
     - vertical straps over the top's logic
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - top
     - M5
     - straps over each SRAM, onto its M4 supply pins
     - 0.12
     - 0.072
     - 2.7
     - 1.0
   * - top
     - M6
     - horizontal straps over the whole die
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - top
     - M6
     - horizontal straps over each tile, between those above
     - 0.288
     - 0.096
     - 2.7
     - 0.513
   * - top
     - M7
     - vertical straps, the block's supply pins
     - 0.544
     - 0.32
     - 10.8
     - 2.0

The top connects M1 to M2, M2 to M5, M5 to M6 and M6 to M7. The M6 to M7 vias
are arrays at 80 nm cut pitch, because the default arrays break the V6 cut
spacing. Each tile joins the top's M6 straps from its own M5 straps, and the
top's M5 straps are cut over the tiles. Over the tiles the M6 straps stand at
half the top's pitch, which doubles the vias down to the tile's pins, since
at the full pitch the top's drop at the tiles' middles was 1.70% on VDD
(top-signoff-c). The tile abstract of tile-route-e has 17 M5 pin straps for
each net. The top of top-route-g, whose grid top-route-h shares, has 81 M7
straps for each net, from y 2.15
um to 220.33 um, read from its final DEF. Its supply pins also include five shorter M7 straps (three
VDD, two VSS) in the channels west of ``u_tile3``, ``u_tile4`` and
``u_tile7``, which end at y 186.80 um.

The specification allows 3% of static IR drop per rail, 1.5% inside a tile
and 1.5% in the top's grid, since the drops add. Your grid must bring the
supply to the M7 straps within your own budget.

.. list-table::
   :header-rows: 1
   :widths: 40 12 30 18

   * - Figure
     - Limit
     - Measured
     - Run
   * - Top static IR drop, VDD
     - 1.5%
     - 1.21%, 8.44 mV at ``u_tile5``
     - top-signoff-h
   * - Top static IR drop, VSS
     - 1.5%
     - 1.18%, 8.25 mV at ``u_tile5``
     - top-signoff-h
   * - Tile static IR drop, VDD
     - 1.5%
     - 0.223%, 1.56 mV at ``clkbuf_0_clk``
     - tile-signoff-e
   * - Tile static IR drop, VSS
     - 1.5%
     - 0.221%, 1.54 mV
     - tile-signoff-e
   * - Top power on the workload, TT
     - none
     - 230.08 mW
     - top-signoff-h
   * - Tile power on the workload, TT
     - none
     - 21.76 mW
     - tile-signoff-e

The top's power counts each tile with its own run's 21.76 mW. In
release-1.0, whose figures equal top-signoff-h's, the SRAMs take 25.0 mW on
their typical Liberty view and the top's own cells 7.0 mW, by the sign-off's
instance table. The total holds a further 24.0 mW outside that table. This
is the specification's 3 mW for each SRAM, which the sign-off command adds to
each SRAM instance on top of its Liberty power, as its power settings
describe. Each SRAM therefore counts with about 6.1 mW, and the IR drop
near the SRAMs is read pessimistically. In both runs the activity came from
a simulation without cell delays, so glitch power is left out.

Views
-----

``make views`` copies the hand-off views from the final databases of both
levels into ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - View
     - Files
     - Notes
   * - tile layout
     - ``sqrd_tile.gds``
     - the kit's cell layouts merged on the final DEF
   * - tile abstract
     - ``sqrd_tile.lef``
     - pins, supply straps and blockages
   * - tile timing models
     - ``sqrd_tile_ss.lib``, ``sqrd_tile_tt.lib``, ``sqrd_tile_ff.lib``
     - one corner a session, from the final tile and its SPEF, with the late
       clock-to-output delays
   * - tile early timing models
     - ``sqrd_tile_ss_early.lib``, ``sqrd_tile_tt_early.lib``,
       ``sqrd_tile_ff_early.lib``
     - the same checks with the early clock-to-output delays, read with
       ``read_liberty -min``
   * - tile netlist and parasitics
     - ``sqrd_tile.v``, ``sqrd_tile.spef``
     - fillers and taps left out of the netlist
   * - top layout
     - ``sqrd_top.gds``
     - the tile's GDS in each tile, the SRAMs empty
   * - top netlist and parasitics
     - ``sqrd_top.v``, ``sqrd_top.spef``
     - the tiles and SRAMs as instances
   * - constraints
     - ``sqrd_tile_func.sdc``, ``sqrd_tile_shift.sdc``, ``sqrd_top_func.sdc``,
       ``sqrd_top_shift.sdc``
     - copies of the project's constraints, which need the sign-off
       command's SDC helper (see below)

The tile models are at the kit's corners, which they give as SS at 0.63 V and
100 °C, TT at 0.70 V and 25 °C, and FF at 0.77 V and 0 °C (views of
tile-route-e). Each level has one SPEF, extracted once with the kit's
extraction rules, and the same wires serve every corner. The tile's abstract
and its six models are also committed under ``views/`` in the repository
(``make views-commit``), with a header line that names their generator, and
the tile's sign-off compares them with a fresh build. In tile-signoff-e the
committed views equalled the rebuilt ones.

Each corner has a main and an early model. Both hold the same checks. The
main model holds the clock-to-output delays of the latest paths, and the
early model those of the earliest paths. Both are measured in the writing
session without the on-chip derates, because the top puts its derates on
every delay arc, and they replace the late delays that the timer writes,
which barely follow the transition at ``clk``. The flow and the own flat-timing check read the early models with
``read_liberty -min``. The sign-off command times the top on the main models
only, since the early models cannot be given to it.

Each SDC file sources the sign-off command's SDC helper ``sdc.tcl`` for its
port budgets. The helper's ``at_mean_arrival`` measures the mean register
clock arrival of the layout that the SDC is read with, and every port delay
is given against a register clock pin at that arrival (``-reference_pin``).
Outside the project you need that helper, or you drop the call and add the
mean arrival of the table below to every port delay, the minimum and the
maximum.

=========  ========  ========  ========  ========  ==============
Level      Clock     SS        TT        FF        Run
=========  ========  ========  ========  ========  ==============
tile       ``clk``   291.1 ps  215.9 ps  175.2 ps  tile-signoff-e
top        ``clk``   469.4 ps  366.8 ps  309.3 ps  top-signoff-h
top        ``HCLK``  117.3 ps  87.4 ps   70.8 ps   top-signoff-h
=========  ========  ========  ========  ========  ==============

Every output table of the tile models is indexed by the load at the pin
alone, from 0.36 fF to 184.32 fF in ten points. Outside that range the timer
extrapolates. At SS every output transition stays below the 0.32 ns slew limit
up to 92.16 fF (at most 309.8 ps) and exceeds it at 184.32 fF (434.8 to
616.3 ps), so keep the load of a tile output at most 92.16 fF. The input pins
load 0.66 to 2.30 fF and ``clk`` 16.08 fF at SS. These figures are read from
the views of tile-route-e written at commit d6a5b8f. Each point is measured with the load set before the tile's
parasitics are read again, because the timer keeps the load that a port net's
reduced parasitics were built with: the views up to tile-route-e had every
output table measured at the constraints' 4 fF or above, so that a
``res_data`` pin with 1.4 fF at the top read about 5 ps late and a 17.5 ps
transition where the flat view reads 9.6 ps. The setup and hold checks are
tables over the input transition, from 5 ps to 320 ps in seven points,
measured with the on-chip derates.

The models are written with the transition at ``clk`` that gives the tile's
first clock buffers 63 ps: 17.9 ps at SS, 16.6 ps at TT and 14.7 ps at FF.
That is the slew of the top's tree at those buffers in the flat view of
top-route-d, 62.0 to 63.9 ps over the eight tiles and three corners. The
clock arcs are single values, which do not follow the transition that
reaches the pin, so a top whose tree delivers another slew needs views
written for it (``TILE_CLOCK_SLEW``). At SS 45 ps more slew at the buffers
moves the registers' clock by about 8 ps.

Two terms stay between the models and the flat view. The top's driver of a
tile's ``clk`` sees the pin's 16.08 fF at SS as one lumped load, where the
flat view sees it behind the tile's wire, so the driver reads about 3 ps
slower and the wire about 1 ps faster: the tile's registers are about 2 ps
late in the models at SS, on every path between a tile and the top.

Known limitations
-----------------

* The own flat-timing check compares the top timed on the tile models with
  the top timed flat through the tile's netlist and SPEF, at every tile pin
  and corner. It passes on rebuild-h, with at most +6.5 ps between the two
  views at SS, +10.0 ps at FF (setup at ``u_tile3/res_data[108]``), on its
  limit, and +3.0 ps at TT. The check compares pin slacks first and times
  path by path only the pin checks whose pin slacks differ by more than
  10 ps, so an error that both views share at a pin would pass. On
  top-route-g its largest figure, +9.8 ps at ``u_tile3/res_data[62]``, was
  a pin slack whose worst path read 2.1 ps apart.
* The tile models are written from the functional constraints only, so
  ``scan_en`` has no arc and the shift mode times the tiles on the functional
  model. They carry no power, and they list ``VDD`` and ``VSS`` as plain
  inputs.
* Neither an abstract nor a timing model of ``sqrd_top`` itself is built.
* The kit has no layout for ``fakeram_256x128``, so the SRAMs are empty in the
  top's GDS. Their timing and power come from a typical view only.
* No capture mode is constrained. The functional mode holds ``scan_mode`` at
  0 and the shift mode holds ``scan_en`` at 1, so a capture with
  ``scan_mode`` at 1 and ``scan_en`` at 0 has not been timed.
* The kit has no antenna rules, so neither level was checked for antennas
  (tile-signoff-e, top-signoff-h). It has no LVS deck either, so the LVS of
  both runs traced the layout's metal to the cells' pins and extracted no
  device, and top-signoff-h traced each tile only to its pins. The DRC deck
  ran on 38 of the tile's 190 windows (tile-signoff-e) and on 410 of the
  top's 2,047 windows (top-signoff-h).
* The ECO stage routes both levels again in full, because the incremental
  route stops on DRT-1231 at pins of cells that the repair did not change.
  The clock nets are routed again with the rest, so the tree to the tile
  clock pins changes from run to run, and the swap stage trims its spread
  afterwards by threshold swaps.

Open items
----------

No sign-off item is open at either level: the pending list is empty, and
both release sign-off runs of release-1.0 ended SIGNOFF PASS. The rows that
top-signoff-d left open (the ``rst_n`` synchronizer on scan chain 4, 11 pins
over the slew limit at SS, and the flat-timing miss of 288 pin checks) were
closed in top-signoff-e and top-signoff-f. The figures nearest their limits:

.. list-table::
   :header-rows: 1
   :widths: 34 26 16 24

   * - Figure
     - Measured
     - Limit
     - Run
   * - flat timing against the tile models
     - +10.0 ps at FF, +6.5 ps at SS
     - 10 ps
     - release-1.0, own check
   * - top hold slack, FF
     - +0.6 ps
     - 0
     - release-1.0
   * - tile hold slack, FF
     - +2.6 ps
     - 0
     - release-1.0
   * - tile setup slack, SS
     - +4.4 ps
     - 0
     - release-1.0
   * - top setup slack, SS
     - +13.5 ps
     - 0
     - release-1.0
   * - tile clock pins at SS
     - 12.2 ps apart
     - 20 ps
     - release-1.0, own check
