Design review
=============

Each row is a case in which the plan, worked through step by step, failed a
requirement. It gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Rows R1 to R10 were found
before design work began, rows S1 to S4 in a second reading of the plan, and
rows C1 to C15 in the layout and sign-off runs that closed the levels and
made release 1.0, rows C16 to C22 in those of release 1.1, and rows C23 to
C36 in the review of the spare cells and the runs of release 1.2. Rows F1 to
F5 were found in the reviews of the boundary unit's area recovery for
release 1.1, and rows T1 to T3 in simulation of the top's RTL at the rated
clocks.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sixteen micro-rotations turn a vector by at most 99.88 degrees. An
       element such as -0.5+0j ends at (0.086, 0.493), so the diagonal is not
       real and the element is not annihilated.
     - serious
     - A quadrant stage in every phase vectoring CORDIC negates I and Q when I
       is negative. The rotation unit applies its bit first. The model does the
       same.
     - Cases quadrants_0 to quadrants_2 and all_minus_one_minus_j, bench run
       arithmetic.
   * - R2
     - With batches of one tone, or a short last batch, two packets marked
       tone 0 from different batches are in flight in different tiles and can
       leave in either order.
     - serious
     - The result header carries an 8-bit batch number beside the tone index.
     - Bench run small batches, with batches of 1 and 12 tones under random
       detector backpressure.
   * - R3
     - A compute reset alone set the compute side's copy of CTRL to its reset
       value while CTRL still read ENABLE = 1, so ``est_ready`` stayed low.
       After ``HRESETn`` alone the reverse mismatch appeared.
     - serious
     - After either reset the register block sends its whole register set,
       and ``est_ready`` stays low until it lands.
     - Bench runs for ``rst_n`` alone and ``HRESETn`` alone in mid-traffic.
   * - R4
     - The unsigned 34-bit norm update of a column equal to the pivot column
       came out negative and wrapped to about 2\ :sup:`34`, so the least-norm
       column was taken last.
     - serious
     - The subtraction clamps at zero on a borrow, in RTL and model.
     - Cases h1_equals_h0, h1_minus_h0, zero_column and full_scale_column.
   * - R5
     - With a two-flop synchronizer on ``HRESETn``, an AHB write in the first
       cycle after reset was completed with OKAY while the domain was still in
       reset, and lost.
     - serious
     - ``HRESETn`` is the synchronous reset of the ``hclk`` domain directly,
       with the 50% AHB input budget.
     - Bench run first cycle after reset: a write in the first cycle, then a
       read back.
   * - R6
     - With ``res_ready`` driven from the grant alone and ``det_ready`` low for
       4 cycles in mid-packet, the skid buffer and merge register filled and
       the next word was lost.
     - serious
     - ``res_ready`` is a flip-flop loaded with grant AND space, where space
       counts the merge register, the skid entries, this cycle's transfer and
       ``det_ready``.
     - Bench run stalls, with random and long ``det_ready`` stalls.
   * - R7
     - Saturation found during the drain came too late for the header, which
       leaves first, so a saturated z in the last word was not flagged.
     - serious
     - Saturation flags are recorded per slot as each row becomes final.
     - Cases saturated_r and saturated_last_z.
   * - R8
     - At the first step all four norms compete, but only a three-way compare
       was planned.
     - minor
     - A four-way compare with ties to the lowest index runs at the end of the
       load, outside the 4-cycle loop.
     - Cases column3_least and equal_norms.
   * - R9
     - Two chained 20-bit add/subtracts per CORDIC stage missed 904 ps with
       ripple adders, and prefix adders doubled the cells.
     - serious
     - One micro-rotation per stage, with a ripple or sparse carry chain and
       SLVT on the carry path.
     - First synthesis cell count and placed timing at SS, in the run records.
   * - R10
     - The first tile outline did not give 58% utilization for the plan's own
       cell count.
     - minor
     - The outline is computed from the synthesized scan netlist at 58% with
       the 2:1 shape.
     - Floorplan check in CI, utilization measured on the placed tile.
   * - S1
     - The detector stalls until both tones of tile 0 are finished. In the
       cycle that the last word of tile 0's first packet transfers, the grant
       still selects tile 0, so ``res_ready[0]`` is high in the next cycle
       while the grant has moved on, and tile 0's second header is dropped.
     - serious
     - Every ``res_ready`` flip-flop loads 0 in a cycle that transfers a word
       with ``res_last`` and is set again only from the new grant.
     - Bench run stalls, with a stall long enough that every tile holds two
       finished packets.
   * - S2
     - At the top the tiles are macros whose timing Liberty carries no power.
       With only the SRAMs' 24 mW as macro load, the top's IR analysis leaves
       out most of the current through its M6 and M7 straps.
     - serious
     - The top's IR analysis takes each tile's power from the tile's own
       sign-off run on the sustained workload and applies it at the tile's M5
       supply pins. A tile without a power figure fails the analysis.
     - Top sign-off run, check ir, in which each tile copy counts with the
       power of the tile's own run (21.76 mW on the workload in run
       tile-signoff-e).
   * - S3
     - A CTRL change while batch A is being read and batch B written changed
       the tone count of both, so batch A ended early and batch B was parsed
       wrongly.
     - serious
     - The tone count and tile mask are captured at the first word of each
       batch and stay with that SRAM half until its last tone is sent.
     - Bench run mask, with CTRL written while batches wait in the SRAMs.
   * - S4
     - ``rst_n`` falls while the ``hclk`` side is about to capture a status
       snapshot. Reset held data goes to zero under a synchronized request that
       is still high, so the capture can take a mixture of old and cleared bits.
     - serious
     - Only the handshake flip-flops are reset. Held data has no reset and
       does not load while its domain is in reset. Each reset's minimum length
       covers a capture in flight in the other domain, and that of
       ``HRESETn`` also covers the compute domain's entry into reset when
       ``rst_n`` is low as well.
     - Bench run reset sweep, with the reset edge in each cycle of a transfer;
       the crossings check of the sign-off tool on the netlist.
   * - C1
     - The tree builder puts the clock gates on a tree of their own that
       meets the register tree only at the clock port. Every path between a
       gated and an ungated register then carries the 5% derate on both
       whole trees: at global route a path launched at 314.8 ps and captured
       at 269.4 ps, -53.3 ps.
     - serious
     - After the tree is built, each clock gate is hung through local
       buffers on the register tree net that puts its registers at the
       ungated registers' mean, and the gates' own tree is removed.
     - Run tile-route-e: the unrepaired tree reads -24.3 ps and -971.7 ps TNS
       against -49.8 ps and -12,338.8 ps with the builder's tree (tile-route-d).
   * - C2
     - The norm update decoded its binary slot and column select inside the
       cycle and fanned it out to all 272 norm bits, ahead of the 34-bit add
       and clamp: -27.7 ps at SS in run tile-signoff-c.
     - serious
     - The select is a registered one-hot decoded a cycle earlier, so the
       pivot loop keeps its 4 cycles.
     - The benches' pivot loop and clamp cases (R4, R8) bit-exact;
       tile-signoff-e, check slack.
   * - C3
     - The phase CORDIC's quadrant stage was mapped as a ripple of OR gates
       over 8 levels for ``-x_in``, about 450 ps behind a 108-load select.
     - serious
     - The negation uses a prefix OR of the lower bits in log depth.
     - Equal to two's complement negation on all 2^20 inputs; the benches
       bit-exact; tile-signoff-e, check slack.
   * - C4
     - The tile's global route estimate read 37.3 ps better than its routed
       wires on the worst path (-66.8 against -104.1 ps), so repair could not
       be trusted before detailed routing.
     - serious
     - The tile's layer RC is fitted on the routed SPEF of the worst 200
       paths, and setup is repaired at global route on it.
     - Run rc-corr-c (169 of 200 paths within 10 ps, against 70); run
       tile-route-e (+5.2 ps estimated, +4.4 ps routed).
   * - C5
     - The placement repair built the scan enable net as a chain with 80 to
       110 loads a leaf, whose routed slew was 2.2 to 2.6 times its
       estimate: 48 pins over 0.32 ns at SS.
     - serious
     - A planned scan enable tree by register-file bank, leaves of about 24
       loads, is built at the clock tree stage.
     - Run tile-signoff-e, check electrical.
   * - C6
     - The tile's Liberty views had no derate on their setup and hold arcs,
       one clock-to-output value for both analyses, and an ideal clock port,
       so the top on the views differed from flat timing by up to 139.1 ps.
     - serious
     - Check arcs measured with the derates as tables over input slew, an
       early view of clock-to-output read with ``-min``, and the top's clock
       slew at the clock port.
     - Own flat-timing check at SS, TT and FF.
   * - C7
     - At the top six SRAM clock buffers hung on one repeater net of the
       register tree, and a leaf hung straight off a first-level branch, so
       the port registers spread 111.8 ps against 45.2 ps.
     - serious
     - The SRAMs get a branch of their own, and early register subtrees are
       padded up to the latest.
     - Top sign-off run, check clocks.
   * - C8
     - The tiles' 21.76 mW each reached their M5 supply pins only through M6
       straps at 5.4 um, 1.70% of drop on VDD against 1.5%.
     - serious
     - M6 straps at 2.7 um over the tile row.
     - Top sign-off run, check ir.
   * - C9
     - The tile models' clock-to-output tables were measured with the output
       loads set after the parasitics were read. The timer keeps the load that
       a port net's reduced parasitics were built with, so every table point
       up to 4 fF read the constraints' 4 fF: a ``res_data`` pin that carries
       1.4 fF at the top read about 5 ps late and a 17.5 ps transition
       against 9.6 ps in the flat view.
     - serious
     - Each load point is set before the tile's parasitics are read again,
       over an index from 0.36 fF, and the late tables are measured as the
       early ones are.
     - Own flat-timing check: the model sessions on top-route-d read the
       chain pins within 2.1 ps of the flat view.
   * - C10
     - The tile models were written for the 130 ps clock slew of the
       top-route-c tree at the tile's first clock buffers; the top-route-d
       tree delivers 62 to 64 ps, so the tile's registers were about 9 ps late
       in the models at SS on every path between a tile and the top (288 pin
       checks over 10 ps).
     - serious
     - The clock port's transition is fitted in the writing session to a
       stated slew at the first clock buffers (``TILE_CLOCK_SLEW``, 63 ps).
     - Own flat-timing check at SS, TT and FF.
   * - C11
     - The top's ECO routes every net again, and the last reroute of
       top-route-d ran 2-pin nets of about 150 um from BUFx2 drivers on M2,
       which left 11 pins over 0.32 ns at SS after the last repair.
     - serious
     - The ECO passes split nets longer than 120 um.
     - Top sign-off run, check electrical.
   * - C12
     - The top's ECO passes route the clock nets again with every other net,
       so the tree to the tile clock pins changes from run to run: in
       top-route-f the leg to ``u_tile2`` and ``u_tile3`` came back about
       13 ps slower than in top-route-e, and the tile clock pins lay 23.2 ps
       apart at SS against 20 ps.
     - serious
     - The swap stage after the ECO trims that spread by threshold swaps on
       the late leg's buffers, to 15 ps at SS derated
       (``CLOCK_TRIM_SKEW``), with no routing.
     - Own clock-tree check at SS, TT and FF (run top-route-g: 10.2 ps at
       SS).
   * - C13
     - ``make signoff`` asked the sign-off command for ``--release`` and
       ``--record`` in one run. The command refuses that pair, so the clean
       rebuild rebuilt both levels and ran the own checks with no release
       sign-off.
     - serious
     - ``make signoff`` runs ``--release`` alone, and ``make record``
       writes the figures in a run of its own.
     - Run release-1.0.
   * - C14
     - The flow's stage reports read the constraints when the database is
       opened, before the clocks are propagated and the parasitics read. The
       port budgets then count from another register clock pin than in the
       sign-off, so the final stage of top-route-h read -5.6 ps on the input
       path from ``est_last`` that top-signoff-h read at +13.5 ps.
     - minor
     - After release 1.0 (4a90615), the route, ECO and final stages and the
       unit pictures read the constraints again after the parasitics, and
       the ECO decides on that reading. The top's final stage then reads
       +16.2 ps against the sign-off's +13.5 ps, the rest being the two
       extractions.
     - Run rebuild-i: the same final netlists and DEF as release-1.0, and
       SIGNOFF PASS at both levels with equal figures.
   * - C15
     - The GDS files of rebuild-i had other SHA-256 digests than those of
       release-1.0, with equal layouts, because the writer stamps the date
       into the library and cell headers. A rebuild could not be checked
       against the published digests.
     - minor
     - The GDS is written without dates (a0eb96e).
     - Two writes of the same tile DEF with equal digests, and run
       rebuild-j.
   * - F1
     - With both vectoring CORDICs folded into rings of four stages, a phase
       read waited while another tone's operations went round the ring. In
       the tile unit bench (stalls run, seed 1) slot 0's last squared
       magnitude was registered while slot 1's four phase words were in the
       ring, and its next pivot column was first read 15 cycles later, with
       the read port free, against a loop of 4 cycles.
     - serious
     - One vectoring pipeline is shared by the phase and Givens operations
       in place of the rings (b29fcce). Phase reads never wait for it, and a
       Givens grant waits one cycle where it would meet a phase word at the
       first micro-rotation.
     - All ten top bench runs with release 1.0's cycles per tone and packet
       latencies, and the unit bench of the shared pipeline.
   * - F2
     - The locked unit bench of the CORDIC pipelines drives the vectoring
       CORDIC of release 1.0 and no longer builds against the new one, which
       left the rotation CORDIC with no unit check of its own.
     - minor
     - The tile unit script builds the locked bench against release 1.0's
       vectoring CORDIC, taken from the history at run time, beside the
       present rotation CORDIC.
     - ``tests/run_tile_unit.sh``: the locked CORDIC bench passes its 4,000
       cases a pipeline.
   * - F3
     - The rings' stages each select the shift of their pass with a 4:1
       multiplexer ahead of the add or subtract. Timed after synthesis, a
       Givens ring stage was the tile's worst register-to-register path with
       83.1 ps of slack, against 91.1 ps for the worst path of release 1.0.
     - minor
     - Gone with the rings. The shared pipeline has one fixed shift in each
       stage, as in release 1.0, and a 2:1 select ahead of the first
       micro-rotation.
     - Placed and routed timing of the tile (runs tile-place-f and
       tile-route-f).
   * - F4
     - The specification said that a Givens grant is held for one cycle
       behind a phase word. Phase words come in runs, and a Givens operation
       waits a cycle for each: in the tile unit bench (seed 1) a Givens
       request of slot 0 waited 4 cycles behind slot 1's four phase reads of
       step 0. The specification gave no bound on the wait.
     - minor
     - The specification states the bound, 4 x (``TONES`` - 1) cycles.
     - Measured worst waits in the tile unit bench of 4, 6 and 9 cycles at
       ``TONES`` = 2, 3 and 4, and 4 in the top bench.
   * - F5
     - The pivot loop's 4 cycles hold only when the read port is free. Phase
       reads go to the lowest tone slot first, so when slot 0 compares one
       cycle before slot 1 and reads three words, slot 1's first read comes 6
       cycles after its last squared magnitude. Release 1.0 does the same.
     - minor
     - None in the RTL, since the wait is a lost arbitration and costs no
       throughput. The specification states the bound of 4 cycles as met
       for the first tone only, and the later tone's loop as up to 6 cycles
       at ``TONES`` = 2 and 7 at 3 and 4, from measured worst extra waits of
       2 and 3 cycles. The bound is listed as a missed target.
     - Tile unit and top benches with a monitor of the compare-to-read wait,
       on release 1.0 and on b29fcce, with equal maxima.
   * - C16
     - The tile's sign-off on tile-route-f failed port register skew at SS,
       48.5 ps against 45.2 ps. The 258 registers of the result port's
       output buffer hang on one clock gate buffer that the tree clocked
       at 246.7 to 261.4 ps, against a mean of 295.2 ps.
     - serious
     - The swap stage slows the highest clock cells that clock port
       registers alone until the earliest port register is within 38 ps of
       the mean at SS, derated (1b8634e).
     - Run tile-signoff-g: 33.5 ps at SS, SIGNOFF PASS.
   * - C17
     - The top's gate-level simulations run the tiles as RTL from random
       starts. The assertion in the shared vectoring pipeline on its entry
       rule then fired in the first cycles, before the tile's reset had
       cleared the valid bits, and every run failed (top-signoff-i).
     - minor
     - The assertion is removed (d857ee4), and the unit bench of the
       shared pipeline still checks the rule through its results.
       Synthesis ignored the assertion, yet the mapped netlist changed from
       51,510 to 51,387 cells, since one wire more gave the mapper another
       start (run tile-route-h).
     - Run gatesim-fix: the top's gate-level simulations pass 20 of 20 on
       the RTL without it. No whole run yet.
   * - C18
     - The clean rebuild of aa572c4 (tile-route-h) left -42.6 ps at SS after
       its second ECO pass, on 260 paths from ``npv.ready_select``, clocked
       on the free tree at 321.9 ps, to ``npv.norm``, clocked behind a clock
       gate at 271.3 ps. Every cell on the worst path was at SL already.
     - serious
     - The swap stage takes a useful-skew step (2b13868). It gives clock
       cells of the capture side a slower threshold and of the launch side
       a faster one, and data cells and then launching registers a faster
       one. Each move is judged with the constraints read anew, and refused
       where it costs hold or port register skew.
     - Run tile-route-h: +4.3 ps at SS, hold +2.4 ps at FF.
   * - C19
     - The sign-off of tile-route-h failed slew at FF: nine loads of one
       BUFx10 net over 0.32 ns (0.3301 ns at most). The flow's corners
       read 319.1 ps there, and the fast Liberty gives those inputs about
       19% more capacitance than the slow one.
     - serious
     - A slew stage after the swap stage buffers each net with a pin over
       300 ps and routes only the touched nets again.
     - Run tile-signoff-h3: SIGNOFF PASS, worst slew 300.4 ps at FF. The
       first form of the stage, with the resizer's repair, left two pins
       at 0.3225 ns (tile-signoff-h2).
   * - C20
     - The top's second ECO pass on top-route-k stopped at global routing
       on three horizontal overflows of one track, at the east edge of the
       result registers' region, where the east tiles' result wires enter
       it. Top-route-j had stopped there with 120 in its first global
       route.
     - serious
     - The second ECO pass routes with less taken off the horizontal layers
       (M2 and M4 0.20, M6 0.15, the others 0.25).
     - Run top-route-k: the second pass routed with 0 overflows and 0
       violations.
   * - C21
     - After the second ECO pass the SRAM write data missed hold at FF by
       up to 10.4 ps on more paths than the swap stage's 40 hold steps,
       and after 200 steps -0.7 ps stayed with every cell of the path at R.
       The swap stage also stopped on a driver whose name holds brackets.
     - serious
     - The swap stage looks every driver up through one function and takes
       ``SWAP_HOLD_STEPS``. A hold stage after it buffers each endpoint
       under 3 ps at FF, in rounds, and routes only the touched nets again.
     - Run top-route-k: 72 buffers in three rounds, routed with 0
       violations, hold +2.3 ps at FF in the final stage.
   * - C22
     - The sign-off of top-route-k (top-signoff-k) failed register clock
       slew at TT, 123.8 ps against 60 ps, on three pins. One wire buffer
       of the register tree drove ``credit_return[0]`` and
       ``credit_return[5]``, two tile widths apart, and no flow stage
       checked register clock slew against that limit.
     - serious
     - A clock slew stage after the hold stage puts a clock buffer at the
       centre of each net's register clock pins over 58 ps at SS and routes
       only the touched nets again.
     - Run top-route-k: two buffers, routed with 0 violations; run
       release-1.1: register clock slew 42.4 ps at TT, SIGNOFF PASS.
   * - C23
     - The metal-only steps for the spares said to disconnect a spare's
       tie and connect its pins. On a copy of one group with the flow's
       ``dont_touch`` settings, OpenDB refused each step (ODB-0370 on a
       gate input, ODB-0369 on its output, ODB-0372 on a spare flop's D on
       the ``dont_touch`` tie net).
     - serious
     - The hand-off notes clear ``dont_touch`` on the used cells and the
       tie net first, and set it again once they are wired.
     - Scratch trial on one spare group, hand-off notes section Spare
       cells.
   * - C24
     - The spare steps said to route the touched nets as the flow's repair
       stages do, while both ECO passes routed every net again and resized
       cells, which would change every metal mask and the base layers.
     - serious
     - The timing ECO passes are dropped (C29). The notes name the
       incremental route of the touched nets only, with no repair step.
     - Hand-off notes section Spare cells; run tile-route-i.
   * - C25
     - The spare checks held only the distance on the placed tile. With a
       group of one inverter (56 cells, 0.1%) every check passed, and the
       top's groups and cells added after placement were never measured.
     - minor
     - ``scripts/check_spares.tcl`` holds each group's mix, tie and clocks,
       its extent, the reach of every logic cell and the share of 0.9% to
       2%, on the placed tile and on both final databases.
     - Own check ``check-spares``; on the placed tile it failed as it should
       with a one-cell mix, a 10 um reach and a 1.5% floor.
   * - C26
     - The top group held no non-inverting two-input gate, so a qualified
       enable took a NAND2 and one of its single inverters. A tile group's
       counter bit was documented as a flop, an XOR2 and an AND2, which
       loads the bit's complement, since ``SDFH`` has only QN.
     - minor
     - The top group takes an AND2. The notes give the counter bit as a
       flop, an XNOR2 and an AND2.
     - Hand-off notes section Spare cells; own check ``check-spares``.
   * - C27
     - The detailed placer kept every cell but the result registers out of
       the merge's result region, so the OR tree and the skid registers
       were drawn east of it by the east tiles. Three streams of wires and
       466 scan chain zig-zags crossed its east edge in a 15 um band, where
       top-route-j stopped on 120 overflows.
     - serious
     - The region holds the registers' fan-out up to the next registers
       (the OR tree, the output muxes and the skid and detector registers)
       and stands 7 um below the north edge. Every route of the top uses
       one set of layer adjustments.
     - Runs top-plan-e and top-plan-f: 0 overflows after one extra
       iteration on both sets of tile views.
   * - C28
     - The top's ``scan_in`` and ``scan_out`` ports of the tile chains stood
       mid-north, about 300 um from ``u_tile0`` and ``u_tile7``, and
       top-route-j missed setup by 137.7 ps on the ``scan_in`` paths after
       the tree.
     - serious
     - The ports stand above the tile pins that they serve, found by query.
     - Run top-plan-f: ``scan_in[0]`` to ``u_tile0`` at +168.8 ps after the
       tree, where top-route-j read -171.1 ps in the same read-back.
   * - C29
     - Each timing ECO pass on the routed database judged the nets that it
       made without wire. On tile-route-h its first pass took setup from
       -20.6 to -64.8 ps routed in full, and from -20.6 to -69.6 ps with
       only the touched nets routed (tile-eco-a), whose second pass then
       stopped on RSZ-0074.
     - serious
     - Both timing ECO passes are dropped at both levels. The swap stage
       works on the routed database, and the slew, hold and clock slew
       stages route only the nets that they touch.
     - Runs tile-eco-a and tile-route-i.
   * - C30
     - Without the ECO passes, the top's first slew pass put a buffer on the
       long wire from ``u_tile6/res_last`` to ``credit_return[6]``, 150.6 ps
       behind its driver, and took setup from +12.1 to -10.6 ps at SS in
       top-route-l. No later repair stage of the top raised setup.
     - serious
     - A second swap stage follows the second slew pass at the top and
       trims such paths by threshold swaps, with no routing.
     - Run top-route-l from its first slew stage, where the midway slew
       buffers (C31) left no such path and the second swap stage swapped
       nothing at +12.8 ps.
   * - C31
     - The slew stage put each buffer at the centre of the loads over the
       limit. For a net with one load that is beside the load, which leaves
       the long wire as it was: 42 result-word nets of about 140 um at the
       top's result region (top-route-l, second slew pass).
     - serious
     - At the top the buffer stands midway between the net's driver and the
       loads over the limit (``ECO_SLEW_PLACE`` midway).
     - Run top-route-l from its first slew stage: routed with +12.9 ps at
       SS and 2 pins over the limits, against -10.6 ps and 22.
   * - C32
     - The top's second swap stage wrote its database as ``5_5_swap.odb``,
       the first swap stage's name, since the swap script writes that name
       into the stage's result folder. In top-route-l it overwrote the first
       stage's database, and the clock slew stage stopped on ORD-0007 for
       want of ``5_9_swap.odb``.
     - serious
     - The second swap stage works in a folder of its own and moves its
       result to ``5_9_swap.odb`` (0454a92).
     - Run top-route-l from its second swap stage.
   * - C33
     - The clock slew stage judged hold with its new clock nets unwired. In
       top-route-l it read +3.4 ps at FF after its buffers, and -3.4 ps once
       routed, at ``chain_data[121]/SI`` behind ``clock_slew_buffer_0``,
       with -0.2 ps at ``u_feed.credit[11]/SI``.
     - serious
     - A hold stage follows the clock slew stage at the top (``5_11_hold``,
       8634f4c). It copies its input and routes nothing where no endpoint
       is under its margin.
     - Run top-route-l from its last hold stage.
   * - C34
     - The top's spare groups stand on a grid over the whole core, with a
       pitch of 53 um, while its logic lies in the north strip and the
       feeder and register block. In top-route-l they are 2.05% of the
       top's cells (277 of 13,539 at the first slew stage), over the 1 to
       2% that the specification asks for where the distance does not need
       more. Only 11 of the 25 groups are the one group within 60 um of
       some logic cell, and 18 of the 25 reach every logic cell.
     - minor
     - None, since a new grid means a new top placement. The top of
       top-route-m, placed again for the mended top RTL on the same grid,
       holds 24 groups, 266 cells and 1.94% of its 13,689 cells, and the
       own spare check passes on it. A grid laid over the logic's extent
       would need about 18 groups (200 cells, 1.5%).
     - Own check ``check-spares`` on top-route-l (fails) and top-route-m
       (passes).
   * - C35
     - The slew stage gave insert_buffer every pin over the limit, the
       net's driver included where the driver's own slew was over. The
       driver then moved onto the buffer's new net. In top-route-l the first
       slew pass left ``_00246_`` undriven and ``slew_net_18928`` with two
       drivers, and the top's sign-off failed structure, equivalence (29
       registers) and every gate-level run.
     - critical
     - The slew stage leaves a driver pin to the buffer of its loads
       (7a1dcdd). The tile's passes had no driver pin over the limit, so
       the change leaves the tile as it was.
     - Run top-route-l from its first slew stage.
   * - C36
     - The scan stitch groups a synchronizer's stages by the name
       ``sync_stage``, so that no chain ends on a first stage. With the
       reset synchronizer at two stages, synthesis names the second stage
       ``u_reset_sync.synced_n``, after the wire that it drives, and the
       first stage alone formed a group. In top-route-m that group closed
       scan chain 4, so the first stage also drives ``scan_out[4]``, and the
       top's sign-off failed crossings on ``rst_n``.
     - serious
     - A stage on the routed top, 5_12_scan (``flow/eco_scan.tcl``), finds
       a synchronizer's first stages by their connections: a flop whose D
       comes through buffers and inverters from an input port or from a
       flop on another clock port, and whose output feeds one flop's D. It
       moves each one that ends a chain to just ahead of its next stage and
       routes the three scan nets that change. On top-route-m it moved
       ``u_reset_sync.u_sync.sync_stage[0]`` ahead of
       ``u_reset_sync.synced_n``, and chain 4 now ends on
       ``u_merge.skid_valid``. The stitch still groups stages by name, and
       the stage mends what it leaves.
     - Top sign-off, check crossings (top-signoff-m fails, top-signoff-n
       passes).
   * - T1
     - A register set captured by the compute side at the edge that accepts
       a batch's last word. ``est_ready`` was loaded from the old ENABLE,
       while the next batch's first word took its tone count and mask from
       the new copy. With ENABLE 0 and NTONES_M1 4 written, that batch was
       accepted with *N* = 5 and discarded at its ``est_last`` as a framing
       error. A 4-cycle ``HRESETn`` during traffic did the same with the
       reset set.
     - serious
     - The feeder copies the tone count and mask at every edge together
       with the load of ``est_ready``, and the first word takes that copy.
     - Bench run config_boundary.
   * - T2
     - ``est_ready`` and ``det_valid`` reset from the synchronized
       ``rst_n`` and fell one edge after it became active, so a word
       transferred at the 4th ``clk`` edge after ``rst_n`` fell, where the
       feeder and the merge take their reset values.
     - serious
     - The reset synchronizer has two stages and a delay register after
       them. Its two-stage output clears ``est_ready`` and ``det_valid``,
       and the delayed one the rest of the compute side, so the two stay a
       cycle apart.
     - Bench run reset_edges, its second part.
   * - T3
     - After an ``HRESETn`` of more than about 12 ``HCLK`` cycles, the first
       capture copied the snapshot held since the reset began into
       TONES_IN, TONES_OUT and EVENTS. After 215 cycles of reset TONES_OUT
       read 16, then 34.
     - minor
     - The first capture after ``HRESETn`` only acknowledges, and the
       registers keep their reset value until the next capture.
     - Bench run reset_edges, its first part.
