Top placement
=============

The top is synthesized with the tile as a black box, then placed around
eight tile macros from the tile's placed views (LEF and Liberty written from
the placed tile, one corner a session) and eight ``fakeram_256x128``.

Runs
----

===========  ================================================================  ==========================  ===============  =========================
Run          What decided it                                                   Setup WNS / TNS at SS (ps)  Hold at FF (ps)  Result
===========  ================================================================  ==========================  ===============  =========================
trial a      SRAM columns in MY placed one width to the left, outside the die  \-                          \-               GPL-0305
trial b      ``rst_n`` and ``scan_out[0..3]`` unconstrained                    \-                          \-               gate failed
trial c      0.56 um sliver row between SRAM column 3 and tile 0               \-                          \-               DPL-0033
top-place-a  SRAM gaps of 2.16 um                                              +1.5 / 0                    +1.5             one slew miss
top-place-b  counters a cycle late, setup margin 50 ps                         +50.7 / 0                   +1.5             one slew miss (``HRESP``)
top-place-c  one tie cell for each constant                                    +52.6 / 0                   +1.7             clean
top-place-d  ``accepting`` flip-flop for the merge enables                     +51.3 / 0                   +1.4             clean, 8,475 cells
===========  ================================================================  ==========================  ===============  =========================

Macros are placed with ``setLocation``, since ``setOrigin`` puts a mirrored macro
one width off. The det_ready stream reached the merge's 32-bit tone counter
in one cycle (-361 ps), so the counters of the merge and the feeder count a
cycle late, with their interrupt events delayed by the same cycle so that a
status snapshot never shows an event before its count.

Run top-place-d (commit d80622f)
--------------------------------

The die is 880.42 um by 222.48 um, with tile channels of 2.052 um. The top's
own cells take 1,418.7 um2 of the 46,639 um2 outside the macros (3.0%), and
6.0% of its cells are SLVT. At SS the ``clk`` paths have +51.3 ps, the ``hclk``
paths +1,400 ps and the bounded crossings +608 ps. At FF hold is +1.4 ps on
``clk`` and +17.4 ps on ``hclk``, and the SRAM write data has +8.3 ps. These
figures are with ideal clocks.

A trial global route in a scratch session had no overflow on any layer, but
the path from ``res_ready[7]`` to the merge register was at -133 ps before
repair and +0.18 ps after it. The ready flip-flops stand beside the merge in
the middle of the row, so the select goes out to the far tile and its data
comes back, about 800 um in one cycle.

Run top-place-e (commit 828d2b0)
--------------------------------

Each tile now has its own result register in the merge, and the merge word
is the OR of the eight, so the select no longer travels to a far tile and
back in one cycle. The 1,032 result registers stand in a region of 80 um by
25 um beside the detector pins. Left free, the placer put them beside their
tiles, and the OR and the output select then missed by 67 ps at global route
before repair.

============================  ===========  ======================
Top                           top-place-d  top-place-e
============================  ===========  ======================
Synthesis cells (flip-flops)  6,565        7,914 (2,247)
Placed cells                  8,475        10,938
``clk`` setup WNS at SS       +51.3 ps     +61.8 ps
``hclk`` setup WNS at SS      +1,400 ps    +1,470.6 ps
``clk`` hold at FF            +1.4 ps      -0.5 ps (one endpoint)
``hclk`` hold at FF           +17.4 ps     +15.6 ps
============================  ===========  ======================

The hold miss is ``sram_write_data[11]`` into SRAM y1, left to the hold repair
after the clock tree. In a trial global route of this placement the worst
merge path had +44.0 ps before repair and +99.3 ps after it, against -133 ps
and +0.18 ps before, with no overflow (7.75% usage). The reset fan-out from
``u_reset_sync.synced_n`` into the counters is now the worst path, at +2.5 ps
before repair and +11.2 ps after it. The gate, the floorplan check and the
early sign-off run passed on this placement.
