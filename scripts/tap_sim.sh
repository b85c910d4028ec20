#!/usr/bin/env bash
# ============================================================================
# tap_sim.sh : TAP simulation of the top netlist
# ============================================================================

set -uo pipefail

netlist=${1:+$(readlink -f "$1")}
partition=${2:+$(readlink -f "$2")}
output=$(readlink -f "${TAP_SIM_DIR:-$(dirname "$0")/../build/tap_sim}")
timeout_s=${TAP_SIM_TIMEOUT:-1800}
cd "$(dirname "$0")/.."

fail() {
    echo "TAP SIM FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
[ -n "$netlist" ] || { echo "usage: $0 TOP_NETLIST PARTITION_NETLIST"; fail "no netlist given"; }
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -n "$partition" ] || fail "the top needs the partition netlist"
[ -f "$partition" ] || fail "partition netlist $partition not found"
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

bench=tb/netlist/awb_top_tap_tb.v
models=(tb/models/fakeregfile_128x64.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v)
for file in "$bench" tb/netlist/awb_top_harness.vh tb/netlist/tap_tasks.vh "${models[@]}"; do
    [ -f "$file" ] || fail "$file not found"
done

work=$output
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit has Verilog models for the RVT cells only. The LVT and SLVT cells
# have the same function, so the RVT models are copied under their names.
# Icarus stops with "sorry" on ifnone with an edge-sensitive path, and those
# lines only carry delays, so they are dropped from the copy.
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=$work/asap7_cells.v
sources=("$stdcell"/asap7sc7p5t_*_RVT_*.v "$stdcell"/empty.v)
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "cell model $file not found"
done
for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e '/^[[:space:]]*ifnone[[:space:]]*([[:space:]]*\(pos\|neg\)edge/d' \
        "${sources[@]}"
done > "$cells"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# Zero delay. The Icarus SDF reader splits the netlist's escaped names,
# such as u_search\.u_bias_ram\.u_mem, at every dot.
timing="zero delay"
echo "tap sim ($timing): $netlist $partition"
start=$SECONDS
printf '%s\n' "+timescale+1ns/10ps" "+incdir+tb/netlist" "$bench" "$netlist" "$partition" \
    "${models[@]}" "$cells" > "$work/files.f"
if ! iverilog -g2012 -s awb_top_tap_tb -o "$work/sim.vvp" -c "$work/files.f" > "$work/compile.log" 2>&1; then
    tail -n 20 "$work/compile.log"
    fail "compile error, see $work/compile.log"
fi
compile_s=$((SECONDS - start))

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# TAP_SIM_ARGS passes plusargs, for example +idcode=1A7B0002 to expect a
# wrong IDCODE.
start=$SECONDS
# shellcheck disable=SC2086
timeout "$timeout_s" vvp -n "$work/sim.vvp" ${TAP_SIM_ARGS:-} > "$work/sim.log" 2>&1
status=$?
run_s=$((SECONDS - start))
echo "compile ${compile_s} s, run ${run_s} s"

grep -E '^TAP (FAIL|INFO)' "$work/sim.log"
[ "$status" -ne 124 ] || fail "time-out after ${timeout_s} s"
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $work/sim.log"
grep -q '^TAP START awb_top$' "$work/sim.log" || fail "start marker missing"
end_line=$(grep '^TAP END awb_top ' "$work/sim.log")
[ -n "$end_line" ] || fail "end marker missing"

failed=$(grep -c '^TAP FAIL' "$work/sim.log")
[ "$failed" -eq 0 ] || fail "$failed checks failed"
[ "$end_line" = "TAP END awb_top errors=0" ] || fail "$end_line"

# Measured values for the instruction list, from a passing run only
{
    echo "# TAP measurements from $bench"
    echo "# netlist $netlist"
    echo "# partition $partition"
    echo "# timing $timing"
    grep '^TAP MEASURE ' "$work/sim.log" | sed 's/^TAP MEASURE //'
} > "$work/tap_measured.txt"

echo "TAP SIM PASS awb_top ($timing)"
