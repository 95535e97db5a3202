#!/usr/bin/env bash
# Cell count of each tile unit
set -euo pipefail

results=${1:?usage: unit_cells.sh RESULTS_DIR TABLE}
table=${2:?usage: unit_cells.sh RESULTS_DIR TABLE}
export TMPDIR=/tmp

# synthesize with the flow's recipe, modules kept apart
mkdir -p "$results"
echo "unit-cells: synthesizing $DESIGN with its modules kept, log in $results/synth.log"
env SYNTH_KEEP_UNITS=1 RESULTS="$results" MACRO_LIBS= BLACKBOXES= \
    "${YOSYS:-yosys}" -c flow/synth.tcl -l "$results/synth.log" > /dev/null

# read the totals of the design hierarchy, with their parts
echo "unit-cells: counting from $results/synth_stat.txt"
python3 - "$results/synth_stat.txt" "$DESIGN" "$table" "$*" "${FLAT_STAT:-}" <<'PYTHON'
import os
import re
import sys

stat_path, top, table_path, arguments, flat_path = sys.argv[1:6]
lines = open(stat_path).read().splitlines()
if "=== design hierarchy ===" not in lines:
    sys.exit(f"unit-cells: no design hierarchy in {stat_path}")

# Count, area and depth of each instance. The top heads the list, and each
# level below the units is indented by two more spaces.
entries = []
for line in lines[lines.index("=== design hierarchy ===") + 1:]:
    match = re.match(r"^\s+(\d+)\s+(\S+) (\s*)(\S+)$", line)
    if not match:
        if entries:
            break
        continue
    depth = len(match.group(3)) // 2 + 1 if entries else 0
    area = 0.0 if match.group(2) == "-" else float(match.group(2))
    entries.append((depth, int(match.group(1)), area, match.group(4)))
if not entries or entries[0][3] != top:
    sys.exit(f"unit-cells: {top} heads no design hierarchy in {stat_path}")

def module(name):
    return name.split("$")[0]

# Sum each instance with the instances below it, since each line holds the
# module's own cells.
def subtree(index):
    depth, cells, area, _ = entries[index]
    for below, cells_below, area_below, _ in entries[index + 1:]:
        if below <= depth:
            break
        cells += cells_below
        area += area_below
    return cells, area

# units below the top, and their parts summed by module
_, total_cells, total_area, _ = entries[0]
units = []
for index, (depth, _, _, name) in enumerate(entries):
    if depth != 1:
        continue
    cells, area = subtree(index)
    parts = {}
    for part_index in range(index + 1, len(entries)):
        part_depth, _, _, part_name = entries[part_index]
        if part_depth <= 1:
            break
        if part_depth == 2:
            count, part_sum = parts.get(module(part_name), (0, 0))
            parts[module(part_name)] = (count + 1, part_sum + subtree(part_index)[0])
    units.append((name.split(".")[-1], module(name), cells, area, parts))
own_cells = total_cells - sum(unit[2] for unit in units)
own_area = total_area - sum(unit[3] for unit in units)

with open(table_path, "w") as table:
    table.write(f"Cells per unit of {top}, mapped at SS with the modules kept apart\n")
    table.write(f"made by: make tile-units, which runs scripts/unit_cells.sh {arguments}\n\n")
    table.write(f"{'instance':<10} {'module':<16} {'cells':>7} {'area um2':>9} {'share':>6}  parts\n")
    for instance, name, cells, area, parts in units:
        listed = ", ".join(f"{count} x {part} {part_cells // count}" for part, (count, part_cells) in sorted(parts.items()))
        table.write(f"{instance:<10} {name:<16} {cells:>7} {area:>9.1f} {100 * cells / total_cells:>5.1f}%  {listed}\n")
    table.write(f"{'(top)':<10} {top:<16} {own_cells:>7} {own_area:>9.1f} {100 * own_cells / total_cells:>5.1f}%  chain register, reset\n")
    table.write(f"{'total':<10} {'':<16} {total_cells:>7} {total_area:>9.1f} {100.0:>5.1f}%\n")
    if flat_path and os.path.exists(flat_path):
        flat = re.findall(r"^\s+(\d+)\s+(\S+) cells$", open(flat_path).read(), re.M)
        if flat:
            table.write(f"\nThe flow's flat synthesis ({flat_path}) gives {flat[-1][0]} cells, {float(flat[-1][1]):.1f} um2.\n")
print(open(table_path).read(), end="")
PYTHON
echo "unit-cells: wrote $table"
