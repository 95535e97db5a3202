# Tile sign-off, first whole run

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
