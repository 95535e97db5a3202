# Roselite-SQRD

Roselite-SQRD is the sorted QR decomposition preprocessor of a 4x4 MIMO
detector. For every tone it takes the 4x4 complex channel H and twelve
received vectors, and returns the upper triangular R with a real diagonal, the
column order and z = Q^H y for each of the twelve symbols. It is built on
ASAP7 for a compute clock of 1,105.92 MHz (904.22 ps) as two hardened levels:
the tile `sqrd_tile`, and the top `sqrd_top` with eight tiles in one row, the
feeders, eight `fakeram_256x128` SRAMs, the result merge and an AHB-Lite
register block on a 245.76 MHz fabric clock.

![Routed top of run top-route-m, after its chain-end stage: eight tiles in one row, the SRAMs and feeders to the west, the merge and register block in the north strip](runs/sqrd_top_route.png)

## Status

Release 1.1 (commit efff842) is the latest signed-off release: a clean clone
of it ran `make signoff THREADS=8 SIGNOFF_JOBS=14` (run release-1.1) and
`signoff run --release` ended SIGNOFF PASS on both levels, with every own
check passing. Release 1.0 is commit 6c0d181 (run release-1.0). To rebuild
either, check out its commit and run the same command with an empty
`build/`. Their figures and GDS digests are in the release notes
(`doc/release.rst`).

Release 1.2 is in progress on main. It keeps release 1.1's tile RTL,
function, clock and targets, mends three faults of the top's RTL (design
review T1 to T3), ends no scan chain on a synchronizer's first stage
(design review C36), and adds spare cell groups to both levels for
metal-only changes (28 groups and 588 cells in the tile, 24 groups and 266
cells at the top; both spare maps are in `views/`). The two timing ECO
passes are dropped, since their repair judged the nets that it made
without wires and ended 44 to 49 ps below its own input; every repair on
the routed database now routes only the nets that it touched. The top's
result region and scan ports moved, which removed the overflows that
stopped top-route-j. Both levels are built and pass `signoff run
--record` (SIGNOFF PASS): the tile of tile-route-j, rebuilt from an empty
build folder at 7defaa3 and byte for byte tile-route-i (28 checks,
tile-signoff-j, on 076fc3e), and the top of top-route-m, built on the
mended top RTL of 6dcfdbe and then through the chain-end stage of a80dcc2
(30 checks, top-signoff-n, on a80dcc2 with the pending row of the
crossings item removed, as committed after it). Every own check passes on
both levels. The two levels were built side by side rather than by one
`make signoff`, and no `--release` run has been made, so release 1.2 is
not released. The figures of release 1.2 below come from those runs. The
release notes (section Release 1.2, in progress) and the run records "Tile
with spare cells", "Top with the mended top RTL", "Incremental ECO route
on tile-route-h" and "Result region's east edge" give the details.

## Targets

The table gives release 1.1 (run release-1.1, commit efff842), with the
part of the run that made each figure, and release 1.0 (run release-1.0,
commit 6c0d181). Release 1.2's runs read at the tile
(tile-signoff-j, on 076fc3e) setup +3.7 ps at SS, hold +3.0 ps at FF, port register
skew 23.6 ps, IR drop 0.24% and 19.89 mW on the workload, with a die of
87.48 um by 174.96 um (15,305 um2) at 57.4% starting utilization, and at
the top (top-signoff-n, on a80dcc2) setup +17.3 ps, hold +2.7 ps, port
register skew 44.9 ps (limit 45.2 ps), register clock slew 50.6 ps at TT,
IR drop 1.01% and 215.55 mW, with a die of 852.34 um by 216.00 um. Its own
checks, on the same databases, read 282.4 ps and
55.0 ps for the tile clock, 226.4 ps and 9.5 ps at the tile pins, 512.9 ps
and 64.7 ps through the hierarchy, SLVT 11.6% over the design, flat timing
within +8.0 ps, and spares at 0.94% and 1.94% of the cells. Its bench,
coverage and size figures equal release 1.1's, and the top's mutants
read 96.7% and 100% of control.

