Roselite-SQRD interface
=======================

This chapter gives what you see at the ports and registers of ``sqrd_top`` and
of the tile ``sqrd_tile``. It is written so that a testbench can be built from
it alone. The arithmetic behind the results is in the specification
(:doc:`plan`), section Arithmetic.

Top ports
---------

=================  =====  ====  ===========  ==========================================
Port               Dir    Bits  Clock        Function
=================  =====  ====  ===========  ==========================================
``clk``            in     1                  compute clock, 1,105.92 MHz
``rst_n``          in     1     async        compute domain reset, active low
``HCLK``           in     1                  fabric clock, 245.76 MHz
``HRESETn``        in     1     ``HCLK``     fabric domain reset, active low
``est_valid``      in     1     ``clk``      estimator word valid
``est_last``       in     1     ``clk``      last word of a batch
``est_data``       in     128   ``clk``      estimator word
``est_ready``      out    1     ``clk``      word accepted when high with ``est_valid``
``det_valid``      out    1     ``clk``      detector word valid
``det_last``       out    1     ``clk``      last word of a result packet
``det_data``       out    128   ``clk``      detector word
``det_ready``      in     1     ``clk``      detector accepts the word
``HSEL`` ...       in           ``HCLK``     AHB-Lite slave inputs
``HRDATA`` ...     out          ``HCLK``     AHB-Lite slave outputs
``irq``            out    1     ``HCLK``     interrupt, active high, level
``scan_en``        in     1                  scan shift enable
``scan_mode``      in     1                  test mode, bypasses the reset synchronizer
``scan_in``        in     6                  scan chain inputs
``scan_out``       out    6                  scan chain outputs
=================  =====  ====  ===========  ==========================================

The AHB-Lite inputs are ``HSEL``, ``HADDR[11:0]``, ``HTRANS[1:0]``,
``HWRITE``, ``HSIZE[2:0]``, ``HBURST[2:0]``, ``HPROT[3:0]``, ``HWDATA[31:0]``
and ``HREADY``. The outputs are ``HRDATA[31:0]``, ``HREADYOUT`` and ``HRESP``.

In functional mode ``scan_en`` and ``scan_mode`` must be 0. Scan chains 0 to
3 run through the eight tiles in order (chain *c* of tile *i* feeds chain *c*
of tile *i* + 1), chain 4 holds the top's own ``clk`` registers and chain 5
its ``HCLK`` registers.

Both streams transfer a word on a rising edge of ``clk`` where valid and ready
are both high. Valid never depends on ready. Once valid is high, the word and
``last`` hold until the transfer.

Estimator stream
----------------

The estimator sends batches of *N* tones, where *N* is ``CTRL.NTONES_M1`` + 1
(1 to 64) as it stands when the first word of the batch is accepted. A batch is
16 *N* words:

=================================  =================================================
Words                              Content
=================================  =================================================
4 *t* + *c*                        column *c* of H for tone *t* (*c* = 0 to 3)
4 *N* + *s* *N* + *t*              received vector of symbol *s* for tone *t*
                                   (*s* = 0 to 11)
=================================  =================================================

Every word holds four complex samples, one per receive antenna. Row *r* lies in
bits [32 *r* + 31 : 32 *r*], with I in the low half and Q in the high half,
each a 16-bit two's complement Q1.15 value.

``est_last`` must be high on word 16 *N* - 1 and low on all others.

* A word with ``est_last`` high before word 16 *N* - 1 ends the batch early.
  The partial batch is discarded, no tone of it is computed, and a framing
  error is counted.
* Word 16 *N* - 1 always ends the batch. If its ``est_last`` is low, the batch
  is still computed, a framing error is counted, and the next word starts a new
  batch.

After ``rst_n`` the next word accepted starts a batch, so resume the stream at
a batch boundary.

``est_ready`` is low in the following cases and high otherwise:

* the synchronized ``rst_n`` is active (from 3 ``clk`` cycles after ``rst_n``
  falls), or the compute domain has not yet received the register set after
  ``rst_n`` rose (see Resets);
* ``CTRL.ENABLE`` is 0 and no batch is partly received (a batch that has begun
  is always accepted to its end);
* a batch is about to begin and both halves of the SRAM buffer hold batches
  that are not yet fully sent to the tiles;
* an SRAM read has delayed the write of an earlier word, because the read
  wins. Each such conflict costs the estimator at most one cycle. Each macro
  is read twice in every 17 cycles of tone reads, so the words for one macro
  wait at most 2 cycles in any 17. The order of reads and writes is otherwise
  free and never changes a result.

Detector stream
---------------

