#!/usr/bin/env bash
# Clock insertion and skew at each corner
set -uo pipefail

work=${1:?usage: check_clock_tree.sh WORK_DIR}
scripts=$(dirname "$0")
jobs=${JOBS:-4}
export TILE_NETLIST=${TILE_NETLIST:-build/sqrd_tile/6_final.v}
export TILE_SPEF=${TILE_SPEF:-build/sqrd_tile/6_final.spef}
export TOP_NETLIST=${TOP_NETLIST:-build/sqrd_top/6_final.v}
export TOP_SPEF=${TOP_SPEF:-build/sqrd_top/6_final.spef}
export RAM_LIB=${RAM_LIB:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/fakeram_256x128.lib}
export TAG=clock-tree
tile_views=${TILE_VIEWS:-build/sqrd_tile}
mkdir -p "$work"
rm -f "$work"/*.log

command -v sta > /dev/null || { echo "clock-tree: FAIL  sta is not on the path"; exit 1; }

# One session for each corner and view: the tile alone, the top on the
# tile's Liberty model, and the flat top.
runs=()
for corner in ${CORNERS:-ss ff tt}; do
    if [ "$corner" = tt ] && [ ! -e "$tile_views/sqrd_tile_tt.lib" ]; then
        echo "clock-tree: note  tt not run, since $tile_views/sqrd_tile_tt.lib does not exist"
        continue
    fi
    for view in tile model flat; do
        runs+=("$corner $view")
    done
done
[ ${#runs[@]} -gt 0 ] || { echo "clock-tree: FAIL  no corner to run"; exit 1; }

for run in "${runs[@]}"; do
    read -r corner view <<< "$run"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    echo "clock-tree: timing $view at $corner, log in $work/${corner}_$view.log"
    CORNER=$corner VIEW=$view TILE_LIB=$tile_views/sqrd_tile_$corner.lib \
        timeout "${TIMEOUT:-3600}" sta -no_init -no_splash -threads 1 -exit "$scripts/clock_tree.tcl" \
        > "$work/${corner}_$view.log" 2>&1 &
done
wait

# Every session must end with its verdict line.
status=0
for run in "${runs[@]}"; do
    read -r corner view <<< "$run"
    log=$work/${corner}_$view.log
    grep "^clock-tree: " "$log" | grep -v " view at "
    if ! grep -q "^clock-tree: $corner $view all passed" "$log"; then
        grep -q "^clock-tree: $corner $view .* failed" "$log" || { echo "clock-tree: FAIL  $corner $view did not finish, see $log"; }
        status=1
    fi
done
if [ $status -ne 0 ]; then
    echo "clock-tree: failed"
    exit 1
fi
echo "clock-tree: all passed"
