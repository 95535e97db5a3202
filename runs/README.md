# Runs

Each row is one run of the flow, named by level, stage and letter. Setup
figures are at SS and hold figures at FF, with 5% OCV and 27 ps (setup) and
8 ps (hold) of uncertainty. Before the clock tree the clocks are ideal and
wires are estimated from the placement. A dash means the stage doesn't give
the figure.

| Run | Commit | Stage | Setup WNS (ps) | Setup TNS (ps) | Hold WNS (ps) | Overflow | DRC | Cells | Area (um2) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| tile-place-a | 0ac23c3 | placed | -9.0 | -39.1 | -1.6 | - | - | 56,717 | - |
| tile-place-d | 4a03dd2 | placed | +20.5 | 0 | -1.6 | - | - | 56,891 | 9,358.8 |
| top-place-d | d80622f | placed | +51.3 (clk) | 0 | +1.4 | - | - | 8,475 | 1,418.7 |
| top-place-e | 828d2b0 | placed | +61.8 (clk) | 0 | -0.5 | - | - | 10,938 | - |

RUNS_MORE

## Records

- [Choice of TONES](tones.md)
- [Tile placement](tile_place.md)
- [Top placement](top_place.md)

## Pictures

The placed tile (`sqrd_tile_place.png`, run tile-place-d) and the placed top
(`sqrd_top_place.png`, run top-place-d) are drawn by `flow/picture.tcl`
without the supply grid. The tile picture was scaled to 900 pixels wide.
