# Roselite-SQRD

Roselite-SQRD is the sorted QR decomposition preprocessor of a 4x4 MIMO
detector. For every tone it takes the 4x4 complex channel H and twelve
received vectors, and returns the upper triangular R with a real diagonal, the
column order and z = Q^H y for each of the twelve symbols. It is built on
ASAP7 for a compute clock of 1,105.92 MHz (904.22 ps) as two hardened levels:
the tile `sqrd_tile`, and the top `sqrd_top` with eight tiles in one row, the
feeders, eight `fakeram_256x128` SRAMs, the result merge and an AHB-Lite
register block on a 245.76 MHz fabric clock.

The test command is `make ci`, which `.ci/run` calls after installing what it
needs.

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | specification: data flow, arithmetic, tile and top units, clocks, modes, budgets, floorplan |
| `doc/interface.rst` | ports, registers, packet formats, resets and ordering rules |
| `doc/top.rst` | micro-architecture of the top |
| `doc/design_review.rst` | review cases R1 to R10 and S1 to S4 with their fixes and tests |
| `doc/integration.rst` | what an integrator connects and provides |
| `runs/index.rst` | run table and records of the runs that decided something |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS means signed off), Yosys with `read_slang`, OpenROAD,
OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (default
`/opt/orfs/flow`). `.ci/run` installs `make`, `rsync` and NumPy where missing
and stops when one of the EDA tools is missing.

## Make targets

