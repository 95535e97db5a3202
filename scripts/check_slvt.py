#!/usr/bin/env python3
# SLVT share of the cells
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

LIMIT = 35.0
TILES = 8
MACROS = {"sqrd_tile", "fakeram_256x128"}
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

tile_path = os.environ.get("TILE_NETLIST", "build/sqrd_tile/6_final.v")
top_path = os.environ.get("TOP_NETLIST", "build/sqrd_top/6_final.v")
failures = 0


def check(condition, message):
    global failures
    print(f"slvt-share: {'pass' if condition else 'FAIL'}  {message}")
    if not condition:
        failures += 1


# count the cells of one level by flavor, macros apart
def count(path, design):
    print(f"slvt-share: reading {design} from {path}")
    try:
        modules = netlist.read(path)
    except (OSError, netlist.NetlistError) as error:
        print(f"slvt-share: FAIL  cannot read {path} ({error})")
        sys.exit(1)
    if design not in modules:
        print(f"slvt-share: FAIL  no module {design} in {path}")
        sys.exit(1)
    others = sorted(set(modules) - {design})
    if others:
        print(f"slvt-share: FAIL  {path} holds other modules ({' '.join(others[:5])}), so it is not a final netlist")
        sys.exit(1)
    flavors = Counter()
    macros = Counter()
    unknown = Counter()
    for cell, _, _ in modules[design].instances:
        match = FLAVOR.search(cell)
        if match:
            flavors[FLAVORS[match.group(1)]] += 1
        elif cell in MACROS:
            macros[cell] += 1
        else:
            unknown[cell] += 1
    if unknown:
        print(f"slvt-share: FAIL  cells of no known flavor in {path}: {dict(unknown)}")
        sys.exit(1)
    cells = sum(flavors.values())
    if cells == 0:
        print(f"slvt-share: FAIL  no standard cell in {path}")
        sys.exit(1)
    share = 100.0 * flavors["SLVT"] / cells
    listed = ", ".join(f"{flavor} {flavors[flavor]}" for flavor in ("LVT", "RVT", "SLVT"))
    print(f"slvt-share: {design} has {cells} cells ({listed}), macros {dict(macros) or 'none'}")
    check(share <= LIMIT, f"{design} SLVT share {share:.1f}% is at most {LIMIT:.0f}%")
    return flavors, macros


tile, _ = count(tile_path, "sqrd_tile")
top, top_macros = count(top_path, "sqrd_top")
check(top_macros["sqrd_tile"] == TILES, f"top holds {TILES} tiles ({top_macros['sqrd_tile']})")

# whole design: eight tiles and the top's own cells
whole = Counter({flavor: TILES * number for flavor, number in tile.items()}) + top
cells = sum(whole.values())
share = 100.0 * whole["SLVT"] / cells
print(f"slvt-share: whole design has {cells} cells, {whole['SLVT']} SLVT")
check(share <= LIMIT, f"whole design SLVT share {share:.1f}% is at most {LIMIT:.0f}%")

if failures:
    print(f"slvt-share: {failures} failed")
    sys.exit(1)
print("slvt-share: all passed")
