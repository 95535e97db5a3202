# Runs

Each row is one run of the flow, named by level, stage and letter. Setup
figures are at SS and hold figures at FF, with 5% OCV and 27 ps (setup) and
8 ps (hold) of uncertainty. Before the clock tree the clocks are ideal and
wires are estimated from the placement. A dash means the stage doesn't give
the figure.

| Run | Commit | Stage | Setup WNS (ps) | Setup TNS (ps) | Hold WNS (ps) | Overflow | DRC | Cells | Area (um2) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| tile-place-a | 0ac23c3 | placed | -9.0 | -39.1 | -1.6 | - | - | 56,717 | - |
| tile-place-b | 0ac23c3 RTL, 802a269 flow | placed | +10.9 | 0 | -1.6 | - | - | 56,871 | 9,356.7 |
| tile-place-d | 4a03dd2 | placed | +20.5 | 0 | -1.6 | - | - | 56,891 | 9,358.8 |
| top-place-d | d80622f | placed | +51.3 (clk) | 0 | +1.4 | - | - | 8,475 | 1,418.7 |
| top-place-e | 828d2b0 | placed | +61.8 (clk) | 0 | -0.5 | - | - | 10,938 | - |

| tile-route-b | 0ac23c3 RTL, 802a269 flow | clock tree | -0.4 | -0.7 | +9.2 | - | - | - | - |
| tile-route-b | 0ac23c3 RTL, 802a269 flow | global route | -38.4 | -768.8 | +7.4 | 0 | - | - | - |
| tile-route-b | 0ac23c3 RTL, 802a269 flow | detailed route, 2 passes | +52.3 | 0 | -9.4 | - | 5,739 | - | - |

| top-route-a | 8cf8f1a | clock tree | +0.1 | 0 | +1.2 | - | - | - | - |
| top-route-a | 8cf8f1a | global route, repaired | -3.4 | - | +9.7 | 0 | - | - | - |
| top-route-a | 8cf8f1a | detailed route | +31.6 | 0 | -32.7 | - | 0 | - | - |
| top-route-a | 8cf8f1a | ECO | +6.1 | 0 | +10.0 | - | 0 | - | - |
| top-route-b | 0c184fe | placed | +54.3 | 0 | +0.7 | - | - | 11,124 | 146,222.8 with macros |
| top-route-b | 0c184fe | clock tree | -8.8 | -8.8 | +7.5 | - | - | - | - |
| top-route-b | 0c184fe | global route, repaired | -26.3 | -26.7 | +1.0 | 0 | - | - | - |
| top-route-b | 0c184fe | detailed route | +107.5 | 0 | -28.2 | - | 0 | - | - |
| top-route-b | 0c184fe | ECO | +7.4 | 0 | +10.0 | - | 0 | - | - |

| tile-route-c | 4a03dd2 RTL, 2338ccb flow | clock tree | +0.2 | 0 | +8.9 | - | - | - | - |
| tile-route-c | 4a03dd2 RTL, 2338ccb flow | global route, hold repaired | -66.8 | -11,968.0 | +10.0 | 0 | - | - | - |
| tile-route-c | 4a03dd2 RTL, 2338ccb flow | detailed route | -104.1 | -7,931.4 | 0.0 | - | 0 | - | - |
| tile-route-c | 4a03dd2 RTL, 2338ccb flow | ECO pass 1, routed again | -56.4 | -9,331.6 | -5.0 | - | 0 | - | - |
| tile-route-c | 4a03dd2 RTL, 2338ccb flow | ECO pass 2, routed again | -27.7 | -4,050.0 | +0.5 | - | 0 | 68,479 | - |
| top-route-c | b50894b, tile-route-c views | placed | +50.8 | 0 | +0.9 | - | - | - | - |
| top-route-c | b50894b, tile-route-c views | clock tree | +7.0 | 0 | +7.2 | - | - | - | - |
| top-route-c | b50894b, tile-route-c views | global route, repaired | -17.0 | -48.2 | -7.0 | 0 | - | - | - |
| top-route-c | b50894b, tile-route-c views | detailed route | -37.6 | -37.6 | -9.4 | - | 0 | - | - |
| top-route-c | b50894b, tile-route-c views | ECO pass 1 | -2.7 | -2.7 | +1.1 | - | 0 | - | - |
| top-route-c | b50894b, tile-route-c views | ECO pass 2 | -10.2 | -10.2 | +8.9 | - | 0 | 13,548 | - |

Runs tile-route-c and top-route-c time every routed stage on its SPEF read
back. The detailed route and ECO rows of top-route-a and top-route-b below
were timed in the same session straight after extraction, which reads too
well: top-route-b's route stage read +107.5 ps where its SPEF read back gives
+7.4 ps. The flow commits name the scripts; the tile's clock tree stage of
tile-route-c ran before 2338ccb, and the committed script gives the same
tree (rerun: the same figures, no register moved).

Runs top-route-a and top-route-b use the views of the route trial tile
tile-route-b for the eight tiles. The ECO rows are the ECO stage's own
report after extraction, which times rst_n for hold in top-route-b.

Run tile-route-b is the route trial on the placement of tile-place-b. Its
figures after the clock tree use the built tree and, from detailed routing
on, the routed wires.

## Records

- [Choice of TONES](tones.md)
- [Tile placement](tile_place.md)
- [Top placement](top_place.md)
- [Tile route trial](tile_route.md)
- [Tile sign-off, first whole run](tile_signoff.md)
- [Top sign-off, first whole run](top_signoff.md)
- [Top clock tree to the tile pins](top_clock.md)

## Pictures

The placed tile (`sqrd_tile_place.png`, run tile-place-d), the routed tile
(`sqrd_tile_route.png`, run tile-route-b) the placed top
(`sqrd_top_place.png`, run top-place-e) and the routed top after its ECO
(`sqrd_top_route.png`, run top-route-b, scaled to 1,800 pixels wide) are
drawn by `flow/picture.tcl` without the supply grid. The tile pictures were scaled to 900 pixels wide.
