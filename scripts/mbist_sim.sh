#!/usr/bin/env bash
# ============================================================================
# mbist_sim.sh : MBIST simulation of the top through the TAP
# ============================================================================

set -uo pipefail

# --rtl runs the same bench on the RTL of designs/awb_top.json
rtl=0
if [ "${1:-}" = "--rtl" ]; then
    rtl=1
    shift
fi
netlist=${1:+$(readlink -f "$1")}
partition=${2:+$(readlink -f "$2")}
if [ "$rtl" -eq 1 ]; then
    output=$(readlink -f "${MBIST_SIM_DIR:-$(dirname "$0")/../build/mbist_sim_rtl}")
    tests=${MBIST_SIM_TESTS:-kinds map done_reset reset_edges}
else
    output=$(readlink -f "${MBIST_SIM_DIR:-$(dirname "$0")/../build/mbist_sim}")
    tests=${MBIST_SIM_TESTS:-kinds map done_reset}
fi
timeout_s=${MBIST_SIM_TIMEOUT:-3600}
cd "$(dirname "$0")/.."

fail() {
    echo "MBIST SIM FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
python=${PYTHON_EXE:-python3}
if [ "$rtl" -eq 1 ]; then
    mapfile -t design < <("$python" -c 'import json; print("\n".join(json.load(open("designs/awb_top.json"))["files"]))')
    [ "${#design[@]}" -gt 0 ] || fail "no RTL files in designs/awb_top.json"
    for file in "${design[@]}"; do
        [ -f "$file" ] || fail "$file not found"
    done
else
    [ -n "$netlist" ] || { echo "usage: $0 TOP_NETLIST PARTITION_NETLIST | --rtl"; fail "no netlist given"; }
    [ -f "$netlist" ] || fail "netlist $netlist not found"
    [ -n "$partition" ] || fail "the top needs the partition netlist"
    [ -f "$partition" ] || fail "partition netlist $partition not found"
    design=("$netlist" "$partition")
fi
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

bench=tb/netlist/awb_top_mbist_tb.v
models=(tb/models/fakeregfile_128x64.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v)
cases=(tests/cases/stats/mbist_beats.hex tests/cases/stats/mbist_segments.hex tests/cases/stats/mbist_hist.hex)
for file in "$bench" tb/netlist/awb_top_harness.vh tb/netlist/tap_tasks.vh "${models[@]}" "${cases[@]}"; do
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
# Fault sites
# ----------------------------------------------------------------------------
# The macros are numbered in the fail-bit order of the Aoraki-AWB Interface,
# section 7.2. In the RTL the read data are variables, whose bits Icarus
# cannot force, so a stuck macro there has its model's planted fault turned
# on instead, which inverts read data bit 0.
if [ "$rtl" -eq 1 ]; then
"$python" - > "$work/mbist_faults.vh" 2> "$work/faults.log" <<'EOF' \
    || fail "$(cat "$work/faults.log")"
sites = {}
for copy in range(4):
    for bank in range(8):
        sites[8 * copy + bank] = ("u_stats%d.u_bank%d.u_mem" % (copy, bank), "fault_bits")
for buffer in range(4):
    sites[32 + buffer] = ("u_search.u_fft_buf%d.u_mem" % buffer, "fault")
sites[36] = ("u_search.u_filter_ram.u_mem", "fault")
sites[37] = ("u_search.u_bias_ram.u_mem", "fault")

print("// mbist_faults.vh : written by scripts/mbist_sim.sh for the RTL")
print("localparam integer FAULT_BIT = 0;")
print("function string macro_name(input integer index);")
print("  case (index)")
for index in range(38):
    print('    %d: macro_name = "%s";' % (index, sites[index][0]))
print('    default: macro_name = "none";')
print("  endcase")
print("endfunction")
for task, value in (("stick", 1), ("unstick", 0)):
    print("task %s(input integer index);" % task)
    print("  case (index)")
    for index in range(38):
        print("    %d: dut.%s.%s = %d;" % (index, sites[index][0], sites[index][1], value))
    print("    default: ;")
    print("  endcase")
    if value:
        print('  $display("MBIST INFO %s read bit %0d inverted", macro_name(index), FAULT_BIT);')
    print("endtask")
EOF
else
# Icarus cannot force a bit of the model's output register, so the net on
# read data bit 5 of each macro is forced instead.
"$python" - "$netlist" "$partition" > "$work/mbist_faults.vh" 2> "$work/faults.log" <<'EOF' \
    || fail "$(cat "$work/faults.log")"
import re
import sys

FAULT_BIT = 5
top, partition = sys.argv[1:3]
pattern = re.compile(r"^\s*(fakeram_256x64|fakeram_256x128|fakeregfile_128x64)\s+(\S+)\s*\((.*?)\);",
                     re.S | re.M)


def read_nets(path):
    macros = []
    for kind, name, body in pattern.findall(open(path).read()):
        port = re.search(r"\.(rd_out|rdata_out)\(\{(.*?)\}\)", body, re.S)
        if not port:
            sys.exit("no read data port on %s" % name)
        nets = [net.strip() for net in port.group(2).split(",")]
        net = nets[len(nets) - 1 - FAULT_BIT]
        if "'" in net:
            sys.exit("read data bit of %s is tied to %s" % (name, net))
        macros.append((name.lstrip("\\"), net))
    return macros


sites = {}
for copy in range(4):
    for name, net in read_nets(partition):
        bank = re.fullmatch(r"u_bank([0-7])\.u_mem", name)
        if not bank:
            sys.exit("unexpected partition macro %s" % name)
        sites[8 * copy + int(bank.group(1))] = ("u_stats%d.%s" % (copy, name), "u_stats%d.%s" % (copy, net))
for name, net in read_nets(top):
    buffer = re.fullmatch(r"u_search\.u_fft_buf([0-3])\.u_mem", name)
    if buffer:
        sites[32 + int(buffer.group(1))] = (name, net)
    elif name == "u_search.u_filter_ram.u_mem":
        sites[36] = (name, net)
    elif name == "u_search.u_bias_ram.u_mem":
        sites[37] = (name, net)
    else:
        sys.exit("unexpected top macro %s" % name)
if sorted(sites) != list(range(38)):
    sys.exit("macros found: %d of 38" % len(sites))

print("// mbist_faults.vh : written by scripts/mbist_sim.sh from the netlists")
print("localparam integer FAULT_BIT = %d;" % FAULT_BIT)
print("function string macro_name(input integer index);")
print("  case (index)")
for index in range(38):
    print('    %d: macro_name = "%s";' % (index, sites[index][0]))
print('    default: macro_name = "none";')
print("  endcase")
print("endfunction")
for task, action in (("stick", "force"), ("unstick", "release")):
    print("task %s(input integer index);" % task)
    print("  case (index)")
    for index in range(38):
        rest = " = stuck_value" if action == "force" else ""
        print("    %d: %s dut.%s %s;" % (index, action, sites[index][1], rest))
    print("    default: ;")
    print("  endcase")
    if action == "force":
        print('  $display("MBIST INFO %s read bit %0d stuck at %b", macro_name(index), FAULT_BIT, stuck_value);')
    print("endtask")
EOF
fi

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# Zero delay. The Icarus SDF reader splits the netlist's escaped names,
# such as u_search\.u_bias_ram\.u_mem, at every dot. Icarus skips the
# concurrent assertions of the RTL, which the sign-off bench runs.
if [ "$rtl" -eq 1 ]; then
    timing="RTL, zero delay"
    options=(-gsupported-assertions -DRTL_SIM)
    echo "mbist sim ($timing): designs/awb_top.json"
else
    timing="zero delay"
    options=()
    echo "mbist sim ($timing): $netlist $partition"
fi
start=$SECONDS
printf '%s\n' "+timescale+1ns/10ps" "+incdir+tb/netlist" "+incdir+$work" "$bench" "${design[@]}" \
    "${models[@]}" "$cells" > "$work/files.f"
if ! iverilog -g2012 "${options[@]}" -s awb_top_mbist_tb -o "$work/sim.vvp" -c "$work/files.f" > "$work/compile.log" 2>&1; then
    tail -n 20 "$work/compile.log"
    fail "compile error, see $work/compile.log"
fi
compile_s=$((SECONDS - start))
echo "compile ${compile_s} s"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# The tests run side by side on one compiled image. MBIST_SIM_ARGS passes
# plusargs, for example +miss to expect no fail bit from a stuck macro.
declare -A process
start=$SECONDS
for test in $tests; do
    # shellcheck disable=SC2086
    timeout "$timeout_s" vvp -n "$work/sim.vvp" "+test=$test" ${MBIST_SIM_ARGS:-} \
        > "$work/$test.log" 2>&1 &
    process[$test]=$!
done

status=0
for test in $tests; do
    wait "${process[$test]}"
    result=$?
    log=$work/$test.log
    echo "test $test: done after $((SECONDS - start)) s"
    grep -E '^MBIST (FAIL|INFO|RUN)' "$log"
    if [ "$result" -eq 124 ]; then
        echo "FAIL $test time-out after ${timeout_s} s"
        status=1
    elif [ "$result" -ne 0 ]; then
        echo "FAIL $test simulator exit status $result, see $log"
        status=1
    elif ! grep -q "^MBIST START awb_top $test\$" "$log"; then
        echo "FAIL $test start marker missing"
        status=1
    elif ! grep -q "^MBIST END awb_top $test errors=0\$" "$log" || grep -q '^MBIST FAIL' "$log"; then
        echo "FAIL $test: $(grep "^MBIST END " "$log" || echo "end marker missing")"
        status=1
    fi
done

[ "$status" -eq 0 ] || fail "see the lines above"

if [ "$rtl" -eq 1 ]; then
    echo "MBIST SIM PASS awb_top ($timing)"
    exit 0
fi

# Measured values for the instruction list, from a passing netlist run only
{
    echo "# MBIST measurements from $bench"
    echo "# netlist $netlist"
    echo "# partition $partition"
    echo "# timing $timing"
    for test in $tests; do
        grep -h '^MBIST \(MEASURE\|MAP\) ' "$work/$test.log" | sed 's/^MBIST //'
    done
} > "$work/mbist_measured.txt"

echo "MBIST SIM PASS awb_top ($timing)"
