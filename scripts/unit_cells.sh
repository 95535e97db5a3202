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

# total each unit with the modules below it
echo "unit-cells: counting from $results/synth_stat.txt"
python3 - "$results/synth_stat.txt" "$DESIGN" "$table" "$*" <<'PYTHON'
import re
import sys

stat_path, top, table_path, arguments = sys.argv[1:5]
text = open(stat_path).read()

# local cells, area and submodule instances of each module
local = {}
children = {}
module = None
for line in text.splitlines():
    header = re.match(r"^=== (\S+) ===$", line)
    if header:
        module = header.group(1)
        if module == "design":
            module = None
        else:
            local[module] = [0, 0.0]
            children[module] = {}
        continue
    if module is None:
        continue
    cells = re.match(r"^\s+(\d+)\s+(\S+)\s+cells$", line)
    if cells:
        local[module][0] = int(cells.group(1))
        local[module][1] = float(cells.group(2))
        continue
    area = re.match(r"^\s+Chip area for module '\\?(.+)':\s+(\S+)$", line)
    if area:
        local[area.group(1)][1] = float(area.group(2))
        continue
    instance = re.match(r"^\s+(\d+)\s+\S+\s+(\S+)$", line)
    if instance and instance.group(2).lstrip("\\") in local or (instance and instance.group(2) in local):
        name = instance.group(2)
        children[module][name] = children[module].get(name, 0) + int(instance.group(1))

if not local or top not in local:
    sys.exit(f"unit-cells: no statistics for {top} in {stat_path}")

def short(name):
    return re.sub(r"^\$paramod.?\\?", "", name).split("\\")[0].lstrip("\\")

def total(name):
    cells, area = local[name]
    for child, count in children[name].items():
        child_cells, child_area = total(child)
        cells += count * child_cells
        area += count * child_area
    return cells, area

# instances of each unit below the top
rows = []
for child, count in sorted(children[top].items(), key=lambda item: short(item[0])):
    cells, area = total(child)
    rows.append((short(child), count, cells * count, area * count))
top_cells, top_area = local[top]
rows.append((f"{top} own logic", 1, top_cells, top_area))
grand_cells, grand_area = total(top)

with open(table_path, "w") as table:
    table.write(f"# Cells per unit of {top}, mapped at SS with the modules kept apart\n")
    table.write(f"# made by: scripts/unit_cells.sh {arguments}\n")
    table.write(f"{'unit':<22} {'instances':>9} {'cells':>8} {'area um2':>10} {'share':>6}\n")
    for name, count, cells, area in rows:
        table.write(f"{name:<22} {count:>9} {cells:>8} {area:>10.1f} {100 * cells / grand_cells:>5.1f}%\n")
    table.write(f"{'total':<22} {'':>9} {grand_cells:>8} {grand_area:>10.1f} {100.0:>5.1f}%\n")
print(open(table_path).read(), end="")
PYTHON
echo "unit-cells: wrote $table"
