#!/usr/bin/env bash
# ============================================================================
# random_start_sim.sh : top testbench on RTL from random power-up states
# ============================================================================

set -euo pipefail

fail() {
    echo "RANDOM START SIM FAIL: $*"
    exit 1
}
trap 'fail "stopped at line $LINENO"' ERR

output=$(readlink -m "${RANDOM_START_DIR:-$(dirname "$0")/../build/random_start}")
test_name=${RANDOM_START_TEST:-reset_min}
seeds=${RANDOM_START_SEEDS:-$(seq -s ' ' 1 16)}
jobs=${RANDOM_START_JOBS:-4}
timeout_s=${RANDOM_START_TIMEOUT:-300}
cd "$(dirname "$0")/.."

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
python=${PYTHON_EXE:-python3}
command -v "$python" >/dev/null || fail "$python not found"
command -v verilator >/dev/null || fail "verilator not found"
command -v timeout >/dev/null || fail "timeout not found"

mapfile -t design < <("$python" -c 'import json; print("\n".join(json.load(open("designs/awb_top.json"))["files"]))')
[ -n "${design[0]:-}" ] || fail "no RTL files in designs/awb_top.json"

bench=tb/awb_top_tb.sv
models=(tb/models/fakeregfile_128x64.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
        tb/models/ICGx1_ASAP7_75t_R.v)
for file in "${design[@]}" "${models[@]}" "$bench"; do
    [ -f "$file" ] || fail "$file not found"
done
[ -d tests/cases/top ] || fail "tests/cases/top not found"
[ -n "$seeds" ] || fail "no seeds given"

work=$output
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
echo "random start sim: designs/awb_top.json, test $test_name, seeds $seeds"
start=$SECONDS
if ! verilator --binary --timing --assert \
        --x-initial unique --x-assign unique \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -j "$jobs" --output-groups "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --Mdir "$work/obj" --top-module awb_top_tb -o bench \
        "${models[@]}" "${design[@]}" "$bench" > "$work/compile.log" 2>&1; then
    tail -n 20 "$work/compile.log"
    fail "compile error, see $work/compile.log"
fi
[ -x "$work/obj/bench" ] || fail "no simulator binary after compile"
echo "compile $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Every register and memory starts at a value drawn from +verilator+seed, and
# the assertions judge it from the first edge. The same number goes to the
# bench's own +seed, which moves the TCK phase.
run_seed() {
    local seed=$1
    local log=$work/seed$seed.log
    local status=0
    timeout "$timeout_s" "$work/obj/bench" +verilator+rand+reset+2 "+verilator+seed+$seed" \
        "+test=$test_name" "+seed=$seed" > "$log" 2>&1 || status=$?
    echo "$status" > "$work/seed$seed.status"
}

start=$SECONDS
running=0
for seed in $seeds; do
    run_seed "$seed" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n || true
        running=$((running - 1))
    fi
done
wait || true
echo "runs $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
total=0
failed=0
first=""
for seed in $seeds; do
    total=$((total + 1))
    log=$work/seed$seed.log
    status=$(cat "$work/seed$seed.status" 2>/dev/null || echo "none")
    error=$(grep -m 1 -E '%Error|^ERROR|BENCH FAIL' "$log" 2>/dev/null || true)
    last=$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1 || true)
    if [ "$status" = 124 ]; then
        reason="time-out after ${timeout_s} s"
    elif ! grep -q "^awb_top_tb: test $test_name, seed $seed," "$log" 2>/dev/null; then
        reason="did not start, exit status $status"
    elif [ -n "$error" ]; then
        reason=$error
    elif [ "$status" != 0 ]; then
        reason="exit status $status"
    elif [ "$last" != "BENCH PASS" ]; then
        reason="no BENCH PASS line"
    else
        echo "seed $seed: pass"
        continue
    fi
    failed=$((failed + 1))
    echo "seed $seed: FAIL $reason"
    [ -n "$first" ] || first="seed $seed: $reason"
done

[ "$failed" -eq 0 ] || fail "$failed of $total seeds, first $first"
echo "RANDOM START SIM PASS awb_top $test_name, $total of $total seeds"
