# Tile placement

The tile is placed by `make tile-place`: synthesis, the floorplan from the
scan netlist at 58%, timing-driven global placement with scan stitching and
the gate, then port buffering, electrical repair, setup repair and detailed
placement.

## Run tile-place-a (commit 0ac23c3)

The first placement had a worst setup slack of -9.0 ps at SS, in the gain
compensation adder of the rotation unit, and 11,935 slew misses. The scan
enable was driven by one port buffer into 11,968 SE pins at a slew of 71 ns.
`buffer_ports` and `repair_design` skip a net that the SDC holds by case
analysis, so they never saw the enable.

```
place: ss setup WNS -9.0 ps, TNS -39.1 ps, hold WNS 9.3 ps
place: ff setup WNS 139.2 ps, TNS 0.0 ps, hold WNS -1.6 ps
rot.second.gain_y.plus_term[7]$_DFF_P_/SE  320.00 71247.63 -70927.63 (VIOLATED)
```

## Fix

The placement stage lifts the case analysis on `scan_en` for the port
buffering and the electrical repair, then reads the constraints again, which
builds a tree of about 150 buffers. A setup repair with a 20 ps margin
follows, then a second legalization. An RTL change that read the norm a cycle
early was tried at the same time and lost at global placement (-33.4 ps
against -5.6 ps), because the squarer moved away from its inputs, so it was
taken out again (commit 4a03dd2).

| Run | Global WNS / TNS (ps) | Placed WNS / TNS (ps) | Hold at FF (ps) | Slew misses | SLVT |
| --- | --- | --- | --- | --- | --- |
| tile-place-a | not reported | -9.0 / -39.1 | -1.6 | 11,935 | 13.2% |
| early norm read | -33.4 / -1,260.4 | +8.7 / 0 | -1.6 | 0 | 12.2% |
| tile-place-d | -5.6 / -8.6 | +20.5 / 0 | -1.6 | 0 | 13.3% |

## Run tile-place-d (commit 4a03dd2)

```
place: 56891 cells, 9358.8 um2, utilization 58.2%, SLVT 13.3%
place: ss setup WNS 20.5 ps, TNS 0.0 ps, ff hold WNS -1.6 ps
```

The worst path is the squarer's second stage, a four-operand 42-bit sum
clamped to 34 bits, from `npv.squarer.real_low_square[8]` to
`npv.square[22]`. The hold miss of -1.6 ps at FF is on the chain register
(`chain_in` to `chain_out`) with ideal clocks and is left to the clock tree
stage. The shift mode's hold paths from QN to SI are not repaired here, since
the flow's constraints hold `scan_en` at 0.

## Unit regions

Fences for the units, assigned by flop name with each gate joining the unit
of the nearest flop it feeds, were tried twice on the early-norm-read netlist.
With four fences (rotation, register file, boundary, formatter) the
wirelength at global placement doubled from 2.14e5 to 4.27e5 um, the worst
slack fell to -683 ps and detailed placement failed (DPL-0036), because the
placer's repair buffers belong to no fence. With two fences (register file
and formatter) wirelength rose 13% and the worst slack fell by 24 ps. The
flow places the tile without regions. Unfenced, the placement already follows
the data flow: the register file in the middle, the rotation unit at the
bottom, the formatter at the north centre, norm and pivot to the north-east
and the boundary unit on the west side (`sqrd_tile_place.png`).

## Cells per unit

`make tile-units` synthesizes with the hierarchy kept (`scripts/unit_cells.sh`).
The units add up to 72,271 cells, against 57,397 flat, because flattening
optimizes across the unit boundaries.

| Unit | Cells | Share |
| --- | --- | --- |
| `sqrd_rot` (two rotation CORDICs of 9,709) | 20,544 | 28.4% |
| `sqrd_wrf` (128 word clock gates) | 19,336 | 26.8% |
| `sqrd_bnd` (two vectoring CORDICs of 7,649) | 18,831 | 26.1% |
| `sqrd_npv` (squarer 4,445) | 7,609 | 10.5% |
| `sqrd_ofmt` | 2,893 | 4.0% |
| `sqrd_seq` | 2,467 | 3.4% |
| chain register and reset | 591 | 0.8% |
