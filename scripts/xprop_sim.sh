#!/usr/bin/env bash
# Four-state reset simulation of sqrd_top

set -u
project=$(cd "$(dirname "$0")/.." && pwd)

# An optional argument names a copy of the project to simulate instead
source_root=$(cd "${1:-$project}" && pwd) || { echo "xprop: no folder ${1:-}"; exit 1; }
out=${XPROP_OUT:-$project/build/xprop}
timeout_s=${XPROP_TIMEOUT:-60}
export TMPDIR=/tmp

# check the tools
for tool in yosys iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "xprop: $tool is missing"
    exit 1
  fi
done

cd "$source_root" || exit 1
echo "xprop: sources from $source_root"
rm -rf "$out"
mkdir -p "$out"

# list the RTL of the top
if ! files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/sqrd_top.json); then
  echo "xprop: designs/sqrd_top.json is unreadable"
  exit 1
fi
for file in $files tb/sqrd_xprop_tb.sv tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v tests/cases/tones.hex; do
  if [ ! -f "$file" ]; then
    echo "xprop: $file is missing"
    exit 1
  fi
done

# Icarus 13 cannot compile the variable-index writes into multi-dimensional
# arrays in sqrd_bnd, sqrd_npv and sqrd_ofmt, so Yosys reads the RTL and
# writes it back as plain Verilog with its hierarchy kept. Its if/else trees
# become ?: selects, which spread an unknown select further than the RTL
# would, so a pass here is the stricter result.
echo "xprop: elaborating $(echo $files | wc -w) RTL files with Yosys"
cat > "$out/elaborate.ys" << EOF
read_verilog -sv -lib tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v
read_slang --top sqrd_top --single-unit --keep-hierarchy --ignore-assertions $files
hierarchy -check -top sqrd_top
proc
bwmuxmap
check -assert
write_verilog -noattr $out/sqrd_top_rtl.v
EOF
if ! yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" > /dev/null 2>&1; then
  grep -m 10 -i "error" "$out/elaborate.log"
  echo "xprop: elaboration failed, see $out/elaborate.log"
  exit 1
fi

# compile with the cell models
echo "xprop: compiling with Icarus"
if ! iverilog -g2012 -o "$out/sqrd_xprop_tb.vvp" -s sqrd_xprop_tb tb/sqrd_xprop_tb.sv "$out/sqrd_top_rtl.v" \
    tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v > "$out/compile.log" 2>&1; then
  grep -m 20 -i "error" "$out/compile.log"
  echo "xprop: compile failed, see $out/compile.log"
  exit 1
fi

# run and judge by the last line
echo "xprop: running"
start=$(date +%s)
timeout "$timeout_s" vvp -n "$out/sqrd_xprop_tb.vvp" > "$out/run.log" 2>&1
status=$?
grep -E "^\[|XPROP|fakeram" "$out/run.log"
last=$(grep -v "\$finish called" "$out/run.log" | tail -n 1)
echo "xprop: run took $(( $(date +%s) - start )) s"
if [ $status -eq 124 ]; then
  echo "xprop: FAIL, the run took longer than $timeout_s s"
  exit 1
fi
if [ $status -ne 0 ] || [ "$last" != "XPROP PASS" ] || grep -q "XPROP FAIL" "$out/run.log"; then
  echo "xprop: FAIL, see $out/run.log"
  exit 1
fi
echo "xprop: PASS"
