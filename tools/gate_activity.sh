#!/usr/bin/env bash
# Gate activity check: the idle_gaps bench run with tb/gate_activity.sv bound into the design

set -u

usage() {
    echo "usage: tools/gate_activity.sh [--poppy|--verilator|--both] [--files LIST] [PLUSARG ...]"
    echo "  --poppy      the project's simulator (default)"
    echo "  --verilator  sign-off's bench simulator, built in build/activity/verilator"
    echo "  --both       both, one after the other"
    echo "  --files F    the RTL file list (default rtl/files.f), e.g. of a copy with a fault"
    echo "  PLUSARG      more plusargs, e.g. +gate_activity_measure to list every open gate"
    echo "  GATE_ACTIVITY_DIR  output folder (build/activity)"
    echo "  GATE_ACTIVITY_JOBS threads of the verilator build (4)"
    exit 2
}

cd "$(dirname "$0")/.."

simulators=(poppy)
file_list=rtl/files.f
extra=()
while [ $# -gt 0 ]; do
    case "$1" in
        --poppy) simulators=(poppy) ;;
        --verilator) simulators=(verilator) ;;
        --both) simulators=(poppy verilator) ;;
        --files) [ $# -ge 2 ] || usage; file_list=$2; shift ;;
        -h|--help) usage ;;
        +*) extra+=("$1") ;;
        *) usage ;;
    esac
    shift
done
[ -f "$file_list" ] || { echo "gate_activity: FAIL, no file list $file_list"; exit 1; }

period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
out=${GATE_ACTIVITY_DIR:-build/activity}
sources=(tb/models/*.v -f "$file_list" tb/snohomish_brd_tb.sv tb/gate_activity.sv)
status=0

for simulator in "${simulators[@]}"; do
    dir=$out/$simulator
    mkdir -p "$dir"
    log=$dir/idle_gaps.log
    if [ "$simulator" = verilator ]; then
        echo "building the bench with the gate activity check in $dir"
        if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module snohomish_brd_tb \
                -j "${GATE_ACTIVITY_JOBS:-4}" --Mdir "$dir/obj" -o bench "${sources[@]}" > "$dir/build.log" 2>&1; then
            tail -n 30 "$dir/build.log"
            echo "gate_activity: FAIL, verilator build failed, see $dir/build.log"
            status=1
            continue
        fi
        "$dir/obj/bench" +test=idle_gaps "${extra[@]}" "+period_ns=$period_ns" > "$log" 2>&1
    else
        poppy sim "${sources[@]}" --top snohomish_brd_tb --timescale 1ns/1ps --threads 4 \
            +test=idle_gaps "${extra[@]}" "+period_ns=$period_ns" > "$log" 2>&1
    fi
    code=$?
    grep -e '^gate activity' -e '^    memory gate' -e '^    register gate' -e '^FIGURE' "$log"
    # The verdict as sign-off reads it: the last line is BENCH PASS, no BENCH FAIL, no error
    verdict=$(grep -v -e '^- ' -e '^%' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ $code -eq 0 ]; then
        echo "gate_activity ($simulator): PASS, log $log"
    else
        echo "gate_activity ($simulator): FAIL (exit $code), log $log"
        status=1
    fi
done
exit $status
