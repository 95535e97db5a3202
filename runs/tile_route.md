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

The tile's clock tree met its own limits in the routed trial by the route
stage's report (latency at most 214.2 ps against 350 ps, spread 75.3 ps
against 80 ps), which the own check on the trial's final data did not
confirm (85.7 ps).

## tile-route-c: the rebuild from the current RTL

Run tile-route-c takes the placement of tile-place-d (RTL of 4a03dd2) through
the committed flow of 2338ccb: clock tree, global route with hold repair only
(M2 0.45, M3 0.40, M4 0.20, M5 0.15 kept back; the clock nets' non-default
rules taken off), detailed route, and two ECO passes, each a repair on the
extracted wires followed by a detailed route from a fresh global route.
Its clock tree stage ran before that commit, from a flow whose clock tree
script differs from the committed one only in steps that do nothing on the
tile (the SRAM clock pins, and moving registers off branch nets, of which the
tile's tree has none). Setup figures are at SS, hold at FF, all timed on
SPEF read back.

| Stage | Setup WNS / TNS at SS (ps) | Hold WNS at FF (ps) | Electrical misses, scan enables free | Router violations | Time |
| --- | --- | --- | --- | --- | --- |
| global route, estimate | -66.8 / -11,968.8 | -1.5 | 66 | - | 437 s |
| global route stage, after hold repair | -66.8 / -11,968.0 | +10.0 | 66 | overflow 0 | |
| detailed route | -104.1 / -7,931.4 | 0.0 | 129 | 0 | 2,297 s |
| ECO pass 1: repaired to +19.5 ps on the route's wires, routed again | -56.4 / -9,331.6 | -5.0 | 45 | 0 | 423 s + 1,960 s |
| ECO pass 2: repaired to +20.0 ps on pass 1's wires, routed again | -27.7 / -4,050.0 | +0.5 | 48 | 0 | 413 s + 1,952 s |

The ECO repairs on the route's extracted wires, and the fresh route that
follows moves enough wires that its gains do not carry over in full: pass 1
repaired the routed -104.1 ps to +19.5 ps on its own estimate and came out
at -56.4 ps. The worst paths after pass 1 are the norm unit's 20-level sums
from npv.ready_slot into npv.norm, with the capture clock 47 ps earlier than
the launch clock; pass 2 took them to -27.7 ps (TNS -4,050.0 ps), which
the sign-off run confirms. The incremental route that the top's ECO uses stopped on
DRT-1231 on the tile, in every try, at one flop's scan enable pin.

The register clock pins arrive 194.1 to 257.8 ps after the tile's first
clock buffer at SS on the routed tree (derates off, maximum rising arrival),
63.7 ps apart; the stage reports' latency column pairs the early and late
analyses and reads wider. The routed layout is `sqrd_tile_route.png`.

The detailed-route row of tile-route-b above (+52.3 ps) was timed straight
after extraction in the route session; that timing reads far too well (the
sign-off run of the same layout found -40.55 ps), and the stages now time on
their SPEF read back.