| Target | Limit | Release 1.1 | From | Release 1.0 |
| --- | --- | --- | --- | --- |
| Cycles per tone, block | at most 40 | 27.62 | tile sign-off | 27.62 |
| Cycles per tone, tile | at most 320 | 220.93 | tile sign-off | 220.93 |
| Pivot loop, last squared magnitude to next pivot read | at most 4 cycles | 6 cycles at `TONES` = 2 for the later of two tones that compare close together (7 at `TONES` = 3 and 4), missed | no run; worst wait seen by a compare-to-read monitor in the tile unit and top benches, on b29fcce and release 1.0 (design review F5) | 6 cycles, missed |
| Mutants caught, tile | 85% of all, 70% of control | 96.7%, 95% | tile sign-off | 96.7%, 95% |
| Line and branch coverage, tile | 90% | 99.8%, 98.8% | tile sign-off | 99.8%, 98.8% |
| Tile size, release 1.1 target | at most 48,000 cells | 51,387 cells at `TONES` = 2, missed | tile sign-off | 57,312 |
| Tile size, sign-off limit | planned 52,000 cells, at most 78,000 | 51,387 cells | tile sign-off | 57,312 |
| Tile outline | at most 16,700 um2, twice as tall as wide | 86.94 um by 173.88 um, 15,117 um2 | tile sign-off | 91.26 um by 182.52 um, 16,657 um2 |
| Tile starting utilization | 58% | 57.6% | tile-route-h floorplan | 58.0% |
| Tile setup slack, routed, SS | at least 0 | +4.3 ps | tile sign-off | +4.4 ps |
| Tile hold slack, routed, FF | at least 0 | +4.0 ps | tile sign-off | +2.6 ps |
| Tile port register skew, SS | at most 45.2 ps | 33.1 ps | tile sign-off | 36.6 ps |
| Tile slew, capacitance | 0.32 ns and the library's limits | no pin over (worst 300.4 ps at FF) | tile sign-off | no pin over |
| Tile clock from the tile's clock pin, SS, own script | 350 ps insertion, 80 ps skew | 277.8 ps, 62.4 ps | own checks | 276.2 ps, 65.2 ps |
| Tile IR drop | at most 1.5% | 0.32% | tile sign-off | 0.223% |
| Tile power on the workload, TT | none | 19.81 mW | tile sign-off | 21.76 mW |
| Tile routing, DRC, LVS, equivalence | clean | clean, all pass | tile sign-off | clean |
| Tile clock pins at the top, own script, SS | within 245 ps and 20 ps | 215.1 ps, 11.5 ps apart (13.4 FF, 11.9 TT) | own checks | 234.8 ps, 12.2 ps apart |
| Clock through the hierarchy, own script, SS | 595 ps, 100 ps skew | 496.1 ps, 74.1 ps | own checks | 514.2 ps, 77.0 ps |
| Top on the tile models against flat timing, own script | within 10 ps | largest -2.8 ps at SS, -1.4 ps at FF, -1.9 ps at TT | own checks | +10.0 ps at FF |
| SLVT share, own script | at most 35% | tile 13.1%, top 5.6%, whole 12.9% | own checks | 12.4%, 4.8%, 12.2% |
| Tile pin match, west against east, own script | same offsets and layer | 133 pairs on M4 | own checks | 133 pairs on M4 |
| Scan shift, own script | every chain shifts | all 4 tile chains and all 6 top chains | own checks | all |
| Four-state simulation, own script | no unknown control output after reset | pass | own checks | pass |
| Top die | none | 845.86 um by 213.84 um, 180,879 um2 | top sign-off | 880.42 um by 222.48 um, 195,876 um2 |
| Top setup slack, SS | at least 0 | +2.1 ps | top sign-off | +13.5 ps |
| Top hold slack, FF | at least 0 | +5.3 ps | top sign-off | +0.6 ps |
| Top port register skew, SS | at most 45.2 ps | 34.7 ps | top sign-off | 30.1 ps |
| Top register clock slew, TT | at most 60 ps | 42.4 ps | top sign-off | 46.0 ps |
| Top IR drop | at most 1.5% | 0.96% | top sign-off | 1.21% VDD, 1.18% VSS |
| Top power on the workload, TT | none | 215.16 mW, each tile with its own run's 19.81 mW | top sign-off | 230.08 mW |
| Mutants caught, top | 85% of all, 70% of control | 93.3%, 100% | top sign-off | 93.3%, 100% |
| Line and branch coverage, top | 90% | 99.9%, 99.1% | top sign-off | 99.9%, 99.1% |
| Top routing, DRC, LVS | clean | routing pass, DRC pass (0 violations), LVS pass | top sign-off | clean |
| Top slew, capacitance | at most 0.32 ns and the library's limits | no pin over | top sign-off | no pin over |
| Top clock-domain crossings | pass | pass | top sign-off | pass |
| Top gate-level simulation | every run passes | pass, 21 of 21 | top sign-off | pass |

