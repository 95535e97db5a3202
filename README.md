# Roselite-SQRD

Roselite-SQRD is the sorted QR decomposition preprocessor of a 4x4 MIMO
detector. For every tone it takes the 4x4 complex channel H and twelve
received vectors, and returns the upper triangular R with a real diagonal, the
column order and z = Q^H y for each of the twelve symbols. It is built on
ASAP7 for a compute clock of 1,105.92 MHz (904.22 ps) as two hardened levels:
the tile `sqrd_tile`, and the top `sqrd_top` with eight tiles in one row, the
feeders, eight `fakeram_256x128` SRAMs, the result merge and an AHB-Lite
register block on a 245.76 MHz fabric clock.

![Routed top of run top-route-i: eight tiles in one row, the SRAMs and feeders to the west, the merge and register block in the north strip](runs/sqrd_top_route.png)

## Status

Release 1.0 is commit 6c0d181, and both levels are signed off there. A clean
checkout of it ran `make signoff THREADS=8 SIGNOFF_JOBS=14` (run release-1.0,
3 h 33 min) and `signoff run --release` ended SIGNOFF PASS on both levels,
with every own check passing. To rebuild it, check out 6c0d181 and run the
same command. Its figures and GDS digests are in the release notes
(`doc/release.rst`, section Release 1.0).

Release 1.1 recovers tile area at the same clock, throughput and results. It
is work in progress and is not signed off. The boundary unit's two vectoring
CORDIC pipelines, each idle on more than 95% of cycles, are replaced by one
pipeline that the phase and Givens vectorings share (design review F1 to F5,
run record "Tile area recovery"). The tile synthesizes to 51,387 cells
against 57,312, short of the 48,000 that release 1.1 aims for, and its
outline shrinks to 86.94 um by 173.88 um.

A clean checkout of aa572c4 was built at 8 threads (runs tile-route-h and
top-route-j), and it did not close:

- Removing the RTL assertion (d857ee4) changed the mapped tile netlist,
  from 51,510 to 51,387 cells, although synthesis ignores assertions.
- The rebuilt tile's second ECO pass left -42.6 ps at SS, and its first
  sign-off failed slew at FF on one net. Two new tile stages close both: a
  useful-skew step in the swap stage (2b13868) and a slew stage after it
  (66af7ab, a14181b). On the same routed database the tile then
  signed off: SIGNOFF PASS with 28 checks (run tile-signoff-h3, `--record`),
  setup +4.3 ps at SS, hold +4.0 ps at FF, 19.81 mW.
- The top, built on the rebuilt tile's views before the slew stage
  (top-route-j), left -137.7 ps at SS after the clock tree and stopped at
  global routing with 120 overflows. Its cause has not been found. So
  release 1.1 has no top that closes on the tile that the committed flow
  builds, and no run with `--release` has been made.

The tile figures below come from tile-route-h. It was built from aa572c4
through the ECO passes, then run again from the swap stage with the flow of
a14181b, whose earlier stages have the same inputs. The top figures come
from top-route-i (commit 4f55c4b) on the earlier tile of tile-route-g, whose
views are no longer the committed ones. The commits after a14181b change
documents, run records, pictures, runs/signoff.csv and the committed tile
views only.

## Targets

The first column of figures is release 1.1's work so far, with the run that
made each figure. The second is release 1.0 (run release-1.0, commit 6c0d181).

