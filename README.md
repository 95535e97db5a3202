# Roselite-SQRD

Roselite-SQRD is the sorted QR decomposition preprocessor of a 4x4 MIMO
detector. For every tone it takes the 4x4 complex channel H and twelve
received vectors, and returns the upper triangular R with a real diagonal, the
column order and z = Q^H y for each of the twelve symbols. It is built on
ASAP7 for a compute clock of 1,105.92 MHz (904.22 ps) as two hardened levels:
the tile `sqrd_tile`, and the top `sqrd_top` with eight tiles in one row, the
feeders, eight `fakeram_256x128` SRAMs, the result merge and an AHB-Lite
register block on a 245.76 MHz fabric clock.

![Routed top, run top-route-h, whose final DEF release-1.0 rebuilt byte for byte](runs/sqrd_top_route.png)

## Status

Release 1.0 is commit 6c0d181, and both levels are signed off. A clean
checkout of 6c0d181 ran `make signoff THREADS=8 SIGNOFF_JOBS=14` (run
release-1.0, 3 h 33 min: 2 h 34 min of build, 11 and 30 min of sign-off,
18 min of own checks). `signoff run --release` ended SIGNOFF PASS on
`sqrd_tile` (29 checks passed) and on `sqrd_top` (30 checks passed), with the
locked limits and the record compared, and every own check passed. The
release notes (`doc/release.rst`) give the GDS digests, and the record of
the release run (`runs/release.rst`) gives its figures.

