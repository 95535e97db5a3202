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

Runs top-route-e1 and top-route-e
---------------------------------

Top-route-e was built with the views of commit d6a5b8f on tile-route-e's
tile (clock port fitted to 63 ps at the tile's first clock buffers, output
tables measured with each load set before the parasitics are read again),
the clock padding nets named apart from their buffers at the clock tree
stage, and the scan stitching fix of 4356c3a.

**Trial top-route-e1 (commit e4ec8ad), stopped.** To keep long nets off M2,
this trial split nets at 100 um from placement on (``repair_design
-max_wire_length``) and routed with ``global_route -resistance_aware``. The
resistance-aware route moved the top registers' clock 42 ps earlier from
global to detailed route while the tile pins stayed (capture at
``credit_return[7]`` at 458.5 ps after global route, 416.2 ps routed), and
the tile-to-credit paths carried four more repeaters::

    repaired: ss setup WNS 1.5 ps, TNS 0.0 ps, hold WNS 31.0 ps, TNS 0.0 ps
    route: ss setup WNS -49.9 ps, TNS -166.3 ps, hold WNS 15.1 ps, TNS 0.0 ps

The run was stopped at its first ECO pass. Both changes were taken out; long
nets are split at 120 um in the ECO passes only (d6a5b8f).

**Top-route-e (commit d6a5b8f, swap stage cbe211f).** Figures by the flow's
stage reports:

=========================  ===================  ==============
Stage                      Setup WNS / TNS      Hold WNS, FF
=========================  ===================  ==============
placed                     +53.0 / 0 ps         -8.5 ps
clock tree                 +0.2 / 0 ps          +9.5 ps
global route, repaired     -5.7 / -5.7 ps       +8.9 ps
detailed route             +7.6 / 0 ps          -1.8 ps
ECO pass 1, routed again   -75.4 / -1,354.2 ps  +2.3 ps
ECO pass 2, routed again   -1.9 / -3.5 ps       +1.1 ps
swap and final             -1.9 / -3.5 ps       +1.1 ps
=========================  ===================  ==============

The router left no violation at any stage. The first ECO pass split 595
long wires with 891 buffers; its reroute put the reset fan-out to
``tones_out`` through three BUFx2 fan-out buffers in a row (-75.4 ps), which
the second pass resized away. The second pass left one pin over the slew
limit, ``_10440_/B`` at 0.326 ns, driven by ``place5499`` (BUFx2 at L) over a
long net. The new stage ``5_5_swap`` (``flow/eco_swap.tcl``) steps such
drivers to a faster threshold of the same outline and routes nothing::

    swap: place5499 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for _10440_/B
    swap: place5499 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL for _10440_/B
    swap: 2 drivers swapped, 0 pins left over their limits

The own checks on top-route-e (``scripts/check_clock_tree.sh``,
``scripts/check_flat_timing.sh``, ``scripts/scan_shift.py sqrd_top`` and
``scripts/check_slvt.py``) all passed::

    clock-tree: pass  ss tile clock pins skew 13.6 ps is at most 20 ps
    clock-tree: pass  ss tile registers through the hierarchy skew 78.3 ps is at most 100 ps
    flat-timing: ss: 6230 pin checks compared, 14 of them on their worst paths, 282 without a path in either view, largest difference +3.6 ps (setup at u_tile0/res_data[81])
    flat-timing: ff: 6230 pin checks compared, 12 of them on their worst paths, 282 without a path in either view, largest difference -8.4 ps (hold at u_tile7/res_data[69])
    flat-timing: tt: 6230 pin checks compared, 10 of them on their worst paths, 282 without a path in either view, largest difference -9.3 ps (hold at u_tile7/res_data[26])
    flat-timing: pass  every tile boundary path agrees within 10 ps
    scan-shift: all 6 chains of sqrd_top shift correctly

Sign-off run top-signoff-e
--------------------------

``signoff run signoff/sqrd_top.toml --record -j 8`` at commit cbe211f, on
top-route-e, took 2,929 s and ended::

    SIGNOFF FAIL sqrd_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.001877 ns (at least 0), u_tile0/res_valid to credit_return[0]$_SDFF_PN0_/D; 3 of 6721 endpoints miss, by 0.00422 ns in all
    fail slew/func/TT: 83.603 ps (at most 60), u_merge.result_data[898]$_SDFF_PN0_/CLK; 39 of 2247 pins over