| Target | Limit | Release 1.1 so far | Run | Release 1.0 |
| --- | --- | --- | --- | --- |
| Cycles per tone, block | at most 40 | 27.62 | tile-signoff-h3 | 27.62 |
| Cycles per tone, tile | at most 320 | 220.93 | tile-signoff-h3 | 220.93 |
| Mutants caught, tile | 85% of all, 70% of control | 96.7%, 95% | tile-signoff-h3 | 96.7%, 95% |
| Line and branch coverage, tile | 90% | 99.8%, 98.8% | tile-signoff-h3 | 99.8%, 98.8% |
| Tile size, release 1.1 target | at most 48,000 cells | 51,387 cells at `TONES` = 2, missed | tile-signoff-h3 | 57,312 |
| Tile size, sign-off limit | planned 52,000 cells, at most 78,000 | 51,387 cells | tile-signoff-h3 | 57,312 |
| Tile outline | at most 16,700 um2, twice as tall as wide | 86.94 um by 173.88 um, 15,117 um2 | tile-signoff-h3 | 91.26 um by 182.52 um, 16,657 um2 |
| Tile starting utilization | 58% | 57.6% | tile-route-h floorplan | 58.0% |
| Tile setup slack, routed, SS | at least 0 | +4.3 ps | tile-signoff-h3 | +4.4 ps |
| Tile hold slack, routed, FF | at least 0 | +4.0 ps | tile-signoff-h3 | +2.6 ps |
| Tile port register skew, SS | at most 45.2 ps | 33.1 ps | tile-signoff-h3 | 36.6 ps |
| Tile slew, capacitance | 0.32 ns and the library's limits | no pin over (worst 300.4 ps at FF) | tile-signoff-h3 | no pin over |
| Tile clock from the tile's clock pin, SS, own script | 350 ps insertion, 80 ps skew | 270.9 ps, 58.9 ps | own-checks-i (tile-route-g, top-route-i) | 276.2 ps, 65.2 ps |
| Tile IR drop | at most 1.5% | 0.32% | tile-signoff-h3 | 0.223% |
| Tile power on the workload, TT | none | 19.81 mW | tile-signoff-h3 | 21.76 mW |
| Tile routing, DRC, LVS, equivalence | clean | clean, all pass | tile-signoff-g | clean |
| Tile clock pins at the top, own script, SS | within 245 ps and 20 ps | 212.8 ps, 13.4 ps apart (14.4 FF, 12.7 TT) | own-checks-i (tile-route-g, top-route-i) | 234.8 ps, 12.2 ps apart |
| Clock through the hierarchy, own script, SS | 595 ps, 100 ps skew | 487.5 ps, 72.6 ps | own-checks-i (tile-route-g, top-route-i) | 514.2 ps, 77.0 ps |
| Top on the tile models against flat timing, own script | within 10 ps | largest +8.8 ps at FF, -2.3 ps at SS, -1.7 ps at TT | own-checks-i (tile-route-g, top-route-i) | +10.0 ps at FF |
| SLVT share, own script | at most 35% | tile 12.4%, top 5.2%, whole 12.2% | own-checks-i (tile-route-g, top-route-i) | 12.4%, 4.8%, 12.2% |
| Tile pin match, west against east, own script | same offsets and layer | 133 pairs on M4 | own-checks-i (tile-route-g, top-route-i) | 133 pairs on M4 |
| Scan shift, own script | every chain shifts | all 4 tile chains and all 6 top chains | own-checks-i (tile-route-g, top-route-i) | all |
| Four-state simulation, own script | no unknown control output after reset | pass | own-checks-i (tile-route-g, top-route-i) | pass |
| Top die | none | 845.86 um by 213.84 um, 180,879 um2 | top-route-i | 880.42 um by 222.48 um, 195,876 um2 |
| Top setup slack, SS | at least 0 | +3.6 ps | top-signoff-i | +13.5 ps |
| Top hold slack, FF | at least 0 | +3.0 ps | top-signoff-i | +0.6 ps |
| Top port register skew, SS | at most 45.2 ps | 39.5 ps | top-signoff-i | 30.1 ps |
| Top register clock slew, TT | at most 60 ps | 46.6 ps | top-signoff-i | 46.0 ps |
| Top IR drop | at most 1.5% | 0.97% | top-signoff-i | 1.21% VDD, 1.18% VSS |
| Top power on the workload, TT | none | 216.29 mW, each tile with its own run's 19.93 mW | top-signoff-i | 230.08 mW |
| Mutants caught, top | 85% of all, 70% of control | 93.3%, 100% | top-signoff-i | 93.3%, 100% |
| Line and branch coverage, top | 90% | 99.9%, 99.1% | top-signoff-i | 99.9%, 99.1% |
| Top routing, DRC, LVS | clean | routing pass, DRC pass (0 violations), LVS pass | top-signoff-i | clean |
| Top slew, capacitance | at most 0.32 ns and the library's limits | no pin over | top-signoff-i | no pin over |
| Top clock-domain crossings | pass | pass | top-signoff-i | pass |
| Top gate-level simulation | every run passes | fail, see Open items | top-signoff-i | pass |

## Test command and tools

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model and case checks, the four-state simulation, both
benches with coverage and mutants, the tile through detailed placement, the
early sign-off checks at both levels and the floorplan check. The unit
benches of the CORDIC units and of the tile at `TONES` = 1, 2 and 3 run with
`tests/run_tile_unit.sh`, outside CI.

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS means signed off), Yosys with `read_slang`, OpenROAD
with its GUI library (for the pictures), OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout, ImageMagick's `convert` (pictures only), Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
(default `/opt/orfs/flow`). `.ci/run` installs `make`, `rsync` and NumPy where
missing and stops when one of the EDA tools is missing.

## Make targets