## Test command and tools

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model and case checks, the four-state simulation, both
benches with coverage and mutants, the tile through detailed placement, the
early sign-off checks at both levels and the floorplan and spare checks of the placed tile. The unit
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
| `make spare-maps`, `make spare-maps-commit` | each level's spare map from its final database, and its copy into `views/` |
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
notes (`doc/integration.rst`), the hand-off notes with the spare cells
(`doc/handoff.rst`), the release notes (`doc/release.rst`) and the run table
with its records (`runs/index.rst`).

## Open items

Every open sign-off item stands in `signoff/pending` with its figure and
cause. Open in release 1.2:

- The scan stitch keeps a synchronizer's stages together only where they
  are named `sync_stage[N]`. Synthesis names the reset synchronizer's
  second stage `u_reset_sync.synced_n`, so the stitch ended chain 4 of
  top-route-m on the first stage, and the chain-end stage on the routed top
  (5_12_scan, `flow/eco_scan.tcl`) mends it by moving that stage ahead of
  its next one (design review C36). The stitch itself was left as it is,
  because a change to it means a new top placement; the stage moves only
  first stages that end a chain.
- The top's port register skew is 44.9 ps, 0.3 ps under its limit of
  45.2 ps (top-signoff-n). Its latest register, `u_merge.packet_sent`, is
  clocked through a buffer that the clock slew stage added on its leaf net.
- Release 1.2 has not been rebuilt by one `make signoff` from an empty
  build folder. Its tile was (tile-route-j, 3 h 23 min, byte for byte
  tile-route-i), and its top was built beside it from synthesis on the
  committed tile views, which equal the rebuilt ones (top-route-m).
- The aim of 5 hours for `make signoff THREADS=8 SIGNOFF_JOBS=14` is
  missed: about 2 h 50 min for the tile and 2 h 26 min for the top when
  each runs alone, 31 min for the top's chain-end stage, 78 min of sign-off
  and 30 min of own checks. Each of the top's six routed repairs spends
  most of its 19 to 36 minutes in the router's first pass over the whole
  top.
- The pivot loop's bound of 4 cycles holds only for the first of two
  tones that compare close together. The later one waits up to 6 cycles
  at `TONES` = 2 and 7 at 3 and 4 (pending row `pivot-loop`, design review
  F5).
- The tile misses the release 1.1 target of at most 48,000 cells at 51,975
  with its 588 spares (51,387 synthesized; pending row `tile-cells`). The
  four attempts are in the run record "Tile area recovery".
- The repair stages judge the few nets that they add without wires; each
  stage's log gives its estimate beside the routed figure. In tile-route-i
  they agreed within 0.1 ps, and at the top the clock slew stage's hold
  estimate was 6.8 ps off (design review C33).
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

Known weaknesses of the bench: reset_edges shows the `scan_mode` bypass
of the reset synchronizer only with an `rst_n` pulse of one cycle, far
below its minimum, and with `scan_mode` raised during traffic, since a
reset of legal length clears the stream ports by either path. Its
snapshot bound is 9 `HCLK` cycles, the interface's 7 `HCLK` plus 7 `clk`
cycles at the rated clocks. The surviving mutants (tile: the squarer
clamp, which no legal input reaches, and a Givens wait on another row's phase
that only adds latency; top: an extra SRAM write enable that only hits a
word being read in the same cycle, in top-signoff-m and top-signoff-n). The mask run bounds the packet latency
with release 1.0's figures, which the shared pipeline keeps. The tile's
`res_last` and `res_data` are unknown until the first packet, guarded only by
`res_valid`.
