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
    if [ "$corner" = tt ] && [ ! -e "$tile_views/sqrd_tile_tt.lib" ]; then
        echo "flat-timing: note  tt not run, since $tile_views/sqrd_tile_tt.lib does not exist"
        continue
    fi
    corners+=("$corner")
done
[ ${#corners[@]} -gt 0 ] || { echo "flat-timing: FAIL  no corner to run"; exit 1; }

# slack at every tile pin, in the model and the flat view of each corner
for corner in "${corners[@]}"; do
    for view in model flat; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        echo "flat-timing: timing $view at $corner, log in $work/${corner}_$view.log"
        CORNER=$corner VIEW=$view TILE_LIB=$tile_views/sqrd_tile_$corner.lib SLACK_TABLE=$work/${corner}_$view.txt \
            timeout "${TIMEOUT:-3600}" sta -no_init -no_splash -threads 1 -exit "$scripts/flat_timing.tcl" \
            > "$work/${corner}_$view.log" 2>&1 &
    done
done
wait

status=0
for corner in "${corners[@]}"; do
    for view in model flat; do
        log=$work/${corner}_$view.log
        grep "^flat-timing: " "$log" | grep -v " view at "
        if ! grep -q "^flat-timing: $corner $view: wrote" "$log"; then
            echo "flat-timing: FAIL  $corner $view did not finish, see $log"
            status=1
        fi
    done
done
[ $status -eq 0 ] || { echo "flat-timing: failed"; exit 1; }

# compare setup and hold slack pin by pin
python3 - "$work" "$limit" "${corners[@]}" <<'PYTHON'
import sys

work, limit, corners = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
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


for corner in corners:
    model = table(f"{work}/{corner}_model.txt")
    flat = table(f"{work}/{corner}_flat.txt")
    if set(model) != set(flat):
        only = sorted(set(model) ^ set(flat))
        print(f"flat-timing: FAIL  {corner}: {len(only)} pins in one view only, such as {' '.join(only[0])}")
        misses += 1
        continue
    compared = 0
    unpathed = 0
    worst = (0.0, None)
    with open(f"{work}/{corner}_difference.txt", "w") as report:
        report.write("instance pin check model_ps flat_ps difference_ps\n")
        for key in sorted(model):
            for side, (model_slack, flat_slack) in zip(("setup", "hold"), zip(model[key], flat[key])):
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
                report.write(f"{key[0]} {key[1]} {side} {float(model_slack):.1f} {float(flat_slack):.1f} {difference:.1f}\n")
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{side} at {key[0]}/{key[1]}")
                if abs(difference) > limit:
                    misses += 1
                    if misses <= 20:
                        print(f"flat-timing: miss  {corner} {side} {'/'.join(key)}: model {float(model_slack):.1f} ps, "
                              f"flat {float(flat_slack):.1f} ps, {difference:+.1f} ps")
    print(f"flat-timing: {corner}: {compared} pin checks compared, {unpathed} without a path in either view, "
          f"largest difference {worst[0]:+.1f} ps ({worst[1]})")
    if compared == 0:
        print(f"flat-timing: FAIL  {corner}: nothing compared")
        misses += 1

if misses:
    print(f"flat-timing: FAIL  {misses} boundary checks differ by more than {limit:g} ps or could not be compared")
    sys.exit(1)
print(f"flat-timing: pass  every tile boundary path agrees within {limit:g} ps")
PYTHON