Crossings and electrical, open in top-signoff-d, passed, as did hold
(+2.3 ps), the port register skew (32.3 ps at SS against 45.2 ps), IR drop
(1.21% on VDD, 1.18% on VSS), DRC, LVS and routing; power on the workload
was 229.93 mW. The clock slew misses are the registers behind two padding
buffers of the clock tree stage: ``clock_pad7466`` (BUFx4) drove 30
registers of the merge and ``clock_pad7433`` 23. Swapping both to SLVT in a
query session left 35 pins over 60 ps at TT, so the padding now splits a
group into buffers of at most 12 sinks (``CTS_PAD_FANOUT``), and the ECO
passes repair setup to a 10 ps margin, since the last reroute took 1.9 ps
from a repair to 0.

Run top-route-f
---------------

Top-route-f rebuilt the top from its clock tree stage with the padding
groups split to at most 12 sinks a buffer (commit cfb7ea8) and the ECO
passes repairing setup to a 10 ps margin, then the swap stage of 76ff8e5::

    cts: 63 pad buffers in 7 rounds, top registers at 545.1 to 580.0 ps (target 557.0)

=========================  ===================  ==============
Stage                      Setup WNS / TNS      Hold WNS, FF
=========================  ===================  ==============
clock tree                 +0.5 / 0 ps          +9.5 ps
global route, repaired     -32.0 / -74.6 ps     +1.6 ps
detailed route             +18.5 / 0 ps         -1.3 ps
ECO pass 1, routed again   -86.3 / -1,591.3 ps  +4.9 ps
ECO pass 2, routed again   -2.9 / -2.9 ps       +7.9 ps
swap and final             +10.0 / 0 ps         +7.9 ps
=========================  ===================  ==============

The global route's worst path after repair was the budget from the port
``scan_in[4]`` to ``tones_in[30]``, through three BUFx16f repeaters; the
detailed route read it +18.5 ps. As in top-route-e the first ECO pass's
reroute left the reset fan-out slow, and the second pass repaired it. The
second pass left -2.9 ps on the reset fan-out to the enable of clock gate
``_12716_``. The swap stage now also swaps cells on the worst setup path at
SS, and keeps a swap only where hold stays at or above zero::

    swap: place5013 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL on the worst setup path at -2.9 ps
    swap: worst setup at ss 10.0 ps, worst hold 7.9 ps

Until 76ff8e5 the stage stepped L to R, but at R a cell is slower than at L;
in top-route-e the one swapped driver went on to SL, so only its log line
shows the wrong step.

A first sign-off run on top-route-f was stopped once slack and clocks had
passed under their pending rows, which the tool then asks to remove; the
rows were removed (commit after 76ff8e5) and the run began again.

Sign-off run top-signoff-f
--------------------------

``signoff run signoff/sqrd_top.toml --record -j 10`` on top-route-f, with
the tile views of d6a5b8f, took 2,854 s and ended::

    SIGNOFF PASS sqrd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From its report: setup +10.0 ps at SS (``u_feed.stage_select[7]`` to
``chain_data[49]``), hold +9.7 ps at FF, port register skew 23.9 ps at SS
against 45.2 ps, register clock slew at most 42.3 ps at TT against 60 ps, IR
drop 1.21% on VDD and 1.18% on VSS at ``u_tile5``, power on the workload
229.97 mW, DRC, LVS and routing clean.

The own checks on top-route-f: scan shift (all 6 chains), SLVT share (top
4.3%) and flat timing pass; the clock-tree check fails on the tile clock
pins::

    flat-timing: ss: 6230 pin checks compared, 19 of them on their worst paths, 282 without a path in either view, largest difference +3.4 ps (setup at u_tile0/res_data[52])
    flat-timing: ff: 6230 pin checks compared, 16 of them on their worst paths, 282 without a path in either view, largest difference -8.9 ps (hold at u_tile6/res_data[15])
    flat-timing: tt: 6230 pin checks compared, 15 of them on their worst paths, 282 without a path in either view, largest difference -9.7 ps (hold at u_tile0/res_data[15])
    flat-timing: pass  every tile boundary path agrees within 10 ps
    clock-tree: FAIL  ss tile clock pins insertion 247.8 ps is at most 245 ps
    clock-tree: FAIL  ss tile clock pins skew 23.2 ps is at most 20 ps
    clock-tree: FAIL  tt tile clock pins skew 21.3 ps is at most 20 ps
    clock-tree: pass  ss tile registers through the hierarchy skew 87.9 ps is at most 100 ps

