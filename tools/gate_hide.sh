#!/usr/bin/env bash
# Clock gate hiding check on the synthesized netlist
# A closed register gate must not hide a register whose next state differs from its stored one, and
# a closed memory gate (one that clocks a macro) must not meet its macro's chip enable high.

set -u
cd "$(dirname "$0")/.."

usage() {
    echo "usage: tools/gate_hide.sh [--self-loaded PATTERN]... [NETLIST [RUN ...]]"
    echo "  NETLIST        default build/synth/snohomish_brd.v"
    echo "  RUN            bench runs, default every +test= of design.json"
    echo "  --self-loaded  gate instances whose enable is their flops' load condition, not checked"
    echo "                 (default, or GATE_HIDE_SELF_LOADED: '*u_lane.u_segment_gate*' '*u_combiner.u_sum_gate*')"
    echo "  GATE_HIDE_MEMORY_GATES  fewest memory gates, gates that clock a macro, to find (7)"
    echo "  GATE_HIDE_SIM  poppy (default) or verilator, both from a known start drawn from SEED"
    echo "  SEED           seed of the start state and of the run (7)"
    echo "  SIM_TIMEOUT    seconds a run before it is stopped as failed (1200)"
    echo "  BUILD_TIMEOUT  seconds for the simulator's build (900)"
    echo "  GATE_HIDE_DIR  output folder (build/gate_hide)"
    echo "  GATE_HIDE_JOBS runs at a time after the first, two simulator threads each (4)"
    echo "  REPORT_LIMIT   failing flops named a gate and sample (8)"
    exit 2
}

