#!/usr/bin/env bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=0.90422
timeout_s=${BENCH_TIMEOUT:-120}

# runs, as in the sign-off bench list
runs=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=small_batches +seed=2"
  "+test=arithmetic"
  "+test=reset_compute +seed=3"
  "+test=reset_fabric +seed=4"
  "+test=first_cycle +seed=5"
  "+test=reset_sweep +seed=6"
  "+test=framing +seed=7"
  "+test=mask +seed=8"
  "+test=config_boundary +seed=9"
  "+test=reset_edges +seed=10"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# collect sources, packages first
sources=()
for file in rtl/*_pkg.sv; do
  [ -e "$file" ] && sources+=("$file")
done
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
if [ ${#sources[@]} -eq 0 ]; then
  echo "run_bench: no RTL in rtl/"
  exit 1
fi

# add the simulation models that the RTL needs
for cell in fakeram_256x128 ICGx1_ASAP7_75t_L; do
  if grep -q "\b$cell\b" "${sources[@]}"; then
    if [ ! -f "tb/models/$cell.v" ]; then
      echo "run_bench: the RTL uses $cell but tb/models/$cell.v is missing"
      exit 1
    fi
    sources+=("tb/models/$cell.v")
  fi
done

# build, unless the binary is newer than every source
mkdir -p "$build"
binary="$build/obj/sqrd_top_tb"
if [ -x "$binary" ] && [ -z "$(find tb/sqrd_top_tb.sv "${sources[@]}" -newer "$binary")" ]; then
  echo "run_bench: $binary is up to date"
else
  echo "run_bench: building with Verilator, ${#sources[@]} source files"
  start=$(date +%s.%N)
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module sqrd_top_tb -Mdir "$build/obj" \
      -o sqrd_top_tb tb/sqrd_top_tb.sv "${sources[@]}" > "$build/build.log" 2>&1; then
    grep -m 20 "%Error" "$build/build.log"
    echo "run_bench: build failed, see $build/build.log"
    exit 1
  fi
  printf "run_bench: built in %.1f s, %d warnings\n" "$(echo "$(date +%s.%N) - $start" | bc)" \
    "$(grep -c "%Warning" "$build/build.log")"
fi

# run each entry from the project root
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$timeout_s" "$binary" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # judge the run by its last bench line
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    verdict="pass"
  else
    failed=$((failed + 1))
    verdict="FAIL"
    [ $status -eq 124 ] && verdict="FAIL (timeout after $timeout_s s)"
  fi
  printf "%-32s %6.1f s  %s\n" "$name" "$seconds" "$verdict"
  grep "^FIGURE" "$log" | sed 's/^/    /'
  [ "$verdict" != "pass" ] && { grep -m 1 "BENCH FAIL\|%Error" "$log" || tail -n 3 "$log"; } | sed 's/^/    /'
done
printf "run_bench: %d passed, %d failed, %.1f s of runs\n" "$passed" "$failed" \
  "$(echo "$(date +%s.%N) - $total_start" | bc)"
[ $failed -eq 0 ]
