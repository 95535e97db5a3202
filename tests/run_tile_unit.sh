#!/usr/bin/env bash
# Tile unit tests: CORDIC units against the model, then the whole tile at TONES 2, 1 and 3
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/tile_unit"
mkdir -p "$build"
cd "$build" || exit 1

passed=0
failed=0
missed=0
lint="-Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-BLKSEQ -Wno-LATCH"

record() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "run_tile_unit: PASS $2"
    elif [ "$1" = miss ]; then
        missed=$((missed + 1))
        echo "run_tile_unit: MISS $2"
    else
        failed=$((failed + 1))
        echo "run_tile_unit: FAIL $2"
    fi
}

# Check a log for the expected PASS lines and no FAIL line
check_log() {
    local log=$1
    shift
    if grep -q "^FAIL" "$log"; then
        return 1
    fi
    for name in "$@"; do
        grep -q "^PASS $name" "$log" || return 1
    done
    return 0
}

# CORDIC vectors
echo "run_tile_unit: generating CORDIC vectors"
vectors=yes
if ! python3 "$root/tests/tile_unit_vectors.py" --out "$build/vectors" --count 4000; then
    vectors=no
    record fail "cordic vectors"
fi

# Release 1.0 CORDIC pipelines
# The locked bench drives the two separate vectoring pipelines of release 1.0,
# so it builds against that form of sqrd_cordic_vec taken from the history,
# beside the present rotation CORDIC. It holds the only check of sqrd_cordic_rot.
if [ "$vectors" = yes ]; then
    mkdir -p release_1.0
    if git -C "$root" show 932651b:rtl/sqrd_cordic_vec.sv > release_1.0/sqrd_cordic_vec.sv 2> cordic_history.log; then
        echo "run_tile_unit: building the CORDIC bench with release 1.0's vectoring pipelines"
        if verilator --binary --timing -j 4 $lint --top-module sqrd_cordic_unit_tb \
            -DVECTOR_DIR="\"$build/vectors\"" \
            "$root/tb/sqrd_cordic_unit_tb.sv" "$build/release_1.0/sqrd_cordic_vec.sv" \
            "$root/rtl/sqrd_cordic_rot.sv" "$root/rtl/sqrd_gain.sv" \
            -Mdir cordic_obj > cordic_build.log 2>&1; then
            timeout 300 ./cordic_obj/Vsqrd_cordic_unit_tb > cordic.log 2>&1
            grep -v "^-" cordic.log
            check_log cordic.log cordic && record pass cordic || record fail cordic
        else
            tail -20 cordic_build.log
            record fail "cordic (build)"
        fi
    else
        rm -f release_1.0/sqrd_cordic_vec.sv
        record miss "cordic (release 1.0 vectoring CORDIC not in the checkout's history)"
    fi
fi

# Shared vectoring CORDIC, both entries
if [ "$vectors" = yes ]; then
    echo "run_tile_unit: building the shared vectoring CORDIC bench"
    if verilator --binary --timing --assert --x-initial unique -j 4 $lint \
        --top-module sqrd_cordic_vec_unit_tb -DVECTOR_DIR="\"$build/vectors\"" \
        "$root/tb/sqrd_cordic_vec_unit_tb.sv" "$root/rtl/sqrd_cordic_vec.sv" "$root/rtl/sqrd_gain.sv" \
        -Mdir cordic_vec_obj > cordic_vec_build.log 2>&1; then
        for seed in 1 2; do
            log="cordic_vec_seed_$seed.log"
            timeout 60 ./cordic_vec_obj/Vsqrd_cordic_vec_unit_tb +seed=$seed \
                +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1
            grep -v "^-" "$log"
            check_log "$log" single dense offsets reset extremes \
                && record pass "cordic vec seed $seed" || record fail "cordic vec seed $seed"
        done
    else
        tail -20 cordic_vec_build.log
        record fail "cordic vec (build)"
    fi
fi

# Whole tile, one build per TONES value
for tones in 2 1 3; do
    echo "run_tile_unit: building the tile bench with TONES=$tones"
    if ! verilator --binary --timing -j 4 $lint -GTONES=$tones --top-module sqrd_tile_unit_tb \
        "$root/tb/sqrd_tile_unit_tb.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.v" "$root/rtl"/sqrd_*.sv \
        -Mdir "tile_obj_$tones" > "tile_build_$tones.log" 2>&1; then
        tail -20 "tile_build_$tones.log"
        record fail "tile TONES=$tones (build)"
        continue
    fi
    for seed in 1 2; do
        log="tile_${tones}_seed_$seed.log"
        timeout 900 "./tile_obj_$tones/Vsqrd_tile_unit_tb" +cases="$root/tests/cases" +seed=$seed > "$log" 2>&1
        grep -E "^(PASS|FAIL)|per tone|forwarded" "$log"
        check_log "$log" sustained stalls && record pass "tile TONES=$tones seed $seed" \
            || record fail "tile TONES=$tones seed $seed"
    done
done

# The bench must catch one flipped bit in the expected results
echo "run_tile_unit: negative check with one corrupted expected word"
mkdir -p corrupted
cp "$root/tests/cases/tones.hex" "$root/tests/cases/count.hex" corrupted/
awk 'NR == 500 { $0 = substr($0, 1, 31) (substr($0, 32, 1) == "0" ? "1" : "0") } { print }' \
    "$root/tests/cases/results.hex" > corrupted/results.hex
if [ -x tile_obj_2/Vsqrd_tile_unit_tb ]; then
    timeout 900 ./tile_obj_2/Vsqrd_tile_unit_tb +cases="$build/corrupted" +seed=1 > negative.log 2>&1
    if grep -q "^FAIL sustained" negative.log && grep -q "^FAIL stalls" negative.log; then
        record pass "negative check (mismatch reported)"
    else
        record fail "negative check (corrupted word not reported)"
    fi
else
    record fail "negative check (no TONES=2 bench)"
fi

echo "$passed passed, $failed failed, $missed expected misses"
[ "$failed" -eq 0 ]
