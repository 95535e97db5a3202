Roselite-SQRD top level
=======================

The top level ``sqrd_top`` buffers the estimator's batches in eight SRAMs,
sends each tone to one of the eight tiles over the chain, merges the result
packets onto the detector stream, and holds the AHB-Lite register block. The
compute side runs on ``clk`` and the register block on ``HCLK``. Two
handshakes carry the configuration and the status between them.

=====================  ======================  ==============================================
Instance               Module                  Function
=====================  ======================  ==============================================
``u_reset_sync``       ``sqrd_reset_sync``     ``rst_n`` synchronizer, two ``clk`` stages
                                               and a delay register
``u_feed``             ``sqrd_feed``           input register, batch framing, SRAM
                                               sequencing, credits and chain driver
``u_sram_h0`` to       ``sqrd_sram``           the eight ``fakeram_256x128`` macros
``u_sram_y5``
``u_tile0`` to         ``sqrd_tile``           the eight tiles, chained west to east
``u_tile7``
``u_merge``            ``sqrd_merge``          result merge and detector stream
``u_regs``             ``sqrd_regs``           AHB-Lite register block on ``HCLK``
``u_cdc_cfg``          ``sqrd_cdc_cfg``        register set from ``HCLK`` to ``clk``
``u_cdc_status``       ``sqrd_cdc_status``     status snapshots from ``clk`` to ``HCLK``
=====================  ======================  ==============================================

Every register resets synchronously. The compute side uses the delayed
output of ``u_reset_sync``, which also drives the tiles' ``rst_n``. The
``est_ready`` and ``det_valid`` registers also reset from the synchronizer's
own output, a cycle earlier, so that neither is high at the edge at which
the feeder and the merge reset. The register block
uses ``HRESETn`` directly. Datapath registers have no reset.

Feeder
------

Input register
~~~~~~~~~~~~~~

``est_data`` is captured at the west edge into a head register. A skid entry
behind it takes the word that can arrive in the cycle after ``est_ready``
falls, because ``est_ready`` comes from a flip-flop. The flip-flop is loaded
high only when at most one entry will be in use after the current edge, so
two entries are always enough. With no SRAM conflict the head is written every
cycle and the estimator can send a word in every cycle.

Each word is tagged when it is accepted with its SRAM, its address and a flag
for the last word of a complete batch. The write stage then needs no batch
state of its own.

Batch framing
~~~~~~~~~~~~~

The framing counters follow the word order of the batch: tone and column
during the 4 *N* channel words, then tone and symbol during the 12 *N*
received words. ``CTRL.NTONES_M1`` and ``CTRL.TILE_MASK`` are copied from the
compute side's copy of CTRL at every edge, together with the load of
``est_ready``. The first word of a batch takes that copy and keeps it with the
batch, so a batch is framed with the register set that admitted it, even when
a new set arrives at the edge that accepts the previous batch's last word. A
mask of 0 is stored as 0xFF.

==============================================  ====================================
Accepted word                                   Action
==============================================  ====================================
word 16 *N* - 1                                 the batch is complete, its half is
                                                marked loaded with *N*, the mask and
                                                the batch number, and the write half
                                                changes
word 16 *N* - 1 with ``est_last`` low           complete as above, and a framing
                                                error is counted
``est_last`` high before word 16 *N* - 1        the batch is discarded, a framing
                                                error is counted, and the counters
                                                restart in the same half
==============================================  ====================================

The batch number is the low byte of the batch counter (EVENTS[15:0]) at the
last word, so a discarded batch takes no number. The words of a discarded
batch still reach the SRAM, and the next batch overwrites them.

SRAM addressing
~~~~~~~~~~~~~~~

Each macro is split into two halves by address bit 7. Macros are numbered in
the order of the chain words.

=====  ===============  ====================================  ======================
Macro  Instance         Written with                          Address
=====  ===============  ====================================  ======================
0      ``u_sram_h0``    H columns 0 and 1                     {half, *t*, c[0]}
1      ``u_sram_h1``    H columns 2 and 3                     {half, *t*, c[0]}
2-7    ``u_sram_y0``    received vector of symbol *s*, with   {half, *t*, *s* / 6}
       to               *s* mod 6 = macro - 2
       ``u_sram_y5``
=====  ===============  ====================================  ======================

A half is marked written when the word flagged as the last of a complete batch
leaves the head register. Reading starts in the next cycle, so every read of a
half follows its last write. A half stays loaded until its last tone has been
read. When the half that the next batch would use is still loaded,
``est_ready`` stays low at the batch boundary.

Tone reader
~~~~~~~~~~~

The reader takes the halves in turn and sends the tones of a half in order.
Each tone takes 17 cycles, one for the header and one for each of the 16 SRAM
reads, and packets follow each other with no gap while credits last.

