#!/usr/bin/env python3
# Tile chain pin match
import os
import re
import sys

lef_path = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("TILE_LEF", "build/sqrd_tile/sqrd_tile.lef")
macro_name = os.environ.get("TILE_MACRO", "sqrd_tile")


def fail(message):
    print(f"tile-pins: FAIL  {message}")
    sys.exit(1)


def dbu(text):
    return round(float(text) * 1000)


# read the macro's size and the ports of each pin
print(f"tile-pins: reading {lef_path}")
try:
    lines = open(lef_path).read().splitlines()
except OSError as error:
    fail(f"cannot read the LEF ({error})")

size = None
pins = {}
pin = None
layer = None
in_macro = False
in_port = False
in_obs = False
for number, raw in enumerate(lines, 1):
    line = raw.split("#")[0].strip()
    if not line:
        continue
    words = line.rstrip(";").split()
    keyword = words[0]
    if not in_macro:
        if keyword == "MACRO" and words[1] == macro_name:
            in_macro = True
        continue
    if in_obs:
        if keyword == "END":
            in_obs = False
        continue
    if pin is None:
        if keyword == "SIZE":
            size = (dbu(words[1]), dbu(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = []
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END" and len(words) > 1 and words[1] == macro_name:
            break
        elif keyword not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
            fail(f"line {number} not understood in the macro: {raw.strip()}")
        continue
    if in_port:
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [dbu(word) for word in words[1:5]]
            pins[pin].append((layer, min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3])))
        elif keyword == "END":
            in_port = False
        else:
            fail(f"line {number} not understood in a port of {pin}: {raw.strip()}")
        continue
    if keyword == "PORT":
        in_port = True
    elif keyword == "END":
        if words[1:] != [pin]:
            fail(f"line {number} ends {' '.join(words[1:])} inside pin {pin}")
        pin = None
    elif keyword not in ("DIRECTION", "USE", "SHAPE") and not keyword.startswith("ANTENNA"):
        fail(f"line {number} not understood in pin {pin}: {raw.strip()}")

if not in_macro:
    fail(f"no macro {macro_name} in the LEF")
if size is None:
    fail(f"macro {macro_name} has no SIZE")
width, height = size
print(f"tile-pins: {macro_name} is {width / 1000:.3f} x {height / 1000:.3f} um with {len(pins)} pins")

inputs = sorted(name for name in pins if name.startswith("chain_in_"))
outputs = sorted(name for name in pins if name.startswith("chain_out_"))
if not inputs:
    fail("no chain_in_* pin in the macro")
print(f"tile-pins: {len(inputs)} chain_in_* and {len(outputs)} chain_out_* pins")

# pair each input with its output twin
misses = []
for name in inputs:
    twin = "chain_out_" + name[len("chain_in_"):]
    west = pins[name]
    east = pins.get(twin)
    if not west:
        misses.append(f"{name} has no port shape")
        continue
    if east is None:
        misses.append(f"{name} has no twin {twin}")
        continue
    if not east:
        misses.append(f"{twin} has no port shape")
        continue
    if any(shape[1] != 0 for shape in west):
        misses.append(f"{name} is not on the west edge")
    if any(shape[3] != width for shape in east):
        misses.append(f"{twin} is not on the east edge")
    west_places = sorted((shape[0], shape[2], shape[4]) for shape in west)
    east_places = sorted((shape[0], shape[2], shape[4]) for shape in east)
    if west_places != east_places:
        misses.append(f"{name} {west_places} and {twin} {east_places} differ in layer or offset")
for name in outputs:
    twin = "chain_in_" + name[len("chain_out_"):]
    if twin not in pins:
        misses.append(f"{name} has no twin {twin}")

for miss in misses:
    print(f"tile-pins: miss  {miss}")
if misses:
    fail(f"{len(misses)} of {len(inputs)} chain pin pairs do not match")
layers = sorted({shape[0] for name in inputs for shape in pins[name]})
print(f"tile-pins: pass  {len(inputs)} chain pin pairs, west and east at the same offsets on {' '.join(layers)}")
