#!/usr/bin/env bash
# Flat timing against the tile model
set -uo pipefail

work=${1:?usage: check_flat_timing.sh WORK_DIR}
scripts=$(dirname "$0")
jobs=${JOBS:-4}
export TILE_NETLIST=${TILE_NETLIST:-build/sqrd_tile/6_final.v}
export TILE_SPEF=${TILE_SPEF:-build/sqrd_tile/6_final.spef}
export TOP_NETLIST=${TOP_NETLIST:-build/sqrd_top/6_final.v}
export TOP_SPEF=${TOP_SPEF:-build/sqrd_top/6_final.spef}
export RAM_LIB=${RAM_LIB:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/fakeram_256x128.lib}
export TAG=flat-timing
tile_views=${TILE_VIEWS:-build/sqrd_tile}
limit=${FLAT_LIMIT_PS:-10}
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.txt

command -v sta > /dev/null || { echo "flat-timing: FAIL  sta is not on the path"; exit 1; }

corners=()
for corner in ${CORNERS:-ss ff tt}; do
    for view in sqrd_tile_$corner.lib sqrd_tile_${corner}_early.lib; do
        [ -e "$tile_views/$view" ] || { echo "flat-timing: FAIL  $tile_views/$view does not exist"; exit 1; }
    done
    corners+=("$corner")