=========  ==================================  =========================
Slot       SRAM read                           Chain word
=========  ==================================  =========================
0          none, the target tile is chosen     header
1, 2       ``h0`` at (*t*, 0) and (*t*, 1)     H columns 0 and 1
3, 4       ``h1`` at (*t*, 0) and (*t*, 1)     H columns 2 and 3
5-10       ``y0`` to ``y5`` at (*t*, 0)        symbols 0 to 5
11-16      ``y0`` to ``y5`` at (*t*, 1)        symbols 6 to 11
=========  ==================================  =========================

In slot 0 the reader picks the target tile round robin, starting after the
tile it used last, among the tiles in the batch's mask that hold a credit.
With no such tile it waits in slot 0. The tile index becomes the hop count of
all 17 words.

The SRAM inputs are driven from the head register and the reader state through
a few gates. The macro registers the read data, and the chain register takes
it in the next cycle, so a chain word leaves two cycles after its slot. The
header travels through one pipeline register alongside and enters the chain
register in the same place.

SRAM conflicts
~~~~~~~~~~~~~~

A read and the head word can address the same macro in one cycle. The read
wins and the head word waits one cycle, which costs the estimator one cycle of
``est_ready`` when a new word arrives in that cycle. While tones are read,
every macro sees two reads in 17 cycles, so the wait is bounded as given in
*Roselite-SQRD interface*, section Estimator stream.

Credits
~~~~~~~

Each tile has a credit counter that starts at TONES (2). A dispatch in slot 0
takes a credit, and ``credit_return`` from the merge gives one back. A
dispatch looks only at the credits held at the start of the cycle, so a credit
returned in the same cycle counts from the next cycle. ``credit_return`` is
registered in the merge, so a credit is usable two cycles after the transfer
of ``res_last``.

Merge
-----

The merge takes one packet at a time from the tiles and forwards it on the
detector stream.

The grant register is one-hot and stays on one tile for a whole packet. When
no tile is granted, the next tile is picked round robin after the last one
granted, among the tiles whose ``res_valid`` was high and not taken at the
previous edge. ``res_valid`` is thus registered before it reaches the arbiter,
and a new packet starts two cycles after the previous ``res_last``.

Each ``res_ready`` is a flip-flop. It is loaded with the grant AND space, and
with 0 at every edge that takes a word with ``res_last``, so that a tile with
two packets back to back cannot send its second header before it is granted
again. A ready is only ever high on the granted tile, so each ``res_ready``
flip-flop looks only at its own tile's ``res_valid`` and ``res_last``, and no
tile's ``res_last`` has to cross the row to another tile's ready. Space is true
when the words held now (the merge register, the skid entry and the head),
plus one word coming in and minus the word leaving on the detector stream at
this edge, come to at most 2. The incoming word is counted whenever a
``res_ready`` is high, because ``res_valid`` arrives too late in the cycle to
be used. The merge's own logic reads that condition from a separate flip-flop
(``accepting``), which is loaded like the OR of the readies, so the ready
flip-flops drive only their tiles. With ``det_ready`` high the merge still
passes one word per cycle.

