#!/usr/bin/env bash
# Symbol 255 bench runs

set -u

usage() {
    echo "usage: tools/symbol_255.sh [--no-generate] TREE"
    exit 2
}

VARIANTS="alone behind"
SIMULATORS="verilator poppy"

generate=1
tree=""
while [ $# -gt 0 ]; do
    case "$1" in
        --no-generate) generate=0 ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) [ -z "$tree" ] || usage; tree="$1" ;;
    esac
    shift
done
[ -n "$tree" ] || usage
if [ ! -d "$tree" ]; then
    echo "symbol_255: no tree at $tree"
    exit 1
fi
tree=$(cd "$tree" && pwd)
cd "$tree"

# Refuse a bench without CASE_ROOT, which would run the released edges case in place of these
if ! grep -q '^`define CASE_ROOT' tb/snohomish_brd_tb.sv 2>/dev/null; then
    echo "symbol_255: the bench in $tree takes no CASE_ROOT define"
    exit 1
fi

# Take the clock period from the design description
if ! period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>&1); then
    echo "symbol_255: no clock period in $tree/design.json: $period_ns"
    exit 1
fi

build=build/symbol_255
mkdir -p "$build"

# Write the cases from the tree's model
if [ $generate -eq 1 ]; then
    echo "generating the cases under $tree/tests/symbol_255"
    if ! python3 tests/gen_symbol_255_cases.py > "$build/cases.log" 2>&1; then
        tail -n 20 "$build/cases.log"
        echo "symbol_255: case generation failed, see $build/cases.log"
        exit 1
    fi
    grep -e '^building' -e 'floor' "$build/cases.log" | sed 's/^/    /'
fi

sources=(tb/models/*.v -f rtl/files.f tb/snohomish_brd_tb.sv)
passed=0
failed=0

report_fail() {
    failed=$((failed + 1))
    printf "%-7s %-10s FAIL  %s\n" "$1" "$2" "$3"
}

elapsed() {
    awk -v start="$1" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }'
}

# Judge a run from its log: the bench must have read this variant's case, its last line of its own must
# be BENCH PASS with no BENCH FAIL anywhere, and the simulator must have exited cleanly
judge() {
    local variant=$1 simulator=$2 log=$3 status=$4 seconds=$5 case_root=$6
    local verdict
    verdict=$(grep -v -e '^- ' -e '^%' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    if ! grep -qF "] case $case_root/edges, " "$log"; then
        report_fail "$variant" "$simulator" "$seconds s, the log does not show the case $case_root/edges"
    elif [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        printf "%-7s %-10s PASS  %s s\n" "$variant" "$simulator" "$seconds"
    else
        report_fail "$variant" "$simulator" "$seconds s (exit $status), see $log"
        grep -v '^- ' "$log" | tail -n 8 | sed 's/^/    /'
    fi
    grep -e 'SEGMENT_CYCLES_MAX' -e 'codeword beats matched' -e 'counters match' "$log" | sed 's/^/    /'
}

for variant in $VARIANTS; do
    case_root="$tree/tests/symbol_255/$variant"
    define="-DCASE_ROOT=\"$case_root\""
    for simulator in $SIMULATORS; do
        log="$build/$simulator/$variant.log"
        mkdir -p "$build/$simulator"
        rm -f "$log"
        if [ ! -f "$case_root/edges/header.hex" ]; then
            report_fail "$variant" "$simulator" "no case at $case_root/edges"
            continue
        fi
        if ! command -v "$simulator" > /dev/null; then
            report_fail "$variant" "$simulator" "$simulator is not on PATH"
            continue
        fi
        echo "$simulator: $(command -v "$simulator"), $("$simulator" --version 2>&1 | head -n 1)"

        # Build the bench with this variant's case folder
        if [ "$simulator" = verilator ]; then
            objects="$build/verilator/$variant/obj"
            echo "building the bench for $variant in Verilator ($objects)"
            mkdir -p "$objects"
            start=$(date +%s.%N)
            if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module snohomish_brd_tb -j 4 \
                    "$define" --Mdir "$objects" -o bench "${sources[@]}" > "$build/verilator/$variant.build.log" 2>&1; then
                tail -n 20 "$build/verilator/$variant.build.log"
                report_fail "$variant" "$simulator" "build failed, see $build/verilator/$variant.build.log"
                continue
            fi
            echo "  built in $(elapsed "$start") s"
        fi

        echo "running $variant in $simulator"
        start=$(date +%s.%N)
        if [ "$simulator" = verilator ]; then
            "$objects/bench" +test=edges "+period_ns=$period_ns" > "$log" 2>&1
        else
            poppy sim "${sources[@]}" --top snohomish_brd_tb --timescale 1ns/1ps --threads 4 "$define" \
                +test=edges "+period_ns=$period_ns" > "$log" 2>&1
        fi
        status=$?
        judge "$variant" "$simulator" "$log" "$status" "$(elapsed "$start")" "$case_root"
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
