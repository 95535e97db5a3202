Release notes
=============

Release 1.2, in progress
------------------------

Release 1.2 keeps release 1.1's tile RTL, function, clock and targets,
and mends three faults of the top's RTL. It adds spare cells to both levels
for metal-only changes, drops the timing ECO passes that routed every net
again, and moves the top's scan ports and the merge's result region. Both
levels are built and pass sign-off with ``--record``: the tile of
tile-route-j (tile-signoff-j) and the top of top-route-m after the
chain-end stage (top-signoff-n). Every own check passes on both. The tile
was rebuilt from an empty build folder and the top beside it, but not by
one ``make signoff``, and no ``--release`` run has been made, so release
1.2 is not released, and release 1.1 stays the one to integrate.

What changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Spare cell groups are placed after global placement at both levels, so
  that every logic cell has a group within 30 um in the tile and 60 um at
  the top. A tile group holds 20 cells and a tie cell, a top group 10 cells
  and a tie cell, and the top groups near the register block two more
  flops on ``HCLK``. The tile has 28 groups (588 cells, 0.94% of its
  62,266 final cells) and the top 24 groups (266 cells, 1.94% of its
  13,689 final cells in top-route-m). The mix, the tie-off and the
  metal-only steps are in the hand-off notes, section Spare cells, and both
  spare maps are in ``views/``.
* The tile outline is derived again with the spares: 87.48 um by 174.96 um
  (15,305 um2) at 57.4% starting utilization. The top's die follows at
  852.34 um by 216.00 um.
