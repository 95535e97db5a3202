# Tile sign-off

## tile-signoff-c: the rebuilt tile, recorded

`signoff run signoff/sqrd_tile.toml -j 5 --record` ran on the layout of
tile-route-c (RTL of 4a03dd2, flow of 2338ccb, `runs/tile_route.md`), both
modes and every corner, and wrote the tile's rows of `runs/signoff.csv`. A
run just before it with the old pending rows ended SIGNOFF FAIL only on those
rows (equiv, rtl, routing, drc, lvs and clocks passed under them); with them
removed it ended:

```
SIGNOFF OPEN sqrd_tile (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
```

The two open checks, in the tool's words:

```
slack setup/func/SS: -0.027695 ns (at least 0), npv.ready_slot$_DFF_P_/QN to npv.norm[0][17]$_DFF_P_/D; 271 of 23699 endpoints miss, by 4.05 ns in all
electrical slew/func/SS: 48 pins over; worst wrf.slot[0].row[1].word[9].gate.gate/SE 0.3514 ns (at most 0.32), wrf.slot[0].row[1].word[3].gate.gate/SE 0.3511 ns (at most 0.32)
electrical slew/func/FF: 102 pins over; worst wrf.slot[0].row[1].word[9].gate.gate/SE 0.3632 ns (at most 0.32), wrf.slot[1].row[0].word[2].value[23]$_DFF_P_/SE 0.3631 ns (at most 0.32)
```

(TT and shift mode repeat the same pins.) Figures of the run: power
21.766 mW, hold slack +1.757 ps, cell area 10,306 um2, wire length 379,621 um,
47,932 timed endpoints. Routing, DRC and LVS are clean, equivalence and the
RTL checks pass on the current RTL, and the clock checks pass.

## tile-signoff-b: the route trial, first whole run

`signoff run signoff/sqrd_tile.toml -j 8` ran on the layout of the route
trial tile-route-b (layout of 802a269's RTL, with two detailed-route passes),
both modes and every corner, in 1,509 s. It ended SIGNOFF FAIL, partly on
rows of `signoff/pending` for checks that passed. With those rows removed,
the same run with `--record` (23 minutes, which wrote `runs/signoff.csv`)
ended:

```
SIGNOFF OPEN sqrd_tile (not signed off): 19 passed; open: equiv, rtl, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
```

Every failure of that run stands in `signoff/pending`.

| Check | Result | What the tool printed |
| --- | --- | --- |
| lock, design, size, goals | pass | 57,397 synthesized cells |
| bench, coverage, mutants | pass | lines 99.82%, branches 98.81%, mutants 96.7% and 95% |
| gatesim, structure, crossings | pass | |
| placement, grid | pass | |
| antenna | not applicable | the kit has no antenna rules |
| power, ir | pass | 22.25 mW on the workload, IR drop 0.271% (1.9 mV) against 1.5% |
| corners, parasitics | pass | |
| sdc, constrained, exceptions | pass | |
| routing | open | 4,690 router violations, among them cut shorts on V2 to V4 and 204 cut spacing faults on V3 |
| drc | open | 235 violations, M4 bends and M4 and M5 spacing |
| lvs | open | 296 shorts |
| slack | open | setup -0.04055 ns at func/SS, `read_b_slot` to `bnd.read_b_data[69]`, 11 of 23,767 endpoints; hold +3.1 ps at FF |
| clocks | open | slew 61.436 ps at TT against 60 ps on 2 of 11,801 clock pins; skew 83.7 ps |
| electrical | open | 321 pins over the slew limit at SS, worst 0.5077 ns against 0.32 ns |
| equiv, rtl | open | 272 `npv.norm` registers differ, since the layout holds the early norm read that 4a03dd2 took out |
| record | not applicable | the recording run wrote 14 figures to `runs/signoff.csv` |

The routing, DRC and LVS faults come from the unfinished detailed route. The
slew misses come from the repairs after placement, which kept the case
analysis on `scan_en`; the ECO stage now lifts it (commit dc03cf2), but did
not run in this trial. The flow's own report after routing gave +52.3 ps of
setup slack where the sign-off gives -40.55 ps on the same layout; the cause
of the difference was not found. The next pass must rebuild the tile from
the current RTL, so that equiv and rtl compare like with like.

Other figures of the run: die 91.26 um by 182.52 um, 66,575 placed cells
with 10,381 um2 of cell area (65.0% utilization), 399,579 um of wire, clock
arrival 265 ps at SS, setup slack +91.2 ps at TT and +131.4 ps at FF.
