Top clock tree to the tile clock pins
=====================================

The clock tree trial of the earlier flow put the eight tile clock pins on the
tree builder's macro tree, at 364 to 419 ps and 55 ps apart at SS. The flow
now builds their tree itself (``flow/cts.tcl``): the pins come off the net
before the tree builder runs, a binary tree of buffers from the clock port
reaches them, each buffer 6 um above the pins and midway between the first
and last pin of its half, and the register tree is then delayed at its root
until the top's registers arrive on average TILE_INNER_LATENCY (175 ps, the
middle of the route trial tile's register window) after the tile pins.

Tries at the clock tree stage, on the placement of top-route-a and then on a
placement with ``clk`` moved above the middle of the tile row. Arrivals are the
tree stage's estimates at SS, from the clock edge with the port's driving
cell, as ``flow/cts.tcl`` prints them:

===  =====================================================================  =========  ===================  =============
Try  Tree                                                                   Tile pins  Top registers, mean  Delay buffers
===  =====================================================================  =========  ===================  =============
1    ``clk`` at the die's middle, BUFx16f root, BUFx12 below, no repeaters  300.7 ps   481.7 ps             3
2    as 1, a repeater every 60 um at most                                   373.4 ps   569.5 ps             7
3    as 1, a repeater every 95 um at most                                   322.6 ps   518.4 ps             5
4    ``clk`` above the tile row's middle, as 1                              261.3 ps   462.9 ps             2
5    as 4, BUFx16f at every level                                           261.5 ps   436.9 ps             1
===  =====================================================================  =========  ===================  =============

Each BUFx12 stage cost about 35 ps at SS against 4 ps for its 47 to 93 um of
wire, so repeaters made the tree slower, and the leg from the port at the
die's middle to the root at the row's middle cost about 40 ps. Try 5 is the
flow's setting (run top-route-b); its eight tile pins lay within 1 ps of one
another at the tree stage. The own clock-tree check measures the routed tree
from the first cell on the clock port's net; see the open items for what it
has measured.
