#!/usr/bin/env bash
# Datapath busy cycles

set -u
cd "$(dirname "$0")/../.."

build=${BUSY_BUILD:-build/busy}
base=${BUSY_BASE:-932651b}
period_ns=0.90422
timeout_s=${BUSY_TIMEOUT:-300}
probe=tests/busy/sqrd_busy_tb.sv
export TMPDIR=/tmp

fail() {
  echo "run_busy: $*"
  exit 1
}

# Write the base commit's RTL, bench and cases under the build folder
base_hash=$(git rev-parse --verify --quiet "$base^{commit}") || fail "no commit $base"
base_root="$build/base/source"
if [ "$(cat "$base_root/.commit" 2> /dev/null)" != "$base_hash" ]; then
  echo "run_busy: extracting rtl, tb and tests/cases of ${base_hash:0:7}"
  rm -rf "$base_root"
  mkdir -p "$base_root"
  git archive "$base_hash" rtl tb tests/cases | tar -x -C "$base_root" || fail "git archive of $base failed"
  echo "$base_hash" > "$base_root/.commit"
fi

# Copy the work tree's RTL, bench and cases, which may change while the run goes on
work_root="$build/work-tree/source"
echo "run_busy: copying rtl, tb and tests/cases of the work tree, changed from HEAD: $(git status --short rtl tb | awk '{print $2}' | xargs)"
rm -rf "$work_root"
mkdir -p "$work_root/tests"
cp -a rtl tb "$work_root/" && cp -a tests/cases "$work_root/tests/" || fail "copy of the work tree failed"

# Name each version's RTL by the digest of its files
for root in "$base_root" "$work_root"; do
  echo "run_busy: $root: RTL digest $(cat "$root"/rtl/*.sv | sha256sum | cut -c 1-16)"
done

# List one version's sources as run_bench.sh does, packages first
version_sources() {
  local root=$1
  local file
  local cell
  local listed=()
  for file in "$root"/rtl/*_pkg.sv; do
    [ -e "$file" ] && listed+=("$file")
  done
  for file in "$root"/rtl/*.sv; do
    case "$file" in
      *_pkg.sv) ;;
      *) listed+=("$file") ;;
    esac
  done
  for cell in fakeram_256x128 ICGx1_ASAP7_75t_L; do
    if grep -q "\b$cell\b" "${listed[@]}"; then
      [ -f "$root/tb/models/$cell.v" ] || return 1
      listed+=("$root/tb/models/$cell.v")
    fi
  done
  listed+=("$root/tb/sqrd_top_tb.sv")
  printf "%s\n" "${listed[@]}"
}

# Build the probe around one version's bench, unless the binary is up to date
build_version() {
  local name=$1
  local root=$2
  local folder="$build/$name"
  local binary="$folder/obj/sqrd_busy_tb"
  local defines=()
  local sources
  local start

  mapfile -t sources < <(version_sources "$root")
  [ ${#sources[@]} -gt 1 ] || { echo "run_busy: $name: no RTL or a missing model under $root"; return 1; }

  # The folded boundary unit has rings to count
  if grep -q "ring_valid" "$root/rtl/sqrd_cordic_vec.sv"; then
    defines+=(+define+BUSY_FOLDED)
  fi

  mkdir -p "$folder"
  if [ -x "$binary" ] && [ -z "$(find "$probe" "${sources[@]}" -newer "$binary")" ] \
      && [ "$(cat "$folder/defines" 2> /dev/null)" = "${defines[*]}" ]; then
    echo "run_busy: $name: $binary is up to date"
    return 0
  fi
  echo "run_busy: $name: building with Verilator, ${#sources[@]} source files ${defines[*]}"
  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -j 4 "${defines[@]}" --top-module sqrd_busy_tb \
      -Mdir "$folder/obj" -o sqrd_busy_tb "$probe" "${sources[@]}" > "$folder/build.log" 2>&1; then
    grep -m 20 "%Error" "$folder/build.log"
    echo "run_busy: $name: build failed, see $folder/build.log"
    return 1
  fi
  echo "${defines[*]}" > "$folder/defines"
  echo "run_busy: $name: built in $(( $(date +%s) - start )) s"
}

# Run the workload from the version's root, where its bench finds the cases
run_version() {
  local name=$1
  local root=$2
  local folder="$build/$name"
  local log="$folder/workload.log"
  local binary
  local status
  local last

  binary=$(realpath "$folder/obj/sqrd_busy_tb")
  echo "run_busy: $name: +test=workload"
  (cd "$root" && timeout "$timeout_s" "$binary" +test=workload "+period_ns=$period_ns") > "$log" 2>&1
  status=$?
  last=$(grep -v "^- \|^BUSY " "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|BUSY FAIL" "$log"; then
    grep -m 3 "BENCH FAIL\|%Error\|BUSY FAIL" "$log" || tail -n 3 "$log"
    echo "run_busy: $name: workload failed (status $status), see $log"
    return 1
  fi
  grep "^FIGURE\|^BUSY all window\|^BUSY tile0 window" "$log" | sed "s/^/run_busy: $name: /"
}

# Build both versions side by side
echo "run_busy: building ${base_hash:0:7} and the work tree side by side in $build"
build_version base "$base_root" > "$build/base.progress" 2>&1 &
base_job=$!
build_version work-tree "$work_root" > "$build/work-tree.progress" 2>&1 &
work_job=$!
status=0
wait $base_job || status=1
cat "$build/base.progress"
wait $work_job || status=1
cat "$build/work-tree.progress"
[ $status -eq 0 ] || fail "a build failed"

# Run both and tabulate
run_version base "$base_root" || fail "the base run failed"
run_version work-tree "$work_root" || fail "the work tree run failed"
python3 tests/busy/busy_table.py --base-log "$build/base/workload.log" --work-log "$build/work-tree/workload.log" \
  --base "${base_hash:0:7}" | tee "$build/busy_table.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the figures are incomplete"
echo "run_busy: table in $build/busy_table.txt"
