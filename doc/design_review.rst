Design review
=============

Each row is a case in which the plan, worked through step by step, failed a
requirement. It gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Rows R1 to R10 were found
before design work began, and rows S1 to S4 in a second reading of the plan.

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
       power of the tile's own run (22.25 mW on the workload in the tile's
       first whole run). The top has not been routed, so this has not run.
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
       does not load while its domain is in reset, and each reset's minimum
       length covers the other domain's synchronizer and capture.
     - Bench run reset sweep, with the reset edge in each cycle of a transfer;
       the crossings check of the sign-off tool on the netlist.
