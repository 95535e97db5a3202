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
| `runs/README.md` | run table and records of the runs that decided something |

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
(`runs/README.md` gives the commit of each). The bench and mutant figures are
from the CI run of commit ca41770 on a clean checkout, which passed in 16
minutes; the RTL and the benches have not changed since. The top's sign-off
figures come from top-signoff-1 (flow of 8cf8f1a) and top-signoff-2t (flow of
0c184fe), both with the route trial tile's views.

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
| SLVT share, tile and top | at most 35% | 13.3%, 5.2% | tile-place-d, top-place-e |

Both levels have been taken from placement to GDS and through one whole
sign-off run each, and neither is signed off.

The tile's first pass is run tile-route-b on the placement of tile-place-b
with two detailed-route passes; its whole sign-off run ended SIGNOFF OPEN,
with 19 checks passed and equiv, rtl, routing, drc, lvs, slack, clocks and
electrical open (`runs/tile_signoff.md`). Its figures:

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Tile setup slack, routed, SS | at least 0 | -40.55 ps on 11 endpoints | tile sign-off |
| Tile hold slack, routed, FF | at least 0 | +3.1 ps | tile sign-off |
| Tile clock insertion, SS | at most 350 ps | 265 ps | tile sign-off |
| Tile clock skew, SS | at most 80 ps | 83.7 ps | tile sign-off |
| Tile IR drop | at most 1.5% | 0.271% | tile sign-off |
| Tile power on the workload | none | 22.25 mW | tile sign-off |
| Tile routing, DRC, LVS | clean | 4,690 router violations, 235 DRC, 296 shorts | tile sign-off |

The top's first whole sign-off run, top-signoff-1, ran on route run
top-route-a (the committed flow of 8cf8f1a, routed clean, with the route
trial tile's views and GDS in the eight tiles) and ended SIGNOFF FAIL: most
failures were pending rows for checks that passed, and the rest are in
`runs/top_signoff.md`. Its figures:

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Top setup slack, functional, SS | at least 0 | +2.9 ps | top-signoff-1 |
| Top hold slack, functional, FF | at least 0 | +7.2 ps | top-signoff-1 |
| Top hold slack, shift, SS | at least 0 | -92.9 ps, rst_n into the reset synchronizer | top-signoff-1 |
| Top routing | clean | 0 router violations, 0 opens | top-signoff-1 |
| Top IR drop | at most 1.5% | 0.485% | top-signoff-1 |
| Top power on the workload, TT | none | 56.75 mW, 49.04 mW of it in tiles and SRAMs | top-signoff-1 |
| Top DRC | clean | 71,251 V6 spacing in the grid's via arrays (fixed since), 986 inside the trial tiles | top-signoff-1 |
| Top LVS | clean | one short between VDD and VSS | top-signoff-1 |

The fixes that this run called for are in the flow and the configuration
(commit 0c184fe), and the top has been rebuilt with them and with its own
tree to the tile clock pins (route run top-route-b, still with the route
trial tile's views; `runs/top_clock.md`). No whole sign-off run has judged
that rebuild; a run of slack, clocks, electrical and routing alone
(top-signoff-2t, `runs/top_signoff.md`) found the rst_n hold mended, the port
register skew down to one register (u_merge.packet_sent, 150 ps early), setup
-0.11 ps on one endpoint, hold -15.7 ps at FF on two SRAM write data pins,
and 110 slew misses on the scan enable of the merge's result registers. The
own clock-tree check on it passes the top's tree at every corner (tile clock
pins at 226.3 to 244.4 ps, 18.1 ps apart, at SS, against 245 ps and 20 ps),
and misses skew through the hierarchy at SS (104.9 ps against 100 ps) and
the route trial tile's own skew at SS (85.7 ps against 80 ps).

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

`check-xprop` runs in CI. `check-clock-tree` ran on the top of route run
top-route-b with the route trial tile; the others ran on trial data taken
from the first route trial. Their misses are in the open items.
The top's scan shift simulation stands each tile in as a shift register of
its traced length and polarity, because the gate-level top would take about
13 hours in Icarus; the tile's own chains are simulated at gate level.

## RTL freeze

The RTL is frozen as of the commit that declares it (the RTL files are those
of 4a03dd2 and 828d2b0, unchanged since). From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Open items

Every open item stands in `signoff/pending` with its figure. In short:

- The tile's layout is the route trial's, of the RTL before 4a03dd2, so
  equiv and rtl compare unlike netlists; its detailed route is unfinished
  (4,690 violations), its LVS has shorts, and it misses setup by 40.55 ps,
  clock slew at TT on 2 pins and 321 slew limits. A rebuild from the current
  RTL reached global routing with a lighter use of M2 and M3 (0.45 and 0.40
  kept back; M2 demand from 228k to 176k, setup estimate before repair from
  -434 to -182 ps), but its repairs on the global-route wires did not end
  within 40 minutes, and its rerun without them stopped on GRT-0183 at a
  gated clock net that carried a non-default rule; the flow now repairs the
  tile's setup and slew in the ECO stage on the extracted wires and takes the
  clock nets' non-default rules off before global routing. That rebuild has
  not run to the end.
- The top's whole sign-off run misses hold in shift mode on rst_n (-92.9 ps),
  port register skew (64.7 ps against 45.2 ps), 13 slew limits, DRC (the
  grid's V6 spacing, fixed since, and the trial tiles' own markers) and has one
  VDD-VSS short that was not located; its record row is not written.
- The own clock-tree check passes the top's tree at every corner on
  top-route-b but misses skew through the hierarchy at SS; the flat-timing
  check has not run on that rebuild.
- `make signoff` has not run from a clean checkout since the tile's global
  route changes, so the committed tile flow after global routing is untried.

Known weaknesses of the bench: the mutants that survive are two at each level
(tile: the squarer clamp, which no legal input reaches, and a Givens wait on
another row's phase that only adds latency; top: two extra SRAM write enables
that only hit a word being read in the same cycle). The mask run bounds the
packet latency with figures measured on the present RTL, so a legitimate
slower design fails it until the figures are renewed. The tile's `res_last`
and `res_data` are unknown until the first packet, guarded only by
`res_valid`.
