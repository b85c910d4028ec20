#!/usr/bin/env bash
# ============================================================================
# ci_test.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Four threads, as in the flow runs, so that placement repeats exactly
cores=4
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# Step runner
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED ($((SECONDS - start)) s), last lines:"
        tail -n 40 "$out/$name.log"
    fi
    grep -E "^(SIGNOFF|FIGURE|  [a-z_]+ +(FAIL|OPEN))" "$out/$name.log" | tail -n 30 || true
}

# Function checks of both levels
step stats_function signoff run signoff/awb_stats.toml -j "$cores" --only lock,design,bench,coverage,mutants --out "$out/awb_stats_function"
step top_function signoff run signoff/awb_top.toml -j "$cores" --only lock,design,bench,coverage,mutants --out "$out/awb_top_function"
step mbist_rtl make mbist-sim-rtl
step random_start make random-start NUM_CORES="$cores"

# Partition through global placement
step stats_place make ci-place NUM_CORES="$cores"
step stats_floorplan_check make check-floorplan-stats
step views make macro-views abstract-stats NUM_CORES="$cores"
step stats_early signoff run signoff/awb_stats.toml -j "$cores" --early "$(make -s print-ci-placed-odb)" --out "$out/awb_stats_early"

# Top constraints on its synthesized netlist
step top_synth make synth-top NUM_CORES="$cores"
step top_early signoff run signoff/awb_top.toml -j "$cores" -D views=abstract --early "$(make -s print-top-synth-netlist)" --out "$out/awb_top_early"

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