The leg to ``u_tile2/clk`` is the late one. Its repeaters ``tile_clock_2``
and ``tile_clock_7`` read 5.8 ps and 7.4 ps more at SS (derated, wire to
their inputs included) than in top-route-e, where the same tree passed with
13.6 ps: every ECO pass routes the clock nets again with the rest, so the
tile pin tree's routes change from run to run. Keeping the clock nets' wires
through the ECO's full reroute would be one way; the swap stage took
another.

Run top-route-g
---------------

Top-route-g ran the swap stage of 181fd2f and the final stage again on the
ECO database of top-route-f. The stage now first trims the spread at the
tile clock pins to ``CLOCK_TRIM_SKEW`` (15 ps at SS, derated): one buffer at
a time on the latest pin's path and off the earliest pin's path takes a
faster threshold of the same outline, and a swap that does not narrow the
spread or costs hold is taken back. No net is routed again::

    swap: clock pins sqrd_tile/clk 24.4 ps apart at ss, derated
    swap: tile_clock_8 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL on the clock path to u_tile2/clk, 24.4 to 21.6 ps apart
    swap: tile_clock_9 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL on the clock path to u_tile3/clk, 21.6 to 18.8 ps apart
    swap: tile_clock_7 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL on the clock path to u_tile2/clk, 18.8 to 10.7 ps apart
    swap: clock pins 10.7 ps apart at ss, derated
    swap: place5013 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL on the worst setup path at -2.9 ps
    swap: worst setup at ss 10.0 ps, worst hold 7.9 ps

The final stage read setup +10.0 ps at SS and hold +7.9 ps at FF, as in
top-route-f, with no slew, capacitance or fanout miss. The own checks on
top-route-g::

    clock-tree: pass  ss tile clock pins insertion 234.7 ps is at most 245 ps
    clock-tree: pass  ss tile clock pins skew 10.2 ps is at most 20 ps
    clock-tree: pass  ff tile clock pins skew 15.5 ps is at most 20 ps
    clock-tree: pass  tt tile clock pins skew 13.0 ps is at most 20 ps
    clock-tree: pass  ss tile registers through the hierarchy skew 74.8 ps is at most 100 ps
    clock-tree: all passed
    flat-timing: ss: 6230 pin checks compared, 22 of them on their worst paths, 282 without a path in either view, largest difference +9.8 ps (setup at u_tile3/res_data[62])
    flat-timing: ff: 6230 pin checks compared, 19 of them on their worst paths, 282 without a path in either view, largest difference -8.9 ps (hold at u_tile6/res_data[15])
    flat-timing: tt: 6230 pin checks compared, 14 of them on their worst paths, 282 without a path in either view, largest difference -9.7 ps (hold at u_tile0/res_data[15])
    flat-timing: pass  every tile boundary path agrees within 10 ps
    scan-shift: all 6 chains of sqrd_top shift correctly
    slvt-share: pass  sqrd_top SLVT share 4.3% is at most 35%

The flat-timing figure at SS rose from +3.4 ps to +9.8 ps, at one pin check
of ``u_tile3``, whose clock driver is now SLVT; the next largest at SS is
2.7 ps. The check compares pin slacks and re-times on the worst paths only
where they differ by more than its limit. Timed path by path in a probe
session, the worst setup path through ``u_tile3/res_data[62]`` (to
``u_merge.result_data[446]``) reads 303.00 ps on the models and 305.11 ps
flat, 2.1 ps apart; the flat pin slack of 312.9 ps that the check read is
not the slack of that path. Not followed further.

Sign-off run top-signoff-g
--------------------------

``signoff run signoff/sqrd_top.toml --record -j 5`` at commit 181fd2f, on
top-route-g, took 4,604 s (beside a clean tile build) and ended::

    SIGNOFF PASS sqrd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From its report: setup +10.0 ps at SS, hold +9.7 ps at FF, port register
skew 23.9 ps at SS against 45.2 ps, register clock slew at most 42.3 ps at TT
against 60 ps, IR drop 1.21% on VDD and 1.18% on VSS at ``u_tile5``, power
on the workload 229.98 mW (229.97 mW in top-signoff-f), DRC on 410 of 2,047
windows, LVS and routing clean. With this run and the own checks above, the
top passes every sign-off check and every own check.
