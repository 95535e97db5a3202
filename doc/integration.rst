Integration notes
=================

Roselite-SQRD is delivered as the hardened block ``sqrd_top``, which contains
eight copies of the hardened tile ``sqrd_tile``. You place ``sqrd_top`` as a
macro, connect its two streams, its AHB-Lite slave port and its clocks, and
feed its power grid from the M7 straps.

Clocks
------

``clk`` must be 1,105.92 MHz or slower, and ``HCLK`` 245.76 MHz or slower.
The two clocks are unrelated and may come from different sources. Both enter
on the north edge of the block. The block's clock tree is built from the
``clk`` pin, so the insertion delay inside the block (at most 595 ps, with
100 ps of skew) adds to your own.

Either clock may stop while low and restart. While ``clk`` stands, the
snapshot registers keep their last snapshot.

Resets
------

``rst_n`` may be asserted and released asynchronously, because it passes a
reset synchronizer inside the block. ``HRESETn`` must be released on a rising
edge of ``HCLK``, as AMBA requires. Keep each reset low for at least its
minimum length (see :doc:`interface`, section Resets) while its clocks run,
since every register resets synchronously. Either reset may be applied alone.

Bring-up
--------

#. Assert ``rst_n`` before ``HRESETn`` is released, and release both resets
   after their minimum lengths.
#. Write CTRL with the tone count of your batches, the tile mask and ENABLE.
#. Start the estimator stream. ``est_ready`` rises once the compute domain has
   received the register set.
#. Collect result packets on the detector stream, matching them by batch
   number and tone index.

To stop, clear ENABLE. The batch that is being received completes, and
batches in the SRAMs and tiles are still computed and delivered. STATUS.BUSY
falls when the last result has left.

Test
----

In the scan shift mode hold ``scan_en`` and ``scan_mode`` at 1 and run both
clocks at 10 ns or slower. The six chains are listed in :doc:`interface`,
section Top ports. ``scan_mode`` bypasses the reset synchronizer, so ``rst_n``
acts directly during test.

Power
-----

The block's supply pins are its M7 straps (VDD and VSS). The IR-drop budget of
3% per rail is split into 1.5% inside each tile and 1.5% in the top's grid, so
your grid must deliver the supply to the M7 straps within your own budget.

Views
-----

``make views`` builds every hand-off view under ``build/views/`` from the
final databases: the tile's GDS, LEF abstract, Liberty at SS, TT and FF (a
main view and an early view of each, every corner written in a session of
its own), netlist and SPEF, the top's GDS, netlist and SPEF, and the
constraints of both modes at both levels. The top is built from that one
model set of the tile, used for all eight copies. The tile's LEF and Liberty
views are also committed under ``views/``, and the tile's sign-off compares
them with the rebuilt ones. The hand-off notes describe the views and the
range in which the tile model holds.