Every tile has a result register of 129 bits (the word and ``res_last``).
While a ready is high all eight load, the ready tile's register with its word
and the other seven with 0. The merge register is the OR of the eight result
registers, which is safe because space guarantees that it is empty or emptied
at the edge where they load. A word from the far end of the row thus has a
whole cycle to reach its result register, and the OR and the output buffer
have the next. The floorplan holds the result registers in a region of
80 x 18 um under the detector pins, 7 um below the north edge. Left free, the
placer put them near their tiles, and the OR across the row and the output
buffer's select then missed the cycle by 67 ps at global route. The region
also holds the OR tree and the output buffer, because the detailed placer
keeps every other cell out of it. With only the registers inside, the four
east tiles drew the OR tree and the output buffer east of the region, and
global routing failed at its east edge (run record "Result region's east
edge"). A two-entry buffer behind the merge register drives ``det_valid``,
``det_last`` and ``det_data`` from flip-flops.

Register block
--------------

``sqrd_regs`` decodes an AHB-Lite address phase when ``HSEL``, ``HREADY`` and
``HTRANS[1]`` are high, and keeps the word address and the direction for the
data phase. A write takes ``HWDATA`` at the end of the data phase. Read data is
selected from the registers during the data phase, so a read right after a
write returns the new value. ``irq`` is a flip-flop loaded with the OR of
IRQ_STATUS AND IRQ_ENABLE.

A write to CTRL asks for a new transfer of the register set. STATUS.RESET is
the synchronized wait level of the compute side, STATUS.CFG_BUSY is high while
a set waits to be sent or has not been acknowledged, and STATUS.BUSY comes from
the snapshot.

Clock crossings
---------------

Both crossings are two-phase handshakes. The sender loads a hold register and
toggles its request in the same cycle. The receiver sees the request through a
two-stage ``sqrd_sync``, takes the hold register into its own registers and
toggles its acknowledge. The sender starts the next transfer when it sees the
acknowledge equal to its request. Hold registers have no reset and never load
while their own domain is in reset. Every synchronizer is an instance of
``sqrd_sync``.

=========================  ==============================  =================================
Signal                     Direction                       Use
=========================  ==============================  =================================
configuration request      ``HCLK`` to ``clk``             capture of the register set
configuration acknowledge  ``clk`` to ``HCLK``             end of a transfer
compute wait               ``clk`` to ``HCLK``             STATUS.RESET
compute request            ``clk`` to ``HCLK``             start of an answer transfer
status request             ``clk`` to ``HCLK``             capture of a snapshot
status acknowledge         ``HCLK`` to ``clk``             next snapshot
=========================  ==============================  =================================

Configuration
~~~~~~~~~~~~~

The register block sends CTRL (15 bits) whenever a transfer is pending and the
previous one is acknowledged. A transfer is pending after ``HRESETn``, after a
CTRL write and while the compute side requests one. A CTRL write during a
transfer leaves a transfer pending, so the last write always follows.

The compute side resets its copy to the reset value of CTRL, holds its wait
level in reset, and raises its request level in the first cycle after reset.
A set sent while the request is seen carries an answer mark. The mark falls
again when the request falls, so an old set that the compute side takes again
after a reset never carries it. The wait ends, and ``est_ready`` may rise, only
on a set with the mark.

Status
~~~~~~

The compute side takes a snapshot as soon as the previous one is
acknowledged: STATUS.BUSY, TONES_IN, TONES_OUT, EVENTS and the events seen
since the last snapshot.

Each counter counts one ``clk`` cycle after what it counts (a dispatch, the
accepted word that ends or breaks a batch, the transfer of ``det_last``), to
keep the stream handshakes off the counters' carry chains. The BATCH and FRAME
events wait with their counts, so a snapshot never shows an event ahead of its
count. With two-stage synchronizers a snapshot is taken at most 3 ``clk``
cycles after the acknowledge and captured at most 3 ``HCLK`` cycles later, so
a capture is at most 6 ``HCLK`` plus 4 ``clk`` cycles behind the events when the
next one replaces it, or about 8 ``HCLK`` cycles with one cycle of
metastability on each side.

A reset can make the register block take the same snapshot twice. The snapshot
carries the request phase it was sent with. After a compute reset the request
returns to 0, and a capture whose phase differs from the request sets no
IRQ_STATUS bit. The first capture after ``HRESETn`` sets none either, so an
event in the last snapshot before the end of ``HRESETn`` can be lost. The
counters are not affected. That capture also leaves the snapshot registers at
their reset value, since its hold may date from before the reset, and the
next capture loads them.

Resets
------

=========================  ===========================================================
Reset                      Top-level effect
=========================  ===========================================================
``rst_n``                  feeder, SRAM state, credits, merge, counters and the compute
                           copy of CTRL cleared. ``est_ready`` stays low until an
                           answering register set arrives. The register block keeps
                           its last snapshot and shows STATUS.RESET.
``HRESETn``                registers to their reset values. The reset set (ENABLE = 0)
                           is sent, so acceptance stops at the next batch boundary.
=========================  ===========================================================

The reset synchronizer needs 3 ``clk`` cycles of ``rst_n`` before the compute
side is in reset, and clears ``est_ready`` and ``det_valid`` one cycle
earlier. A snapshot or register set in flight when one domain enters
reset is taken by the other domain within 3 cycles of its own clock, and its
hold register does not change during the reset. The minimum reset lengths of
the interface chapter cover both with margin.

Test and clocks
---------------

Scan chains 0 to 3 pass through the tiles in order, from ``scan_in[3:0]`` to
``scan_out[3:0]``. Chains 4 and 5 are the top's own ``clk`` and ``HCLK``
registers and are stitched by the flow, so ``scan_out[5:4]`` is tied low in
the RTL. ``scan_mode`` bypasses the reset synchronizer. The top's RTL has no
clock gates.

Size
----

Yosys maps the top's own logic, with the tiles and SRAMs as black boxes, to
about 8,200 ASAP7 cells, of which 2,250 are flip-flops (``make top-synth``).
The eight result registers of the merge take 1,032 of the flip-flops. This is
a count before scan, buffering and sizing.

Tests
-----

The top is tested by the top-level testbench ``tb/sqrd_top_tb.sv`` with the
real tiles, which checks every result word against the model's, and by the
four-state simulation ``scripts/xprop_sim.sh``.