| Target | What it does |
| --- | --- |
| `make ci` | the CI checks above |
| `make bench`, `make mutants` | the benches at both levels, with coverage and mutants for the second |
| `make busy` | the busy cycles of each tile datapath unit in the workload, release 1.0 against the work tree |
| `make tile-units` | the tile's cells per unit, from a synthesis that keeps the modules apart |
| `make tile-place` ... `make tile-gds`, `make top-place` ... `make top-gds` | the flow of a level stage by stage, each stage saved under `build/` |
| `make tile-views`, `make views` | the tile's LEF and Liberty views; all hand-off views under `build/views` |
| `make views-commit` | copy the tile's built LEF and Liberty into `views/` |
| `make own-checks` | the project's own checks of the final design |
| `make pictures` | both levels with cells coloured by unit and the ten worst paths |
| `make signoff` | every level to GDS, the views, the release sign-off of both levels (`--release`), and the own checks |
| `make record` | the sign-off of both levels with `--record`, which writes runs/signoff.csv |

Every stage keeps a digest of its inputs and settings, so that it reruns when
their content changes. `make signoff` takes several hours: in release-1.0,
2 h 34 min to build both levels at 8 threads, then the sign-off runs at 14
jobs (11 min for the tile and 30 min for the top) and 18 min of own checks.
A release compares its figures with runs/signoff.csv, so build at the
`THREADS` that the record was made at (8). `SIGNOFF_JOBS` (default
`THREADS`) sets the jobs of the sign-off runs, which do not change the
layouts: `make signoff THREADS=8 SIGNOFF_JOBS=14`.

## Documents

The specification with its floorplan and clocking (`doc/plan.rst`), the
interface (`doc/interface.rst`), the top's micro-architecture
(`doc/top.rst`), the design review (`doc/design_review.rst`), the integration
notes (`doc/integration.rst`), the hand-off notes of release 1.0
(`doc/handoff.rst`), the release notes (`doc/release.rst`) and the run table
with its records (`runs/index.rst`).

## Open items

Every open sign-off item stands in `signoff/pending` with its figure and
cause. Open in release 1.1:

- The tile misses the release 1.1 target of at most 48,000 synthesized cells
  at 51,387 (pending row `tile-cells`). The four attempts and why the rest of
  the tile stays are in the run record "Tile area recovery": the rotation
  pipelines and the register file are busy or hold both tones, and the
  squarer sits in the pivot loop, whose latency the locked mask run holds to
  release 1.0's.
- The top has not been closed on the tile that the committed flow builds
  (pending row `top-rebuild`). Run top-route-j, on tile-route-h's views,
  left -137.7 ps at SS after the clock tree on the top's `scan_in` ports to
  `u_tile0`, and stopped at global routing with 120 overflows at the east
  edge of the result region. The cause has not been found. The top figures
  above are of top-route-i, on tile-route-g.
- The top's sign-off run top-signoff-i failed gatesim (pending row
  `sqrd_top:gatesim`), because the RTL assertion on the vectoring
  pipeline's entry rule fired before reset in the random-start runs. Commit
  d857ee4 removes it, and a gatesim run passes there. No whole top run has
  been made since. The assertion's rule stays checked by the unit bench of
  the shared pipeline.
- No run with `--release` has been made for release 1.1. The own checks
  (clock trees, flat timing, SLVT, pins, scan shift) were last run on
  tile-route-g and top-route-i (own-checks-i), and not on tile-route-h.
- Each ECO pass routes every net again and loses 40 to 65 ps of what its
  repair gained (tile-route-h). The tile closes only through the swap
  stage's useful-skew step, which is greedy and has been run on this one
  database. The incremental route, which stopped on DRT-1231 after a timing
  repair in earlier trials, routed the slew stage's few nets cleanly.
- `flow/open.tcl` reads the SDC before a stage reads its SPEF, so the port
  budgets' reference pin is picked from arrivals without wires until a
  stage reads the constraints again (the ECO, route and useful-skew steps
  do; the swap stage's first three steps do not).
- The sign-off command times the top on the tile's late Liberty views only.
  The flat-timing check re-times path by path only the pin checks whose
  slacks differ between the views, so an error common to both would pass.
- The kit has no antenna rules and no LVS deck, so neither level was checked
  for antennas and the LVS extracted no device. The DRC deck runs on a
  sample of windows.
- The unit benches (`tests/run_tile_unit.sh`) and the busy-cycle probe
  (`make busy`) run outside CI. The locked unit bench of the CORDIC
  pipelines is built against release 1.0's vectoring CORDIC, taken from the
  history, since it does not fit the shared one.

Known weaknesses of the bench: the surviving mutants (tile: the squarer
clamp, which no legal input reaches, and a Givens wait on another row's phase
that only adds latency; top: two extra SRAM write enables that only hit a
word being read in the same cycle). The mask run bounds the packet latency
with release 1.0's figures, which the shared pipeline keeps. The tile's
`res_last` and `res_data` are unknown until the first packet, guarded only by
`res_valid`.