Each tone leaves as one result packet of 15 words, with ``det_last`` on word
14. Packets never interleave. Packets of different tiles leave in any order,
so match them by the batch number and tone index in the header.

=====  ==========================================================================
Word   Content
=====  ==========================================================================
0      header (below)
1      16-bit fields f0 to f7 at [16 *f* + 15 : 16 *f*]: r00, r11, r22, r33,
       Re r01, Im r01, Re r02, Im r02
2      Re r03, Im r03, Re r12, Im r12, Re r13, Im r13, Re r23, Im r23
3-14   z = Q\ :sup:`H` y of symbol *s* = word - 3, in the estimator word layout
=====  ==========================================================================

==========  ====================================================================
Header bit  Field
==========  ====================================================================
[7:0]       batch number, counted from 0 after ``rst_n``, wrapping at 256;
            a discarded batch takes no number
[13:8]      tone index in the batch
[16]        last tone of its batch
[31:24]     column order, pivot of step *j* at [25 + 2 *j* : 24 + 2 *j*]
[45:32]     saturation flags, bit 32 + *k* for word *k* + 1
other       0
==========  ====================================================================

R holds the columns in pivot order, so r\ :sub:`ij` is row *i* of the column
taken at step *j*. All fields are Q2.14 two's complement. A saturation flag is
set when any field of its word was saturated.

Register map
------------

The register block is an AHB-Lite slave with zero wait states. ``HREADYOUT``
is always 1 and ``HRESP`` always OKAY. A transfer is taken when ``HSEL``,
``HREADY`` and ``HTRANS[1]`` are high. Every access is treated as a 32-bit
access at ``HADDR[11:2]``, whatever ``HSIZE``, ``HBURST`` and ``HPROT`` say.
Unmapped addresses read 0 and ignore writes. A read in the cycle after a write
to the same register returns the new value.

======  ============  ======  =============================================
Offset  Name          Access  Reset
======  ============  ======  =============================================
0x000   ID            RO      0x5351_5244
0x004   CTRL          RW      0x003F_FF00
0x008   STATUS        RO      see below
0x00C   TONES_IN      RO      0
0x010   TONES_OUT     RO      0
0x014   EVENTS        RO      0
0x018   IRQ_ENABLE    RW      0
0x01C   IRQ_STATUS    W1C     0
======  ============  ======  =============================================

==========  =========  ===========================================================
Register    Bits       Field
==========  =========  ===========================================================
CTRL        [0]        ENABLE: accept batches
CTRL        [15:8]     TILE_MASK: tiles that receive tones; 0 is taken as 0xFF
CTRL        [21:16]    NTONES_M1: tones per batch minus one
STATUS      [0]        RESET: the compute domain is in reset or waits for its
                       register set
STATUS      [1]        CFG_BUSY: a register set is on its way to the compute domain,
                       from the first read after a CTRL write
STATUS      [2]        BUSY: a batch is being received or is in the SRAMs, or a
                       tone is in a tile
TONES_IN    [31:0]     tones sent to tiles since ``rst_n``
TONES_OUT   [31:0]     result packets sent on ``det_`` since ``rst_n``
EVENTS      [15:0]     batches accepted since ``rst_n``
EVENTS      [23:16]    framing errors since ``rst_n``, wrapping at 256
IRQ_ENABLE  [1:0]      enables of IRQ_STATUS bits
IRQ_STATUS  [0]        BATCH: a batch was accepted
IRQ_STATUS  [1]        FRAME: a framing error was seen
==========  =========  ===========================================================

Bits not listed read 0. ``irq`` is high while any bit of IRQ_STATUS AND
IRQ_ENABLE is set, one ``HCLK`` cycle after the bit. An event while
``HRESETn`` is low sets its bit after the release, unless it is in the last
status snapshot taken before ``HRESETn`` ends. That one may set no IRQ_STATUS
bit, since the register block cannot tell it from one that it saw before the
reset. The counters are not affected. An event less than 7 ``HCLK`` plus
7 ``clk`` cycles before ``rst_n`` falls may set no bit.

STATUS, TONES_IN, TONES_OUT and EVENTS are a snapshot that the compute domain
sends continuously. A snapshot is at most 7 ``HCLK`` plus 7 ``clk`` cycles
old. While ``rst_n`` is low these registers keep their last snapshot and
STATUS.RESET reads 1.

A register set reaches the compute domain, and CFG_BUSY and STATUS.RESET
fall, within 24 ``HCLK`` plus 8 ``clk`` cycles of the CTRL write or of the end
of a reset.

Where two requests meet
-----------------------