read -r -a self_loaded <<< "${GATE_HIDE_SELF_LOADED:-*u_lane.u_segment_gate* *u_combiner.u_sum_gate*}"
given=()
while [ $# -gt 0 ]; do
    case "$1" in
        --self-loaded) [ $# -ge 2 ] || usage; given+=("$2"); shift 2 ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) break ;;
    esac
done
[ ${#given[@]} -gt 0 ] && self_loaded=("${given[@]}")

fail() {
    echo "gate_hide: FAIL, $*"
    exit 1
}

netlist=${1:-build/synth/snohomish_brd.v}
[ $# -gt 0 ] && shift
# The saturation run took up to 592 s with the memory gates checked on a loaded machine
time_limit=${SIM_TIMEOUT:-1200}
build_limit=${BUILD_TIMEOUT:-900}
seed=${SEED:-7}
out=${GATE_HIDE_DIR:-build/gate_hide}
memory_gates=${GATE_HIDE_MEMORY_GATES:-7}
[[ "$memory_gates" =~ ^[0-9]+$ ]] && [ "$memory_gates" -ge 1 ] || fail "GATE_HIDE_MEMORY_GATES ($memory_gates) is not a count of 1 or more"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$platform/verilog/stdcell
lib_dir=$platform/lib/NLDM
memories=(tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v)
mkdir -p "$out/cells" "$out/logs"

# Check the simulator and the inputs
simulator=${GATE_HIDE_SIM:-poppy}
case "$simulator" in
    poppy|verilator) ;;
    *) fail "simulator $simulator is neither poppy nor verilator" ;;
esac
command -v "$simulator" > /dev/null || fail "the simulator ($simulator) is not installed"
command -v python3 > /dev/null || fail "python3 is missing"
[ -f "$netlist" ] || fail "netlist $netlist is missing"
for path in "${memories[@]}" tb/snohomish_brd_tb.sv design.json scripts/gate_hide.py "$cells/empty.v"; do
    [ -f "$path" ] || fail "$path is missing"
done
[ -d tests/cases ] || fail "tests/cases is missing"
kit_models=("$cells"/asap7sc7p5t_*_RVT_TT_*.v)
[ ${#kit_models[@]} -eq 5 ] && [ -f "${kit_models[0]}" ] || fail "the platform's cell models are missing from $cells"
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') ||
    fail "no clock period in design.json"
if [ $# -gt 0 ]; then
    runs=("$@")
else
    read -r -a runs <<< "$(python3 -c 'import json; print(" ".join(arg.split("=", 1)[1]
        for arg in json.load(open("design.json"))["bench"]["plusargs"] if arg.startswith("+test=")))')" ||
        fail "no bench runs in design.json"
fi
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in design.json"
for run in "${runs[@]}"; do
    [ -d "tests/cases/$run" ] || fail "tests/cases/$run is missing"
done
echo "gate_hide: netlist $netlist, clk period $period_ns ns, runs ${runs[*]}"
if [ "$simulator" = verilator ]; then
    echo "gate_hide: verilator, two-state from a random start, seed $seed"
else
    echo "gate_hide: poppy, four-state from a known start (flops drawn from seed $seed, other registers and memories 0), seed $seed"
fi

# Name the slow-corner libraries of every threshold flavour in the netlist
liberty=()
for suffix in $(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
    case "$suffix" in
        R) flavour=RVT ;;
        L) flavour=LVT ;;
        SL) flavour=SLVT ;;
        *) fail "cell flavour $suffix of the netlist is unknown" ;;
    esac
    for group in AO INVBUF OA SIMPLE SEQ; do
        found=("$lib_dir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)
        [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "no single $group $flavour Liberty in $lib_dir"
        liberty+=(--liberty "${found[0]}")
    done
done
for name in fakeram_256x128 fakeram_256x64 fakeram7_256x256; do
    [ -f "$lib_dir/$name.lib" ] || fail "$lib_dir/$name.lib is missing"
    liberty+=(--liberty "$lib_dir/$name.lib")
done

# Write the checker
# The divider's gate makes clk_div2, a clock of its own, so its flops are not held to it.
loaded=()
for pattern in "${self_loaded[@]}"; do
    loaded+=(--self-loaded "$pattern")
done
checker=$out/gate_hide_check.sv
rm -f "$checker" "$out/generate.log"
python3 scripts/gate_hide.py "$netlist" "${liberty[@]}" --scope snohomish_brd_tb.dut \
    --clock-source '*u_div_gate.u_icg' "${loaded[@]}" --reset-flop '*u_main_reset_sync.stage_q[[]1]*' \
    --macro-enable ce_in --min-memory-gates "$memory_gates" \
    --report-limit "${REPORT_LIMIT:-8}" --output "$checker" > "$out/generate.log" 2>&1
status=$?
cat "$out/generate.log"
[ $status -eq 0 ] && [ -s "$checker" ] || fail "no checker written"

# Copy the kit's RVT cell models for the LVT and SLVT cells
# The platform has models for RVT only. The other flavours differ in timing, not in function.
models=("${kit_models[@]}" "$cells/empty.v")
for flavour in L SL; do
    for source in "${kit_models[@]}" "$cells/empty.v"; do
        copy=$out/cells/$(basename "$source" .v | sed "s/_RVT_/_${flavour}VT_/; s/^empty$/empty_${flavour}VT/").v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$source" > "$copy" || fail "cannot write $copy"
        models+=("$copy")
    done
done

# Build the bench, the netlist and the checker once
# Two-state with every register and memory word drawn from the seed, so that no sample
# stays undecided. The build of the synthesized netlist took over 10 minutes.
build=$out/build
if [ "$simulator" = verilator ]; then
    build_log=$out/logs/build.log
    echo "gate_hide: building in $build, log $build_log"
    start=$(date +%s.%N)
    rm -rf "$build"
    timeout "$build_limit" verilator --binary --timing --x-initial unique --x-assign unique -j 4 \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module snohomish_brd_tb --Mdir "$build" -o gate_hide_sim \
        "${models[@]}" "${memories[@]}" "$netlist" tb/snohomish_brd_tb.sv "$checker" > "$build_log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    [ $status -eq 124 ] && fail "the build timed out after $build_limit s"
    [ $status -eq 0 ] && [ -x "$build/gate_hide_sim" ] || { grep -m 10 '%Error' "$build_log"; fail "the build exited with $status"; }
    printf "gate_hide: build took %.1f s\n" "$seconds"
fi

# Run the bench with the checker
# The first run fills the simulator's cache alone, then the others run GATE_HIDE_JOBS at a time.
jobs=${GATE_HIDE_JOBS:-4}
simulate() {
    local run=$1
    local log=$out/logs/$run.log
    local start
    local status
    start=$(date +%s.%N)
    if [ "$simulator" = verilator ]; then
        timeout "$time_limit" "$build/gate_hide_sim" +verilator+rand+reset+2 "+verilator+seed+$seed" \
            "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
        status=$?
    else
        # Four-state and without the cells' timing, from a known start
        # From an unknown start the memories' unwritten words stay unknown, and the read registers
        # behind closed gates leave samples undecided.
        timeout "$time_limit" poppy sim "${models[@]}" "${memories[@]}" "$netlist" tb/snohomish_brd_tb.sv "$checker" \
            --top snohomish_brd_tb --timescale 1ns/1ps -nospecify --threads 2 --seed "$seed" \
            --x-initial 0 -initreg "random:$seed" \
            --cache "$out/cache" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
        status=$?
    fi
    echo "$status $(echo "$(date +%s.%N) - $start" | bc)" > "$out/logs/$run.status"
}

passed=0
failed=0
total_start=$(date +%s.%N)
rm -f "$out"/logs/*.status
simulate "${runs[0]}"
for run in "${runs[@]:1}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    simulate "$run" &
done
wait
for run in "${runs[@]}"; do
    log=$out/logs/$run.log
    if [ -f "$out/logs/$run.status" ]; then
        read -r status seconds < "$out/logs/$run.status"
    else
        status=255
        seconds=0
    fi
    summary=$(grep -m 1 '^gate_hide: [0-9]* gates' "$log")
    memory_summary=$(grep -m 1 '^gate_hide: [0-9]* memory gates' "$log")
    started=$(grep -m 1 '^gate_hide: checked from' "$log")
    reason=""
    if [ "$status" -eq 124 ]; then
        reason="time-out after $time_limit s"
    elif [ "$status" -ne 0 ]; then
        reason="the simulator exited with $status"
    elif ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
        reason="no bench pass"
    elif ! grep -q '^gate_hide: PASS$' "$log" || grep -q 'gate_hide: FAIL\|^ERROR\|%Error' "$log"; then
        reason="no checker pass"
    elif [ -z "$summary" ] || [ -z "$memory_summary" ]; then
        reason="no checker summary"
    fi
    if [ -z "$reason" ]; then
        passed=$((passed + 1))
        printf "gate_hide: %-14s PASS  %7.1f s  %s\n" "$run" "$seconds" "${summary#gate_hide: }"
        echo "    ${memory_summary#gate_hide: }"
        echo "    ${started#gate_hide: }"
    else
        failed=$((failed + 1))
        printf "gate_hide: %-14s FAIL  %7.1f s  %s, %s\n" "$run" "$seconds" "$reason" "${summary#gate_hide: }"
        [ -n "$memory_summary" ] && echo "    ${memory_summary#gate_hide: }"
        grep -m 6 '^ERROR\|%Error' "$log" | sed 's/^/    /'
        grep -m 1 'BENCH FAIL' "$log" | sed 's/^/    /'
    fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)

# Each memory gate must have seen its macro accessed in some run, else it was not checked
pairs=$(grep -c '^gate_hide: memory gate .*: macro .* checked' "$out/generate.log")
declared=$(grep '^gate_hide: memory gate .*: macro .* checked' "$out/generate.log" | awk '{print $4}' | sort -u | wc -l)
logs=()
for run in "${runs[@]}"; do
    logs+=("$out/logs/$run.log")
done
accessed=$(cat "${logs[@]}" 2>/dev/null | awk '
    /^gate_hide: memory gate .* macro .*: [0-9]+ accesses, [0-9]+ closed samples$/ {
        key = $4 " " $6; sub(/:$/, "", key)
        seen[key] = 1; count[key] += $7; closed[key] += $9
    }
    END {
        n = 0
        for (key in seen) {
            split(key, part, " ")
            printf "gate_hide: memory gate %s, macro %s: %d accesses, %d closed samples over the runs\n", part[1], part[2], count[key], closed[key] > "/dev/stderr"
            if (count[key] > 0) n++
        }
        print n + 0
    }' 2>"$out/memory_gates.txt")
sort "$out/memory_gates.txt"
echo "gate_hide: $declared memory gates checked, clocking $pairs macros, ${accessed:-no} macros accessed in some run"
memory_reason=""
if [ "$declared" -lt "$memory_gates" ]; then
    memory_reason="$declared memory gates checked, $memory_gates needed"
elif ! [[ "${accessed:-}" =~ ^[0-9]+$ ]] || [ "$accessed" -lt "$pairs" ]; then
    memory_reason="${accessed:-no} of the $pairs macros behind memory gates were accessed in the runs"
fi
printf "gate_hide: %d runs passed, %d failed, %.1f s for the runs, seed %s, logs in %s\n" "$passed" "$failed" "$total" "$seed" "$out/logs"
[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs"
[ -z "$memory_reason" ] || fail "$memory_reason"
echo "gate_hide: PASS"