* The two timing ECO passes are dropped at both levels. Routed in full or
  on the touched nets only, their repair ended 44 to 49 ps below the routed
  database it started from (run record "Incremental ECO route on
  tile-route-h"). The routed database goes to the swap stage, and the
  repairs after it route only the nets that they touch: slew, hold and a
  second slew pass at both levels, then at the top a second swap stage,
  clock slew and a last hold stage. At the top a slew buffer stands midway
  between the net's driver and its loads over the limit, and a driver pin
  over the limit is left to its loads' buffer. A route that stops on
  DRT-1231 runs again in a fresh session with the named pin's nets
  unwired. The swap stage reads the constraints again after its SPEF.
* The merge's result region holds the result registers' fan-out up to the
  next registers, and the tile chains' scan ports stand above ``u_tile0``
  and ``u_tile7``. Every route of the top uses one set of layer
  adjustments (run record "Result region's east edge").
* The tile's three timing views are written side by side, one corner to a
  session.
* The top's RTL mends three faults (design review T1 to T3). The feeder
  frames a batch with the tone count and mask copied at the load of
  ``est_ready``, so a register set that arrives at a batch boundary no
  longer lets the next batch in under the old ENABLE and frames it with
  the new count. ``est_ready`` and ``det_valid`` reset from the reset
  synchronizer's two-stage output, a cycle ahead of the delayed reset of
  the rest of the compute side, so neither transfers at the edge at which
  the feeder and the merge reset. The first status capture after
  ``HRESETn`` leaves TONES_IN, TONES_OUT and EVENTS at their reset value.
  The top bench has two new runs, config_boundary and reset_edges.
* A stage on the routed top, 5_12_scan, ends no scan chain on a
  synchronizer's first stage. It finds first stages by their connections
  and moves one that ends a chain to just ahead of its next stage, with
  only the changed scan nets routed again (design review C36). In
  top-route-m it moved the reset synchronizer's first stage, and chain 4
  ends on ``u_merge.skid_valid``.

Tile
~~~~

The tile of release 1.2 is that of tile-route-i, built again from an empty
build folder as tile-route-j (7defaa3, 8 threads), which gave the same GDS
byte for byte and the same views and spare map. ``signoff run
signoff/sqrd_tile.toml --record`` on tile-route-j (tile-signoff-j, 1,608 s
at 8 jobs) ended as tile-signoff-i on tile-route-i had, with every figure
of runs/signoff.csv unchanged::

    SIGNOFF PASS sqrd_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

============================  =========================  ========================
Figure                        tile-signoff-j             Release 1.1
============================  =========================  ========================
setup slack, SS               +3.7 ps                    +4.3 ps
hold slack, FF                +3.0 ps                    +4.0 ps
port register skew            23.6 ps                    33.1 ps
IR drop                       0.24%                      0.32%
power on the workload, TT     19.89 mW                   19.81 mW
die                           87.48 um by 174.96 um      86.94 um by 173.88 um
synthesized cells             51,387, and 588 spares     51,387
DRC, LVS, equivalence         clean, pass                clean, pass
============================  =========================  ========================

The tile's GDS of tile-route-i and tile-route-j has the SHA-256 digest
``3989c24c969c6910e110985339ed375626d9354a0dcf1721ddf41f4e42c5c04a``.

Top
~~~

``signoff run signoff/sqrd_top.toml --record`` on top-route-m after stage
5_12_scan (top-signoff-n, 3,047 s at 12 jobs, on a80dcc2 with the pending
row of the crossings item removed) passed every check, and the top's rows
of runs/signoff.csv come from this run::

    SIGNOFF PASS sqrd_top: 30 passed; not applicable: frozen, antenna, faults, record

The run before the stage (top-signoff-m, on 076fc3e) had failed
crossings, because scan chain 4 ended on the reset synchronizer's first
stage (design review C36).

============================  =========================  ========================
Figure                        top-signoff-n              Release 1.1
============================  =========================  ========================
setup slack, SS               +17.3 ps                   +2.1 ps
hold slack, FF                +2.7 ps                    +5.3 ps
port register skew, SS        44.9 ps                    34.7 ps
register clock slew, TT       50.6 ps                    42.4 ps
IR drop                       1.01%                      0.96%
power on the workload, TT     215.55 mW                  215.16 mW
die                           852.34 um by 216.00 um     845.86 um by 213.84 um
placed cells                  13,689 with 266 spares     14,465
mutants caught                96.7%, control 100%        93.3%, control 100%
DRC, LVS, equivalence         pass                       pass
crossings                     pass                       pass
============================  =========================  ========================

The port register skew of 44.9 ps is 0.3 ps under its limit of 45.2 ps,
against 21.0 ps in top-signoff-l on the old top RTL. Its latest register,
``u_merge.packet_sent``, is clocked through a buffer that the clock slew
stage added on its leaf net.

The own checks on tile-route-j and on top-route-m after stage 5_12_scan
(``make own-checks THREADS=3``) passed every item:

* tile clock from its pin at SS 282.4 ps and 55.0 ps of skew, tile clock
  pins at the top 226.4 ps and 9.5 ps apart, registers through the
  hierarchy 512.9 ps and 64.7 ps of skew;
* SLVT share 11.8% in the tile, 4.2% at the top and 11.6% over the design;
* 133 chain pin pairs on M4, every scan chain shifts (4 in the tile, 6 at
  the top), no unknown control output after reset;
* flat timing against the tile models within +8.0 ps at SS, -5.1 ps at FF
  and -6.6 ps at TT;
* spares 0.94% of the tile's cells and 1.94% of the top's (24 groups, 266
  cells of 13,689), every logic cell within 30 um and 60 um of a group.

The SHA-256 digests of the two GDS files, of tile-route-j and of
top-route-m after stage 5_12_scan:

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``build/sqrd_tile/6_final.gds``    3989c24c969c6910e110985339ed375626d9354a0dcf1721ddf41f4e42c5c04a
``build/sqrd_top/6_final.gds``     d4a9beca405aa9f6447c7381c82811106a862ae56ed8fd233da94f1d40a5d836
=================================  ================================================================

Stage times
~~~~~~~~~~~

The tile was built from an empty build folder at 7defaa3 with ``make
tile-gds tile-views THREADS=8`` (tile-route-j), and the top from synthesis
at 6dcfdbe on the committed tile views in a second build folder
(top-route-m), both at once. Neither is a release run, and the stage times
of each are longer than alone. The top's chain-end stage of a80dcc2 then
ran alone on the top's last hold stage, and the final stage and GDS after
it.

==================================  ==================  ==================
Stage, 8 threads                    tile-route-j (s)    top-route-m (s)
==================================  ==================  ==================
synthesis                           146                 13
floorplan                           21                  19
global placement and spares         393                 80
detailed placement                  337                 33
clock tree                          400                 81
global route                        1,642               149
detailed route                      3,266               1,937
swap stages                         1,431               62 + 34
routed repairs                      4,010               9,736
final and views                     513                 90
in all                              3 h 23 min          3 h 24 min
chain-end stage, alone              \-                  29 + 1,784
final again and GDS                 \-                  95 + 28
==================================  ==================  ==================

Alone, the tile takes about 2 h 50 min (tile-route-i and the earlier
rebuild attempt) and the top about 2 h 26 min (top-route-l) before the
chain-end stage, of which 1 h 46 min go to the five routed repairs, each
spending most of its time in the router's first pass over the whole top.
The chain-end stage adds 31 min, almost all of it that same first pass.
With the sign-off runs (27 min for the tile at 8 jobs, 51 min for the top
at 12) and about 30 min of own checks, a rebuild as one piece takes about
7 h 10 min, which misses the aim of 5 h. Fewer routed repairs, with slew and hold buffers placed in one
stage and routed once, is the way to meet it.

Release 1.1
-----------

Release 1.1 recovers tile area at the same clock, throughput and results.
It is commit efff842. A clean clone of that commit ran ``make signoff
THREADS=8 SIGNOFF_JOBS=14`` (run release-1.1) on a build folder that held
the stage databases of tile-route-h and top-route-k, whose content stamps
equal those of efff842, so no stage was built again and the run took
1 h 11 min for the two sign-off runs and the own checks. Both levels ended
SIGNOFF PASS in ``signoff run --release`` with the locked limits compared,
and every own check passed::

    SIGNOFF PASS sqrd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS sqrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A rebuild of release 1.1 from an empty build folder has not been run as one
piece. Summed from the stage times of tile-route-h and top-route-k at 8
threads, it takes about 3 h 15 min for the tile and 2 h 25 min for the top,
and the sign-off and own checks come on top. To rebuild it, check out
efff842 and run the same command with an empty ``build/``.

What changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The boundary unit's two vectoring CORDIC pipelines, busy on 4.5% and 2.7%
  of cycles, are replaced by one pipeline that the phase and Givens
  vectorings share (b29fcce). Every result stays bit-exact to the model, and
  the throughput and packet latencies equal release 1.0's in every bench run.
  The specification describes the entry rule, and design review rows F1 to F5
  give the faults found in the reviews of the change.
* The tile synthesizes to 51,387 cells against 57,312 at ``TONES`` = 2, and
  its outline is 86.94 um by 173.88 um (15,117 um2) against 91.26 um by
  182.52 um (16,657 um2). The top's die is 845.86 um by 213.84 um
  (180,879 um2) against 880.42 um by 222.48 um (195,876 um2). The target of
  at most 48,000 tile cells is missed, as the run record "Tile area
  recovery" explains.
* The tile's swap stage has a hold step and a port register clock step
  (tile-route-f, tile-route-g) and a useful-skew step (2b13868), and a slew
  stage follows it (66af7ab, a14181b). Run record "Tile rebuild for release
  1.1".
* The top's second ECO pass routes with less taken off the horizontal
  layers, its swap stage takes up to 200 hold steps, and a hold stage and a
  clock slew stage follow it (e6810de, efff842, run record "Top on the
  rebuilt tile"). The top follows the tile's views by content rather than
  by file date.
* The tile's LEF and Liberty views in ``views/`` are those of tile-route-h.

Figures
~~~~~~~

Every figure comes from run release-1.1: the sign-off figures from its two
sign-off runs, and the others from its own checks.

Setup is at SS and hold at FF, with 5% OCV, 27 ps of setup uncertainty and
8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 38 26 36

   * - Target
     - Limit
     - Measured
   * - Setup slack at 1,105.92 MHz, SS
     - at least 0
     - tile +4.3 ps, top +2.1 ps
   * - Hold slack, FF
     - at least 0
     - tile +4.0 ps, top +5.3 ps
   * - Setup slack in the shift mode, SS
     - at least 0
     - tile +3,189 ps, top +4,377 ps
   * - Port register skew, SS
     - 45.2 ps
     - tile 33.1 ps, top 34.7 ps
   * - Tile clock from its clock pin, SS
     - 350 ps insertion, 80 ps skew
     - 277.8 ps, 62.4 ps
   * - Tile registers through the hierarchy, SS
     - 595 ps insertion, 100 ps skew
     - 496.1 ps, 74.1 ps
   * - Tile clock pins at the top, SS
     - 245 ps insertion, 20 ps apart
     - 215.1 ps, 11.5 ps (13.4 ps at FF, 11.9 ps at TT)
   * - Top register clock slew, TT
     - 60 ps
     - 42.4 ps
   * - Slew and capacitance
     - 320 ps and the library's limits
     - no pin over at either level
   * - Static IR drop, each level
     - 1.5% of the 3% budget
     - tile 0.32%, top 0.96%
   * - SLVT share
     - 35%
     - tile 13.1%, top 5.6%, whole design 12.9%
   * - Tile size
     - 48,000 cells (release 1.1 target)
     - 51,387 cells, missed
   * - Tile outline
     - 16,700 um2, twice as tall as wide
     - 86.94 um by 173.88 um, 15,117 um2
   * - Tile starting utilization
     - 58%
     - 57.6%
   * - Tile pins, west against east
     - same offsets and layer
     - 133 pairs on M4
   * - Top on the tile models against flat timing
     - 10 ps
     - -2.8 ps at SS, -1.4 ps at FF, -1.9 ps at TT
   * - Cycles per tone, block and tile
     - 40 and 320
     - 27.62 and 220.93
   * - Mutants caught, all and control
     - 85% and 70%
     - tile 96.7% and 95%, top 93.3% and 100%
   * - Line and branch coverage
     - 90%
     - tile 99.8% and 98.8%, top 99.9% and 99.1%
   * - Scan shift
     - every chain shifts
     - 4 tile chains, 6 top chains
   * - Routing, DRC, LVS, equivalence, gate-level simulation
     - clean
     - clean at both levels

The top's power on the workload at TT is 215.16 mW, with each tile at the
19.81 mW of its own run, and it is an estimate, since the SRAM views are
typical only. The tile has 51,387 cells after synthesis and 62,576 placed.
The top's own logic has 7,898 cells after synthesis and 14,465 placed.

GDS digests
~~~~~~~~~~~

The SHA-256 digests of the two GDS files of run release-1.1:

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``build/sqrd_tile/6_final.gds``    0a41d1cf369e31210477dd69ba88e95aaaf1acff0c8c2d8c14d30f90db41c40d
``build/sqrd_top/6_final.gds``     5710bd1464cad29e25b1e27e0e1926ec7d3ef5000577304a6da5b9c9424cac8b
=================================  ================================================================

Open items
~~~~~~~~~~

* The tile misses the release 1.1 target of at most 48,000 synthesized
  cells at 51,387 (pending row ``tile-cells``).
* runs/signoff.csv holds the top's figures of top-signoff-k, the sign-off
  run before the clock slew stage. The release run compared its own with
  them, within the sign-off command's 2%.
* The top closes only through the repair stages on its routed database, and
  its placement and tree respond strongly to small changes in the tile's
  views (top-route-j).
* As in release 1.0, the kit has no antenna rules and no LVS deck, the
  SRAM views are typical only, the sign-off command times the top on the
  tile's late views only, and the flat-timing check times paths only at
  pins whose slacks differ between the two views.

Release 1.0
-----------

Release 1.0 of Roselite-SQRD is the sorted QR decomposition preprocessor
hardened on ASAP7 for a compute clock of 1,105.92 MHz, as the tile
``sqrd_tile`` and the top ``sqrd_top`` with eight tiles in one row. It is
commit 6c0d181. A clean checkout of that commit ran ``make signoff THREADS=8
SIGNOFF_JOBS=14`` (run release-1.0, 3 h 33 min on the 15-core machine). Both
levels ended SIGNOFF PASS in ``signoff run --release`` with the locked limits
compared, and every own check passed::

    SIGNOFF PASS sqrd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS sqrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

To rebuild release 1.0, check out 6c0d181 (or 932651b, whose layouts are the
same) and run ``make signoff THREADS=8 SIGNOFF_JOBS=14`` with an empty
``build/``. The commits from 6c0d181 to 932651b change only documents, run
records and pictures, apart from the two in section After release 1.0.

Contents
~~~~~~~~

The release holds the sources from which every result is rebuilt:

* the RTL of the tile and the top, the Python reference model, the test
  cases and both testbenches;
* the constraints of the functional and shift modes at both levels, the flow
  scripts and the Makefile;
* the sign-off configuration of both levels (``signoff/``) and the record of
  figures that a release is compared with (``runs/signoff.csv``);
* the tile's LEF and its Liberty views at SS, TT and FF, late and early
  (``views/``), which the release run rebuilt equal to the committed ones;
* the specification, the interface, the top's micro-architecture, the design
  review, and the integration and hand-off notes (``doc/``);
* the run table and the run records (``runs/``).

The GDS, netlists and SPEF are not in the repository. ``make signoff``
rebuilds them under ``build/``, and ``make views`` collects the hand-off
views under ``build/views``: the tile's GDS, LEF, Liberty at SS, TT and FF,
netlist and SPEF, the top's GDS, netlist and SPEF, and the SDC of each mode
at each level. Build at ``THREADS=8``, because runs/signoff.csv was written
from layouts built at that count.

Figures
~~~~~~~

Every figure comes from run release-1.0: the sign-off figures from its two
sign-off runs, and the others from its own checks. Setup is at SS and hold
at FF, with 5% OCV, 27 ps of setup uncertainty and 8 ps of hold
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 38 26 36

   * - Target
     - Limit
     - Measured
   * - Setup slack at 1,105.92 MHz, SS
     - at least 0
     - tile +4.4 ps, top +13.5 ps
   * - Hold slack, FF
     - at least 0
     - tile +2.6 ps, top +0.6 ps
   * - Setup slack in the shift mode, SS
     - at least 0
     - tile +3,199 ps, top +4,431 ps
   * - Port register skew, SS
     - 45.2 ps
     - tile 36.6 ps, top 30.1 ps
   * - Tile clock from its clock pin, SS
     - 350 ps insertion, 80 ps skew
     - 276.2 ps, 65.2 ps
   * - Tile registers through the hierarchy, SS
     - 595 ps insertion, 100 ps skew
     - 514.2 ps, 77.0 ps
   * - Tile clock pins at the top, SS
     - 245 ps insertion, 20 ps apart
     - 234.8 ps, 12.2 ps (10.9 ps at FF, 10.5 ps at TT)
   * - Worst slew and capacitance
     - 320 ps and the library's limits
     - tile 312.4 ps at FF, top 292.9 ps at SS, no pin over
   * - Static IR drop, each level
     - 1.5% of the 3% budget
     - tile 0.223%, top 1.21% on VDD and 1.18% on VSS at ``u_tile5``
   * - SLVT share
     - 35%
     - tile 12.4%, top 4.8%, whole design 12.2%
   * - Tile outline
     - 16,700 um2, twice as tall as wide
     - 91.26 um by 182.52 um, 16,657 um2
   * - Tile starting utilization
     - 58%
     - 58.0%
   * - Tile pins, west against east
     - same offsets and layer
     - 133 pairs on M4
   * - Top on the tile models against flat timing
     - 10 ps
     - +6.5 ps at SS, +10.0 ps at FF, +3.0 ps at TT
   * - Cycles per tone, block and tile
     - 40 and 320
     - 27.62 and 220.93
   * - Mutants caught, all and control
     - 85% and 70%
     - tile 96.7% and 95%, top 93.3% and 100%
   * - Line and branch coverage
     - 90%
     - tile 99.8% and 98.8%, top 99.9% and 99.1%
   * - Scan shift
     - every chain shifts
     - 4 tile chains, 6 top chains
   * - Routing, DRC, LVS, equivalence
     - clean
     - clean at both levels

The top's power on the workload at TT is 230.08 mW, and it is an estimate.
Summed from the sign-off's instance table, the top's own cells take 7.0 mW
and the SRAMs 25.0 mW on their typical Liberty view, and each tile counts
with the 21.76 mW of its own run (174.0 mW). The remaining 24.0 mW is not in
the instance table. It is the specification's 3 mW for each of the eight
SRAMs, which the sign-off command adds to each SRAM instance on top of its
Liberty power, so each SRAM counts with about 6.1 mW. The tile has 57,312 cells after synthesis and 64,940 placed.
The top's own logic has 7,898 cells after synthesis and 14,340 placed.

GDS digests
~~~~~~~~~~~

The SHA-256 digests of the two GDS files of run release-1.0:

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``build/sqrd_tile/6_final.gds``    9d5f5a008a446245768d30dea651e69d6f03b244efeadfb6c9e9eb1bf9ad8ef2
``build/sqrd_top/6_final.gds``     46aa95aaad2edfadd8caec7636992edc09c425a103be467ef9e3a260e2d921ee
=================================  ================================================================

A GDS file carries the date it was written, so a rebuild gives other
digests. To check a rebuild, compare its final netlists and DEF files, which
were equal byte for byte in release-1.0 and in the earlier clean rebuild
rebuild-h.

Open items
~~~~~~~~~~

No sign-off item is open, and the pending list is empty. These limitations
stand in release 1.0:

* The flat-timing check passes at +10.0 ps at FF, on its limit. About 2 ps
  at SS comes from the top's clock driver seeing the tile's ``clk`` pin as
  one lumped load of 16.08 fF.
* The top's hold slack at FF is +0.6 ps.
* The flat-timing check times paths only at pin checks whose pin slacks
  differ between the two views, so an error common to both views at a pin
  would pass.
* The sign-off command times the top on the tile's late Liberty views only.
  The early views, which the flow and the flat-timing check read with
  ``-min``, cannot be given to it.
* The flow's stage reports and the pictures read the constraints before the
  clocks are propagated, so they count the port budgets from another
  register than the sign-off does (design review C14). The top's final
  stage reads -5.6 ps on the ``est_last`` input path that the sign-off reads
  at +13.5 ps. This is fixed after the release, as below.
* The ECO routes both levels again in full, because the incremental route
  stops on DRT-1231 at pins of cells that it did not change. The clock nets
  are routed again too, and the swap stage trims the spread at the tile
  clock pins afterwards.
* The kit has no antenna rules and no LVS deck. Neither level was checked for
  antennas, and the LVS traced metal to the cells' pins without extracting
  devices. The DRC deck ran on 38 of the tile's 190 windows and on 410 of the
  top's 2,047 windows.
* No scan capture mode is constrained.
* The SRAM timing and power views are typical only, so every figure on a
  path or supply that touches an SRAM is an estimate.
* Four mutants survive the testbenches. In the tile they are the squarer
  clamp, which no legal input reaches, and a Givens wait on another row's
  phase, which only adds latency. In the top they are two extra SRAM write
  enables, which only hit a word that is read in the same cycle.

After release 1.0
~~~~~~~~~~~~~~~~~

Two commits after the release change the flow without changing the layouts
(record: Rebuilds after release 1.0, in the run records):

* 4a90615 reads the constraints again after the SPEF in the route, ECO and
  final stages and in the unit pictures (design review C14). The top's final
  stage now reads +16.2 ps at SS, against +13.5 ps in the sign-off. A clean
  checkout of it (run rebuild-i) rebuilt the final netlists and DEF files of
  release-1.0 byte for byte, and both levels passed the release sign-off
  with the same figures.
* a0eb96e writes the GDS without dates (design review C15), so that the same
  layout gives the same digest. Run rebuild-j wrote both GDS files from
  rebuild-i's databases and passed the release sign-off at both levels.

The SHA-256 digests of the GDS files of run rebuild-j, which a rebuild from
a0eb96e or later reproduces while the layouts stay the same:

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``build/sqrd_tile/6_final.gds``    0ab3d2d306d53d5a03bcefc0b6fabeaf35f0fdf8ba206a6925a20c50afabdcec
``build/sqrd_top/6_final.gds``     b50ffdffb5cfd7a2b76980fb69df50fe84fe703854c7744e52ae289e0b152fc0
=================================  ================================================================