=============================================  ===================================
Case                                           Outcome
=============================================  ===================================
W1C write to IRQ_STATUS and a new event of     the bit stays set
the same bit in one cycle
Write to CTRL while a register set is on       the newer value follows in the next
its way                                        transfer; the last write wins
CTRL written while a batch is received         NTONES_M1 and TILE_MASK apply from
                                               the next batch; ENABLE = 0 stops
                                               acceptance after the current batch
CTRL changed while batches wait in the SRAMs   each batch keeps the tone count and
                                               mask captured at its first word
SRAM write and read on one macro in a cycle    the read wins, ``est_ready`` is
                                               low for that cycle
Credit return and a dispatch to the same tile  the dispatch uses the credits held
in one cycle                                   at the start of the cycle; the
                                               returned credit counts from the
                                               next cycle
Result words of several tiles ready            one tile is granted for a whole
                                               packet, round robin from the tile
                                               after the last one granted
Reset of one domain during a transfer between  see Resets
the clocks
=============================================  ===================================

Resets
------

Each reset clears only its own domain. All registers reset synchronously.

``rst_n`` is asynchronous at the pin, and its reset synchronizer makes it
active in the compute domain 3 ``clk`` cycles after it falls. While the
synchronized reset is active, ``est_ready`` and ``det_valid`` are low, so
neither stream transfers at the 4th ``clk`` edge after ``rst_n`` falls or
later. Every tile and its tones are cleared, all counters restart at 0, and
the compute domain's copy of CTRL returns to its reset value.
The register block keeps answering, and STATUS.RESET reads 1. After ``rst_n``
rises, the compute domain requests the register set from the register block
and keeps ``est_ready`` low until it has arrived. Traffic then resumes with no
AHB access.

``HRESETn`` is sampled on ``HCLK`` and resets the register block directly, so
an AHB transfer in the first cycle after it rises is served normally. The
register block then sends its whole register set, reset values included, to
the compute domain. The compute domain therefore sees ENABLE = 0 after one
transfer and stops accepting batches at the next batch boundary. Batches
already accepted are computed and delivered.

Registers that carry data between the clocks have no reset and do not load
while their own domain is in reset, so a capture in the other domain sees old
data or new data and never a mixture.

===========  ===========================================  ===================================
Reset        Minimum low time                             Reason
===========  ===========================================  ===================================
``rst_n``    32 ``clk`` cycles and 4 ``HCLK`` cycles      reset synchronizer, tile reset
                                                          pipeline, and a capture in flight
                                                          in the ``HCLK`` domain
``HRESETn``  4 ``HCLK`` cycles plus 4 ``clk`` cycles,     a capture in flight in the ``clk``
             and when ``rst_n`` is low as well, until     domain, and the compute domain's
             4 ``HCLK`` cycles after ``rst_n`` has been   entry into reset
             low for 4 ``clk`` cycles
===========  ===========================================  ===================================

Both resets may be applied in any order and may overlap. Until ``rst_n`` has
been applied once, the compute domain's state is undefined, and so are
STATUS, the counters and IRQ_STATUS. At power-up, assert ``rst_n`` before
``HRESETn`` is released.

Tile ports
----------

=========================  =====  ====  ======  =================================
Port                       Dir    Bits  Edge    Function
=========================  =====  ====  ======  =================================
``clk``                    in     1     north   compute clock
``rst_n``                  in     1     north   synchronous reset, active low
``chain_in_valid``         in     1     west    chain word valid
``chain_in_sop``           in     1     west    first word of a packet
``chain_in_hop``           in     3     west    tiles still to pass
``chain_in_data``          in     128   west    chain word
``chain_out_*``            out    133   east    the same, registered
``res_valid``              out    1     north   result word valid
``res_last``               out    1     north   last word of a result packet
``res_data``               out    128   north   result word
``res_ready``              in     1     north   result word accepted
``scan_en``                in     1     north   scan shift enable
``scan_in``                in     4     north   scan chain inputs
``scan_out``               out    4     north   scan chain outputs
=========================  =====  ====  ======  =================================

The chain has no ready. A tile takes the 17 words of a packet whose hop count
is 0 and forwards every other word one cycle later with the hop count
decremented. A chain packet is a header word ([7:0] batch number, [13:8] tone
index, [16] last tone of its batch), the four columns of H and the twelve
received vectors, in the estimator word layout. The tile ignores chain words
at the first two rising edges of ``clk`` at which ``rst_n`` is high, so the
first word of a packet may be sampled at the third such edge or later.

The feeder sends a packet only into a free tone slot. It holds ``TONES``
credits for each tile, and a credit returns when the merge transfers the word
with ``res_last`` from that tile. A slot is free from the cycle after the
transfer of its ``res_last``.

The result port carries the 15-word result packets described above and
follows the same stream rules as the top's two streams.
