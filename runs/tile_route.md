# Tile route trial

The first pass from placement to GDS ran the clock tree, global route,
detailed route, final and view stages on the placement of run tile-place-b
(the scan enable tree and setup repair with a 10 ps margin, on the global
placement of tile-place-a, +10.9 ps at SS). Detailed routing was stopped
after its second pass, so the layout still has routing violations. The
figures are the stages' own reports, at SS for setup and FF for hold.

| Stage | Setup WNS / TNS at SS (ps) | Hold WNS at SS / FF (ps) | Clock latency at SS (ps) | Skew at SS (ps) | Electrical misses | Time |
| --- | --- | --- | --- | --- | --- | --- |
| tree built, before repair | -35.6 / -3,858.3 | -39.5 / -32.5 | 184.3 to 270.0 | 85.7 | 0 | |
| clock tree stage | -0.4 / -0.7 | +27.7 / +9.2 | 184.4 to 270.0 | 85.6 | 0 | 191 s |
| global route, before repair | -433.9 / -30,584.5 | -29.9 / -49.3 | 188.6 to 330.4 | 141.8 | 502 | |
| global route stage | -38.4 / -768.8 | +29.5 / +7.4 | 188.6 to 330.4 | 141.8 | 43 | 1,687 s |
| detailed route (2 passes) | +52.3 / 0 | -7.7 / -9.4 | 138.9 to 214.2 | 75.3 | 0 | 5,143 s |

```
route: 5739 violations left by the router
route: 0 antenna violations
route: ss setup WNS 52.3 ps, TNS 0.0 ps, hold WNS -7.7 ps, TNS -9.8 ps
route: ss clock clk latency 138.9 to 214.2 ps, spread 75.3 ps
final: 203317 filler cells
```

The global route estimate is far more pessimistic than the routed result:
the same paths lose 434 ps before repair at global route and gain 52 ps once
routed, and the clock spread goes from 141.8 ps back to 75.3 ps. Repairs
judged at global route therefore oversize the design. The detailed router
needs about 45 minutes a pass at 8 threads and 23 GB, and left 5,739
violations after two passes (20,700 after the first), so the tile needs a
lower routing density or more passes before its layout is clean. The hold
misses after routing (-9.4 ps at FF, TNS -102 ps) are for the ECO stage,
which did not run in this trial.

The tile's clock tree meets its own limits in the routed trial (latency at
most 214.2 ps against 350 ps, spread 75.3 ps against 80 ps). The routed
layout is `sqrd_tile_route.png`.
