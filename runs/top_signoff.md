# Top sign-off

## top-signoff-c: the top rebuilt on the final tile, recorded

`signoff run signoff/sqrd_top.toml -j 14 --record` ran on top-route-c (flow
of b50894b, the views and GDS of tile-route-c in all eight tiles), both modes
and every corner, in about 50 minutes (DRC 2,522 s), and wrote the top's rows
of `runs/signoff.csv`. It ended:

```
SIGNOFF FAIL sqrd_top (not signed off): 24 passed; failed: ir, drc; open: slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record
```

DRC failed only on its pending row (no marker is left: the wider M6-M7 via
cut pitch cleared the 71,251 V6 markers, and the rebuilt tile cleared its own);
the row is removed. LVS passes, so the VDD-VSS short of top-signoff-1 came
with the route trial tile. The other misses, in the tool's words:

```
ir drop/VDD: 1.6963 % (at most 1.5), 11.9 mV at u_tile5 (644.82, 93.42)
ir drop/VSS: 1.5484 % (at most 1.5), 10.8 mV at u_tile1 (271.38, 93.42)
slack setup/func/SS: -0.010189 ns (at least 0), u_tile0/res_last to credit_return[0]$_SDFF_PN0_/D; 1 of 6721 endpoints miss, by 0.01019 ns in all
clocks port_skew/func/SS/clk: 0.11184 ns (at most 0.045211), u_merge.packet_sent$_SDFF_PN0_/CLK at 0.3781, mean 0.4899; 37 of 422 port registers over
levels sqrd_tile: build/signoff/sqrd_tile/report.json says OPEN
```

Electrical (no slew or capacitance miss at any corner, in either mode, after
the fanout cap in the ECO), routing, gatesim, equiv, rtl, crossings, bench,
coverage, mutants and power pass. Figures: power 229.79 mW (each tile counted
with its own run's power), hold slack +10.04 ps, wire length 525,470 um,
13,781 timed endpoints. The IR row was added after the run began, so the run
reads it as an unlisted failure.

## Earlier top runs, first whole run (top-signoff-1)

`signoff run signoff/sqrd_top.toml -j 6` ran on the top of the route run
top-route-a: the top's placement and clock tree from the committed flow of
8cf8f1a (the tile clock pins on the tree builder's macro tree), routed clean,
then its ECO, final and GDS stages, with the views and GDS of the route trial
tile tile-route-b standing in for the eight tiles. Both modes, every corner,
in about 73 minutes, of which DRC took most. It was not a `--record` run, so
`runs/signoff.csv` has no top row. The tool's last line:

```
SIGNOFF FAIL sqrd_top (not signed off): 12 passed; failed: gatesim, equiv, rtl, crossings, grid, routing, antenna, power, ir, corners, parasitics; open: structure, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, rebuilt, faults
```

Nine of the eleven failures are rows of `signoff/pending` written before the
top had a layout, for checks that then passed ("nothing fails under the
pending row ...: remove the row"); those rows are removed. The other results:

| Check | Result | What the tool printed |
| --- | --- | --- |
| lock, size, design, bench, coverage, mutants | pass | 7,898 synthesized cells (tile cells not counted) |
| gatesim, equiv, rtl | pass (pending rows) | every bench run passes on the synthesized and the final netlist |
| routing | pass (pending row) | 0 router violations, 0 opens, 0 shorts, 532,852 um of wire |
| grid, ir | pass (pending rows) | IR drop 0.485% VDD, 0.474% VSS against 1.5% |
| power, parasitics, corners, antenna | pass (pending rows) | 56.75 mW on the workload at TT, 49.04 mW of it in the macros |
| placement, macros, sdc, constrained, exceptions, goals | pass | |
| structure | open | HREADYOUT and HRESP constant, 29 AHB inputs unread, not listed under [[allow]] |
| crossings | fail | 4 crossings of the configuration handshake unlisted (compute request and waiting levels, hold_answer) |
| slack | open | hold -92.9 ps in shift mode at SS, rst_n to u_reset_sync.u_sync.sync_stage[0]; functional setup +2.9 ps at SS, hold +7.2 ps at FF |
| clocks | open | port register skew 64.7 ps at SS and 51.6 ps at TT against 45.2 ps |
| electrical | open | 13 pins over the slew limit at SS, worst 0.3695 ns against 0.32 ns |
| drc | open | 71,251 V6.S.1-2-3 in the grid's M6-M7 via arrays; 986 M4, M5, V3 and V4 markers inside the tile outlines, from the route trial tile's unfinished wiring |
| lvs | open | one short between VDD and VSS; opens, ports, wells and cells pass |
| levels | open | the tile GDS has no sign-off run of its own that judged it |
| record | open | no `--record` run of the top |

What changed after it (commit 0c184fe): the M6-M7 via arrays got an 80 nm
cut pitch; HREADYOUT, HRESP and the unread AHB inputs are listed with the
register map's reasons, and the handshake crossings with theirs (a run of
structure and crossings alone then passed both); the ECO stage puts the
hold check from rst_n back before its hold repair and repairs slew with a
15 ps margin. The LVS short was looked for: no top supply shape touches a
tile or SRAM supply pin of the other net in the final database, and the place
was not found.

## Partial run on the rebuilt top (top-signoff-2t)

`signoff run signoff/sqrd_top.toml --only slack,clocks,electrical,routing -j 8`
on route run top-route-b (flow of 0c184fe, the top's own tree to the tile
clock pins, still with the route trial tile's views). Routing ran past the
time of this record and its result is not given. The tool's lines, shortened:

```
OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.000114 ns (at least 0), u_tile7/res_valid to credit_return[7]$_SDFF_PN0_/D; 1 of 6721 endpoints miss
        fail hold/func/FF: -0.015732 ns (at least 0), sram_write_data[21]$_DFF_P_/QN to u_sram_h1.u_macro/wd_in[21]; 2 of 6713 endpoints miss
        fail hold/shift/FF: -0.015732 ns (at least 0), sram_write_data[21]$_DFF_P_/QN to u_sram_h1.u_macro/wd_in[21]; 2 of 6714 endpoints miss
OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 110 pins over; worst u_merge.result_data[41]$_SDFF_PN0_/SE 0.3688 ns (at most 0.32)
OPEN  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.1501 ns (at most 0.045211), u_merge.packet_sent$_SDFF_PN0_/CLK at 0.2441, mean 0.3942; 1 of 422 port registers over
```

The shift-mode hold on rst_n no longer fails. The SRAM write data hold and
the result registers' scan enable slew are new against top-signoff-1.