done
[ ${#corners[@]} -gt 0 ] || { echo "flat-timing: FAIL  no corner to run"; exit 1; }

# Run a timing session for every corner and view, and stop unless each one
# wrote its table. The stage names the tables and logs, and the second stage
# times path by path each corner's pins in its recheck list.
run_sessions() {
    local stage=$1 corner view log status=0 settings
    for corner in "${corners[@]}"; do
        if [ -n "$stage" ] && [ ! -s "$work/${corner}_recheck.txt" ]; then
            continue
        fi
        for view in model flat; do
            while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
                wait -n
            done
            echo "flat-timing: timing $view at $corner, log in $work/${corner}_$view$stage.log"
            settings=(CORNER=$corner VIEW=$view TILE_LIB=$tile_views/sqrd_tile_$corner.lib
                TILE_EARLY_LIB=$tile_views/sqrd_tile_${corner}_early.lib SLACK_TABLE=$work/${corner}_$view$stage.txt)
            [ -z "$stage" ] || settings+=(RECHECK=$work/${corner}_recheck.txt)
            env "${settings[@]}" timeout "${TIMEOUT:-3600}" sta -no_init -no_splash -threads 1 -exit \
                "$scripts/flat_timing.tcl" > "$work/${corner}_$view$stage.log" 2>&1 &
        done
    done
    wait
    for corner in "${corners[@]}"; do
        if [ -n "$stage" ] && [ ! -s "$work/${corner}_recheck.txt" ]; then
            continue
        fi
        for view in model flat; do
            log=$work/${corner}_$view$stage.log
            grep "^flat-timing: " "$log" | grep -v " view at "
            if ! grep -q "^flat-timing: $corner $view: wrote" "$log"; then
                echo "flat-timing: FAIL  $corner $view did not finish, see $log"
                status=1
            fi
        done
    done
    [ $status -eq 0 ] || { echo "flat-timing: failed"; exit 1; }
}

# slack at every tile pin, in the model and the flat view of each corner
run_sessions ""

# Compare setup and hold slack pin by pin. The first pass lists the checks
# that differ, and the second judges them on their worst paths. At about
# 1.4 s a pin in the flat view, 800 pins keep a corner under 40 minutes;
# top-route-d had 320 at SS.
compare() {
python3 - "$work" "$limit" "${RECHECK_LIMIT:-800}" "$1" "${corners[@]}" <<'PYTHON'
import os
import sys

work, limit, recheck_limit, phase = sys.argv[1], float(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
corners = sys.argv[5:]
misses = 0


def table(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"flat-timing: FAIL  {path} line {number} not understood: {line.strip()}")
        instance, pin, _, setup, hold = fields
        rows[(instance, pin)] = (setup, hold)
    if not rows:
        sys.exit(f"flat-timing: FAIL  {path} is empty")
    return rows


def paths(path, expected):
    rows = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"flat-timing: FAIL  {path} line {number} not understood: {line.strip()}")
        instance, pin, side, slack = fields
        rows[(instance, pin, side)] = slack
    if set(rows) != expected:
        sys.exit(f"flat-timing: FAIL  {path} does not hold the rechecked pins")
    return rows


for corner in corners:
    model = table(f"{work}/{corner}_model.txt")
    flat = table(f"{work}/{corner}_flat.txt")
    if set(model) != set(flat):
        only = sorted(set(model) ^ set(flat))
        print(f"flat-timing: FAIL  {corner}: {len(only)} pins in one view only, such as {' '.join(only[0])}")
        misses += 1
        continue
    recheck = f"{work}/{corner}_recheck.txt"
    if phase == "pins":
        apart = []
        for key in sorted(model):
            for side, model_slack, flat_slack in zip(("setup", "hold"), model[key], flat[key]):
                if (model_slack == "none") != (flat_slack == "none") or \
                        "none" not in (model_slack, flat_slack) and abs(float(flat_slack) - float(model_slack)) > limit:
                    apart.append((key, side, model_slack, flat_slack))
        # Each recheck takes over a second in the flat view, so a long list fails as it stands.
        if len(apart) > recheck_limit:
            for key, side, model_slack, flat_slack in apart[:20]:
                print(f"flat-timing: miss  {corner} {side} {'/'.join(key)}: model {model_slack}, flat {flat_slack} (pin)")
            print(f"flat-timing: FAIL  {corner}: {len(apart)} pin checks differ on pin slacks, "
                  f"more than the {recheck_limit} that are timed path by path")
            misses += len(apart)
        with open(recheck, "w") as listing:
            for key, side, _, _ in apart[:recheck_limit]:
                listing.write(f"{key[0]} {key[1]} {side}\n")
        continue
    rechecked = set()
    if os.path.getsize(recheck):
        rechecked = {tuple(line.split()) for line in open(recheck)}
        model_paths = paths(f"{work}/{corner}_model_paths.txt", rechecked)
        flat_paths = paths(f"{work}/{corner}_flat_paths.txt", rechecked)
    compared = 0
    unpathed = 0
    worst = (0.0, None)
    with open(f"{work}/{corner}_difference.txt", "w") as report:
        report.write("instance pin check model_ps flat_ps difference_ps measure\n")
        for key in sorted(model):
            for side, model_slack, flat_slack in zip(("setup", "hold"), model[key], flat[key]):
                measure = "pin"
                if key + (side,) in rechecked:
                    model_slack, flat_slack = model_paths[key + (side,)], flat_paths[key + (side,)]
                    measure = "path"
                if model_slack == "none" and flat_slack == "none":
                    unpathed += 1
                    continue
                if "none" in (model_slack, flat_slack):
                    print(f"flat-timing: miss  {corner} {side} {' '.join(key)}: a path in one view only "
                          f"(model {model_slack}, flat {flat_slack})")
                    misses += 1
                    continue
                difference = float(flat_slack) - float(model_slack)
                compared += 1
                report.write(f"{key[0]} {key[1]} {side} {float(model_slack):.1f} {float(flat_slack):.1f} "
                             f"{difference:.1f} {measure}\n")
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{side} at {key[0]}/{key[1]}")
                if abs(difference) > limit:
                    misses += 1
                    if misses <= 20:
                        print(f"flat-timing: miss  {corner} {side} {'/'.join(key)}: model {float(model_slack):.1f} ps, "
                              f"flat {float(flat_slack):.1f} ps, {difference:+.1f} ps ({measure})")
    print(f"flat-timing: {corner}: {compared} pin checks compared, {len(rechecked)} of them on their worst paths, "
          f"{unpathed} without a path in either view, largest difference {worst[0]:+.1f} ps ({worst[1]})")
    if compared == 0:
        print(f"flat-timing: FAIL  {corner}: nothing compared")
        misses += 1

if misses:
    print(f"flat-timing: FAIL  {misses} boundary checks differ by more than {limit:g} ps or could not be compared")
    sys.exit(1)
if phase == "paths":
    print(f"flat-timing: pass  every tile boundary path agrees within {limit:g} ps")
PYTHON
}

compare pins || exit 1
for corner in "${corners[@]}"; do
    echo "flat-timing: $corner: $(wc -l < "$work/${corner}_recheck.txt") pin checks to time path by path"
done
run_sessions _paths
compare paths