Every figure in the table comes from release-1.0, that is from the flow and
RTL of 6c0d181. The rebuilt layouts have the same final netlists and DEF
files as the earlier clean rebuild rebuild-h, whose tile equals tile-route-e
and whose top is top-route-h. Two later commits change the flow without
changing the layouts. With 4a90615 the stage reports read the constraints
again after the SPEF, and with a0eb96e the GDS is written without dates. A
clean checkout of 4a90615 (run rebuild-i) rebuilt the same final netlists
and DEF files and signed off both levels with the same figures, and run
rebuild-j signed off the GDS of a0eb96e (run record "Rebuilds after release
1.0").
The other commits after 6c0d181 change only documents, run records and
pictures.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Cycles per tone, block | at most 40 | 27.62 | release-1.0 |
| Cycles per tone, tile | at most 320 | 220.93 | release-1.0 |
| Mutants caught, tile | 85% of all, 70% of control | 96.7%, 95% | release-1.0 |
| Mutants caught, top | 85% of all, 70% of control | 93.3%, 100% | release-1.0 |
| Line and branch coverage, tile | 90% | 99.8%, 98.8% | release-1.0 |
| Line and branch coverage, top | 90% | 99.9%, 99.1% | release-1.0 |
| Tile size | planned 52,000 cells, at most 78,000 | 57,312 cells at `TONES` = 2 | release-1.0 |
| Tile outline | at most 16,700 um2, twice as tall as wide | 91.26 um by 182.52 um, 16,657 um2 | release-1.0 |
| Tile starting utilization | 58% | 58.0% | release-1.0, own check |
| Tile setup slack, routed, SS | at least 0 | +4.4 ps | release-1.0 |
| Tile hold slack, routed, FF | at least 0 | +2.6 ps | release-1.0 |
| Tile slew, capacitance | 0.32 ns and the library's limits | no pin over | release-1.0 |
| Tile clock from the tile's clock pin, own check, SS | 350 ps insertion, 80 ps skew | 276.2 ps, 65.2 ps | release-1.0, own check |
| Tile IR drop | at most 1.5% | 0.223% | release-1.0 |
| Tile power on the workload, TT | none | 21.76 mW | release-1.0 |
| Tile routing, DRC, LVS, equivalence | clean | clean, all pass | release-1.0 |
| Tile pin match, west against east | same offsets and layer | 133 pairs on M4 | release-1.0, own check |
| Scan shift, own check | every chain shifts | all 4 tile chains at gate level and all 6 top chains | release-1.0, own check |
| SLVT share | at most 35% | tile 12.4%, top 4.8%, whole 12.2% | release-1.0, own check |
| Top setup slack, SS | at least 0 | +13.5 ps | release-1.0 |
| Top hold slack, FF | at least 0 | +0.6 ps | release-1.0 |
| Top port register skew | at most 45.2 ps | 30.1 ps at SS | release-1.0 |
| Top register clock slew, TT | at most 60 ps | 46.0 ps | release-1.0 |
| Top IR drop | at most 1.5% | 1.21% VDD, 1.18% VSS, at u_tile5 | release-1.0 |
| Top power on the workload, TT | none | 230.08 mW, each tile with its own run's 21.76 mW | release-1.0 |
| Top routing, DRC, LVS | clean | clean | release-1.0 |
| Top slew, capacitance | at most 0.32 ns and the library's limits | no pin over | release-1.0 |
| Top clock-domain crossings | pass | pass | release-1.0 |
| Tile clock pins at the top, own check, SS | within 245 ps and 20 ps | 234.8 ps, 12.2 ps apart (10.9 FF, 10.5 TT) | release-1.0, own check |
| Clock through the hierarchy, own check, SS | 595 ps, 100 ps skew | 514.2 ps, 77.0 ps | release-1.0, own check |
| Top on the tile models against flat timing | within 10 ps | largest +6.5 ps at SS, +10.0 ps at FF, +3.0 ps at TT | release-1.0, own check |

## Test command and tools

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model and case checks, the four-state simulation, both
benches with coverage and mutants, the tile through detailed placement, the
early sign-off checks at both levels and the floorplan check.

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
`THREADS` that the record was made at (8). At that count release-1.0 and
rebuild-h gave the same final netlists and DEF files; other counts were not
tried. `SIGNOFF_JOBS` (default `THREADS`) sets the jobs of the sign-off
runs, which do not change the layouts: `make signoff THREADS=8
SIGNOFF_JOBS=14`.

## Documents

The specification with its floorplan and clocking (`doc/plan.rst`), the
interface (`doc/interface.rst`), the top's micro-architecture
(`doc/top.rst`), the design review (`doc/design_review.rst`), the integration
notes (`doc/integration.rst`), the hand-off notes (`doc/handoff.rst`), the
release notes (`doc/release.rst`) and the run table with its records
(`runs/index.rst`).

## Open items

Every open sign-off item stands in `signoff/pending` with its figure; the
list is empty. Open beside it:

- The flat-timing check passes with +10.0 ps at FF in release-1.0, on its
  limit. About 2 ps at SS is the top's clock driver seeing the tile's `clk`
  pin as one lumped 16.08 fF.
- Top hold at FF is +0.6 ps in release-1.0.
- The ECO's full reroutes route the clock nets again, so the tree to the
  tile clock pins changes from run to run; the swap stage trims its spread
  afterwards (design review C12).
- The ECO routes both levels again in full, because the incremental route
  stops on DRT-1231 at pins of cells that it did not change (tried with the
  touched nets alone and with all nets beside each changed cell dropped).
- The sign-off command times the top on the tile's main Liberty views only;
  the early views that the flow and the flat-timing check read with `-min`
  cannot be given to it.
- The flat-timing check re-times path by path only the pin checks whose pin
  slacks differ, so an error common to both views at a pin would pass.
- The kit has no antenna rules and no LVS deck, so neither level was checked
  for antennas and the LVS extracted no device. The DRC deck ran on 38 of the
  tile's 190 windows and 410 of the top's 2,047 windows.

Known weaknesses of the bench: the surviving mutants (tile: the squarer
clamp, which no legal input reaches, and a Givens wait on another row's phase
that only adds latency; top: two extra SRAM write enables that only hit a
word being read in the same cycle). The mask run bounds the packet latency
with figures measured on the present RTL. The tile's `res_last` and
`res_data` are unknown until the first packet, guarded only by `res_valid`.