| Target | What it does |
| --- | --- |
| `make ci` | model and case checks, four-state simulation, both benches with coverage and mutants, the tile through detailed placement, early checks at both levels, floorplan check |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make model-check` | bit-exact model against a floating-point sorted QR |
| `make cases-check` | the committed test cases equal what `model/gen_cases.py` writes |
| `make tile-place`, `make top-place` | synthesis, floorplan, global and detailed placement of a level |
| `make tile-views` | the tile's LEF and Liberty at SS, TT and FF |
| `make early` | `signoff run --early` at both levels |
| `make mutants` | both benches with their coverage and mutants |
| `make check-xprop` | four-state simulation: no control output of the top unknown after reset |
| `make own-checks` | the project's own checks of the final design (below) |
| `make check-floorplan` | holds the placed tile to the floorplan and scan targets |
| `make tile-cts` ... `make tile-gds`, `make top-cts` ... `make top-gds` | clock tree, routing, ECO, final views and GDS of a level |
| `make signoff` | every level to GDS, then the whole sign-off and the own checks |

Every stage writes its database under `build/` and keeps a digest of its
inputs and settings, so that it reruns when their content changes.

## Results

The figures below come from the runs named beside them
(`runs/index.rst` gives the commit of each). The bench and mutant figures are
from the CI run of commit ca41770 on a clean checkout, which passed in 16
minutes; the RTL and the benches have not changed since (the CI run of
68e9fd0 passed as well). The layout and sign-off figures come from the
rebuild of both levels, runs tile-route-c and top-route-c, and their
recorded sign-off runs tile-signoff-c and top-signoff-c, made with the flow
of commit b50894b (the tile's stages with the same scripts as far as the tile
is concerned).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Cycles per tone, block | at most 40 | 27.62 | bench, workload |
| Cycles per tone, tile | at most 320 | 220.93 | bench, workload |
| Mutants caught, tile | 85% of all, 70% of control | 29 of 30, 19 of 20 | CI mutants |
| Mutants caught, top | 85% of all, 70% of control | 28 of 30, 20 of 20 | CI mutants |
| Line and branch coverage, tile | 90% | 99.8%, 98.8% | coverage, commit aa38920 |
| Line and branch coverage, top | 90% | 99.9%, 99.1% | coverage, commit aa38920 |
| Tile size | planned 52,000 cells, at most 78,000 | 57,397 cells at `TONES` = 2 | tile-place-d |
| Top size, own logic | planned 28,000 cells, at most 42,000 | 7,914 cells | top-place-e |
| Tile setup WNS, placed, SS | no worse than -45 ps | +20.5 ps | tile-place-d |
| Top setup WNS on `clk`, placed, SS | no worse than -45 ps | +61.8 ps | top-place-e |
| Tile starting utilization | 58% | 57.8% | tile-place-d |
| Tile outline | at most 16,700 um2, twice as tall as wide | 91.26 um by 182.52 um, 16,657 um2 | tile-place-d |
| SLVT share, tile and top | at most 35% | 13.3%, 5.2% | tile-place-d, top-place-e |

Both levels have been taken from placement to GDS and through whole
sign-off runs, and neither is signed off.

The tile was rebuilt from the current RTL as run tile-route-c (placement of
tile-place-d, flow of 2338ccb, `runs/tile_route.rst`): routed clean, with two
ECO passes. Its recorded sign-off run tile-signoff-c ended SIGNOFF OPEN,
25 checks passed, slack and electrical open (`runs/tile_signoff.rst`):

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Tile setup slack, routed, SS | at least 0 | -27.7 ps on 271 of 23,699 endpoints | tile-signoff-c |
| Tile hold slack, routed, FF | at least 0 | +1.8 ps | tile-signoff-c |
| Tile clock registers from the first clock buffer, SS | 350 ps insertion, 80 ps skew | 194.1 to 257.8 ps, 63.7 ps apart | tile-route-c, own query of the ECO database |
| Tile power on the workload | none | 21.77 mW | tile-signoff-c |
| Tile slew | at most 0.32 ns | 48 scan enable pins over at SS, worst 0.3514 ns | tile-signoff-c |
| Tile routing, DRC, LVS, equivalence | clean | clean, all pass | tile-signoff-c |

The top was rebuilt with the views of tile-route-c in all eight tiles as
run top-route-c (flow of b50894b, `runs/index.rst`), routed clean with two
ECO passes, and judged by the recorded whole sign-off run top-signoff-c
(`runs/top_signoff.rst`), which ended SIGNOFF FAIL: on IR drop, which was not on the pending list
when the run began, and on a pending DRC row for a check that now passes.
Both rows are mended; no run has judged the mended list yet. Its figures:

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Top setup slack, functional, SS | at least 0 | -10.19 ps on 1 of 6,721 endpoints, u_tile0/res_last to credit_return[0] | top-signoff-c |
| Top hold slack, FF | at least 0 | +10.04 ps | top-signoff-c |
| Top port register skew, SS | at most 45.2 ps | 111.8 ps, 37 of 422 port registers over | top-signoff-c |
| Top slew, capacitance | limits of the library | no pin over | top-signoff-c |
| Top routing, LVS | clean | clean | top-signoff-c |
| Top DRC | clean | clean | top-signoff-c |
| Top IR drop | at most 1.5% | 1.70% VDD, 1.55% VSS, in u_tile5 and u_tile1 | top-signoff-c |
| Top power on the workload, TT | none | 229.79 mW, each tile counted with its own run's 21.77 mW | top-signoff-c |
| Top tile clock pins, own check, SS | 245 ps, 20 ps apart | 201.8 to 229.1 ps, 27.4 ps apart | own check on top-route-c |
| Clock through the hierarchy, own check, SS | 595 ps, 100 ps skew | 409.3 to 502.2 ps, 92.9 ps | own check on top-route-c |

The earlier top runs (top-signoff-1 on top-route-a and the partial
top-signoff-2t on top-route-b, both with the route trial tile's views) are
recorded in `runs/top_signoff.rst`; the fixes they called for are in the flow.

## Own checks

`make own-checks` runs the project's own checks of the final design, each of
which was seen to fail on a bad input. They stand beside the sign-off command
and check what the specification asks beyond it.

| Check | Script | What it holds |
| --- | --- | --- |
| `check-tile-pins` | `scripts/check_tile_pins.py` | each west chain pin of the tile LEF has its east twin at the same offset and layer |
| `check-utilization` | `scripts/check_utilization.tcl` | starting utilization of the tile at 58%, final utilization of each level |
| `check-slvt` | `scripts/check_slvt.py` | SLVT cells at most 35% at each level and overall |
| `check-clock-tree` | `scripts/check_clock_tree.sh` | tile tree within 350 ps and 80 ps, top tree to the tile clock pins within 245 ps and 20 ps, 595 ps and 100 ps through the hierarchy, at each corner |
| `check-scan-shift` | `scripts/scan_shift.py` | a pattern shifted through every chain of the final netlists |
| `check-flat-timing` | `scripts/check_flat_timing.sh` | the top timed flat with the tile netlists and parasitics against the top timed on the tile's Liberty, within 10 ps at every tile pin |
| `check-xprop` | `scripts/xprop_sim.sh` | no control output of the top unknown after reset, in four-state simulation |

`check-xprop` runs in CI. All seven ran on the final data of tile-route-c
and top-route-c (`build/own-checks/`): tile pins, utilization (tile 57.8% at
the start, 64.1% at the end), SLVT (12.3% tile, 4.7% top, 12.1% overall),
scan shift (all 4 tile chains at gate level, all 6 top chains) and xprop
pass; the clock-tree check passes the tile (194.1 to 257.8 ps, 63.7 ps apart
at SS) and the hierarchy (92.9 ps at SS) and misses the spread of the tile
clock pins (27.4 ps at SS against 20 ps); the flat-timing check misses
(16,157 of 18,690 pin checks over 10 ps or unmatched). Their misses are in
the open items.
The top's scan shift simulation stands each tile in as a shift register of
its traced length and polarity, because the gate-level top would take about
13 hours in Icarus; the tile's own chains are simulated at gate level.

## RTL freeze

The RTL is frozen as of the commit that declares it (the RTL files are those
of 4a03dd2 and 828d2b0, unchanged since). From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Open items

Every open item stands in `signoff/pending` with its figure. In short:

- Tile setup: -27.7 ps at SS on 271 endpoints, the norm unit's 20-level sums
  (npv.ready_slot to npv.norm) with the capture clock about 47 ps ahead of
  the launch clock. Each ECO pass reroutes the tile in full (the incremental
  route stopped on DRT-1231), which gives back part of the repair: the two
  passes went -104.1, -56.4, -27.7 ps.
- Tile slew: 48 scan enable pins of the register file's clock gates and flops
  over 0.32 ns at SS (worst 0.3514 ns), 102 at FF.
- Top setup: -10.19 ps on credit_return[0] from u_tile0/res_last; its leaf of
  the register tree (which also clocks u_merge.packet_sent) runs about 110 ps
  ahead of the other port registers, so the port register skew misses too
  (111.8 ps on 37 of 422 against 45.2 ps). The branch-register move in the
  clock tree script took packet_sent off the branch net, onto that early leaf.
- Top IR drop: 1.70% on VDD against 1.5%, at the tiles, with the tiles' power
  now counted from their own run (229.79 mW in all, against 56.75 mW in
  top-signoff-1 on the route trial tile).
- Top levels: the tile's run is OPEN, not PASS.
- Own checks: the tile clock pins are 27.4 ps apart at SS (limit 20 ps; 18.1
  ps in top-route-b, before TILE_INNER_LATENCY moved from 175 to 226 ps and
  the SRAM clock buffers grew); flat timing against the tile model differs by
  more than 10 ps at most tile pins, cause not found.
- `make signoff` has not run from a clean checkout since the ECO changes; the
  two levels were built stage by stage with the committed scripts, as the
  run table says.

Known weaknesses of the bench: the mutants that survive are two at each level
(tile: the squarer clamp, which no legal input reaches, and a Givens wait on
another row's phase that only adds latency; top: two extra SRAM write enables
that only hit a word being read in the same cycle). The mask run bounds the
packet latency with figures measured on the present RTL, so a legitimate
slower design fails it until the figures are renewed. The tile's `res_last`
and `res_data` are unknown until the first packet, guarded only by
`res_valid`.
