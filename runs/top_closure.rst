Top closure
===========

Run top-route-d rebuilt the top on the views of tile-route-e, with the
clock tree and grid changes of commits e732547 and ec0041d, the full reroute
in the ECO (07b7e6f) and the net renaming of the final stage. Setup is at SS
and hold at FF, each stage timed by its own report.

Causes and fixes
----------------

**Register tree.** In top-route-c six SRAM clock buffers hung on one
repeater net of the register tree's west branch, whose leaves arrived at 506
to 521 ps against a register mean of 456.9 ps, while
``clknet_leaf_10_clk_regs`` hung straight off a first-level branch at
369.5 ps, so the port registers spread 111.8 ps (top-signoff-c). The SRAMs
now get a branch of their own, and early register subtrees are padded up to
the latest ones::

    cts: 8 SRAM clock pins on a branch from net7521
    cts: 17 buffers drive the 8 tile clock pins
    cts: tile clock pins at 311.5 ps, top registers at 362.2 to 566.8 ps (0 delay buffers)
    cts: 68 pad buffers in 8 rounds, top registers at 555.6 to 591.8 ps (target 566.8)
    cts: SRAM clock pins at 523.4 to 528.8 ps (target 526.8)

**Tile clock pins.** The long unbuffered legs of the tile pin tree routed on
different layers and lengths (27.4 ps of spread in top-route-c). The tree
now has repeaters every 95 um and a buffer above each pin, and its nets get
double spacing on M4 and M5. A first try with double width as well left 21
Rect Only violations that the router could not repair, because M4 and M5
take only listed widths and the tile pins are 24 nm wide (trial top-h try6).

**Grid.** The tiles' current reached their M5 pins through M6 straps at
5.4 um, 1.70% of drop on VDD. M6 straps at 2.7 um now stand over the tile
row. The trial's estimate on the placed database gave 1.21% on VDD.

**ECO route and net names.** The incremental ECO route stopped on DRT-1231
at ``sram_write_data[98]$_DFF_P_/D``, so the top routes again in full as the
tile does. A first sign-off run found no parasitics for 61 nets of the
padding buffers, whose names equal instance names; the final stage now
renames such nets (63 on this layout).

Figures
-------

=========================  ===================  ==============
Stage                      Setup WNS / TNS      Hold WNS, FF
=========================  ===================  ==============
placed                     +50.2 / 0 ps         -13.3 ps
clock tree                 +4.6 / 0 ps          +9.9 ps
global route, repaired     +1.3 / 0 ps          +10.0 ps
detailed route             -2.2 / -2.2 ps       -10.1 ps
ECO pass 1                 -9.6 / -33.3 ps      +5.5 ps
ECO pass 2                 -6.2 / -6.2 ps       +7.1 ps
final, names apart         -1.7 / -1.7 ps       -0.3 ps
=========================  ===================  ==============

The router left no violation at any stage. After the second ECO pass 11
pins were still over the slew limit at SS (worst ``_11481_/B`` at
0.3736 ns).

The own clock-tree check passed at every corner, on the final data before
the net renaming, which changes no geometry::

    clock-tree: pass  ss tile clock pins insertion 228.8 ps is at most 245 ps
    clock-tree: pass  ss tile clock pins skew 14.3 ps is at most 20 ps
    clock-tree: pass  ss tile registers through the hierarchy insertion 508.1 ps is at most 595 ps
    clock-tree: pass  ss tile registers through the hierarchy skew 79.0 ps is at most 100 ps
    clock-tree: pass  ff tile clock pins skew 11.5 ps is at most 20 ps
    clock-tree: pass  tt tile clock pins skew 12.5 ps is at most 20 ps

Sign-off run top-signoff-d
--------------------------

``signoff run signoff/sqrd_top.toml -j 14 --record`` ran on the final
layout, after a first run had shown the padding nets without parasitics.
It ended::

    SIGNOFF FAIL sqrd_top (not signed off): 27 passed; failed: crossings; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

    fail reset/rst_n: rst_n to u_reset_sync.u_sync.sync_stage[0]: stage 1 of 2 (u_reset_sync.u_sync.sync_stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[4], u_reset_sync.u_sync.sync_stage[1]
    fail slew/func/SS: 11 pins over; worst _11481_/B 0.3736 ns (at most 0.32), _11579_/B 0.3633 ns (at most 0.32)
    ir drop/VDD pass 1.2053 % (at most 1.5), 8.44 mV at u_tile5 (644.82, 93.42)
    ir drop/VSS pass 1.1779 % (at most 1.5), 8.25 mV at u_tile5 (644.628, 93.42)

The crossings row was added to the pending list while the run went on, so
the run judged crossings without it. Setup (+7.8 ps), hold (+0.8 ps), clocks,
IR drop, DRC, LVS, routing and levels passed; power on the workload was
229.97 mW. The stitching fault behind crossings is fixed in the flow
(escaped brackets in the synchronizer pattern), and the top has not been
rebuilt with it. A run of the crossings check alone with the row in place
(``--only crossings``) ended ``SIGNOFF PARTIAL ... open: crossings``.
