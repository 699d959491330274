#!/usr/bin/env bash
# Segment timer bench runs: the case in which a lane starts a segment in the cycle that its only
# queued segment writes its last word, on a tree's RTL in both simulators, then on a copy of that
# RTL with the status unit's start taken from the wrong queue entry in that cycle, which must fail

set -u

usage() {
    echo "usage: tools/segment_timer.sh TREE"
    exit 2
}

SIMULATORS="verilator poppy"

# The fault that the case is there to show: in the cycle of a start and a pop with one entry
# queued, the oldest start is taken from the stale second entry in place of the new start
FAULT_FILE=rtl/brd_status.sv
FAULT_OLD="stamp_old_q[lane] <= (stamp_push & (stamp_count_q[lane] == 2'd1)) ? cycle_q : stamp_new_q[lane];"
FAULT_NEW="stamp_old_q[lane] <= (stamp_push & (stamp_count_q[lane] == 2'd0)) ? cycle_q : stamp_new_q[lane];"

tree=""
while [ $# -gt 0 ]; do
    case "$1" in
        -h|--help) usage ;;
        -*) usage ;;
        *) [ -z "$tree" ] || usage; tree="$1" ;;
    esac
    shift
done
[ -n "$tree" ] || usage
if [ ! -d "$tree" ]; then
    echo "segment_timer: no tree at $tree"
    exit 1
fi
tree=$(cd "$tree" && pwd)
cd "$tree"

# Take the clock period from the design description
if ! period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>&1); then
    echo "segment_timer: no clock period in $tree/design.json: $period_ns"
    exit 1
fi

build=$tree/build/segment_timer
rm -rf "$build"
mkdir -p "$build"

# Write the case from the tree's model into a run folder, where the bench finds it as its edges case
run_dir=$build/run
echo "generating the case under $run_dir/tests/cases/edges from $tree's model"
if ! python3 tests/gen_segment_timer_cases.py --out "$run_dir/tests/cases" > "$build/case.log" 2>&1; then
    tail -n 20 "$build/case.log"
    echo "segment_timer: case generation failed, see $build/case.log"
    exit 1
fi
sed 's/^/    /' "$build/case.log"
header=$run_dir/tests/cases/edges/header.hex
if ! case_beats=$(python3 -c 'import sys; print(int(open(sys.argv[1]).read().split("\n")[17].split()[0], 16))' "$header" 2>&1) ||
   ! case_descriptors=$(python3 -c 'import sys; print(int(open(sys.argv[1]).read().split("\n")[18].split()[0], 16))' "$header" 2>&1); then
    echo "segment_timer: no beat or descriptor count in $header"
    exit 1
fi
case_line="phase 0: $case_beats beats, $case_descriptors descriptors,"

# The faulty copy of the RTL, with the one line changed
fault_dir=$build/fault
mkdir -p "$fault_dir"
cp -r rtl "$fault_dir/"
fault_made=1
if ! fault_error=$(python3 - "$fault_dir/$FAULT_FILE" "$FAULT_OLD" "$FAULT_NEW" 2>&1 <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path} holds the line {text.count(old)} times, not once")
open(path, "w").write(text.replace(old, new))
EOF
); then
    fault_made=0
fi

passed=0
failed=0

report_fail() {
    failed=$((failed + 1))
    printf "%-6s %-10s FAIL  %s\n" "$1" "$2" "$3"
}

elapsed() {
    awk -v start="$1" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }'
}

# Judge a run from its log. Both variants must have read this case and reached the cycle at least
# once on lane 0 (lane 1's last writes fall on other cycles than its starts, see the generator).
# The RTL's run must end with BENCH PASS and no BENCH FAIL, from a clean exit; the faulty copy's
# must fail on SEGMENT_CYCLES_MAX.
judge() {
    local variant=$1 simulator=$2 log=$3 status=$4 seconds=$5
    local verdict covers
    verdict=$(grep -v -e '^- ' -e '^%' -e '^COVER ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    covers=$(grep -c '^COVER segment timer: lane 0 ' "$log")
    if ! grep -qF "] case tests/cases/edges, " "$log" || ! grep -qF "$case_line" "$log"; then
        report_fail "$variant" "$simulator" "$seconds s, the log does not show this case ($case_line)"
    elif [ "$covers" -eq 0 ]; then
        report_fail "$variant" "$simulator" "$seconds s, lane 0 never started a segment as its only queued one ended"
    elif [ "$variant" = rtl ]; then
        if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ "$status" -eq 0 ]; then
            passed=$((passed + 1))
            printf "%-6s %-10s PASS  %s s, the cycle reached %s times on lane 0\n" "$variant" "$simulator" "$seconds" "$covers"
        else
            report_fail "$variant" "$simulator" "$seconds s (exit $status), see $log"
            grep -v -e '^- ' -e '^COVER ' "$log" | tail -n 8 | sed 's/^/    /'
        fi
    else
        if [ "$verdict" = "BENCH FAIL" ] && grep -q "SEGMENT_CYCLES_MAX is [0-9]* in traffic without waits, above" "$log"; then
            passed=$((passed + 1))
            printf "%-6s %-10s PASS  %s s, the faulty copy fails as it should\n" "$variant" "$simulator" "$seconds"
        else
            report_fail "$variant" "$simulator" "$seconds s (exit $status), the faulty copy did not fail on SEGMENT_CYCLES_MAX, see $log"
            grep -v -e '^- ' -e '^COVER ' "$log" | tail -n 8 | sed 's/^/    /'
        fi
    fi
    grep -e 'SEGMENT_CYCLES_MAX' -e 'codeword beats matched' -e 'counters match' "$log" | sed 's/^/    /'
}

for variant in rtl fault; do
    if [ "$variant" = fault ] && [ $fault_made -eq 0 ]; then
        report_fail "$variant" "poppy" "no faulty copy: $fault_error"
        continue
    fi
    if [ "$variant" = rtl ]; then rtl_root=$tree; else rtl_root=$fault_dir; fi
    sed "s|^|$rtl_root/|" rtl/files.f > "$build/$variant.files.f"
    sources=("$tree"/tb/models/*.v -f "$build/$variant.files.f" "$tree/tb/snohomish_brd_tb.sv" "$tree/tb/segment_timer_cover.sv")
    for simulator in $SIMULATORS; do
        # The faulty copy runs in the simulator that builds fastest
        [ "$variant" = fault ] && [ "$simulator" != poppy ] && continue
        log="$build/$simulator/$variant.log"
        mkdir -p "$build/$simulator"
        if ! command -v "$simulator" > /dev/null; then
            report_fail "$variant" "$simulator" "$simulator is not on PATH"
            continue
        fi
        echo "$simulator: $(command -v "$simulator"), $("$simulator" --version 2>&1 | head -n 1)"

        if [ "$simulator" = verilator ]; then
            objects="$build/verilator/$variant/obj"
            echo "building the bench on $variant in Verilator ($objects)"
            mkdir -p "$objects"
            start=$(date +%s.%N)
            if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module snohomish_brd_tb -j 4 \
                    --Mdir "$objects" -o bench "${sources[@]}" > "$build/verilator/$variant.build.log" 2>&1; then
                tail -n 20 "$build/verilator/$variant.build.log"
                report_fail "$variant" "$simulator" "build failed, see $build/verilator/$variant.build.log"
                continue
            fi
            echo "  built in $(elapsed "$start") s"
        fi

        echo "running $variant in $simulator"
        start=$(date +%s.%N)
        if [ "$simulator" = verilator ]; then
            (cd "$run_dir" && "$objects/bench" +test=edges "+period_ns=$period_ns") > "$log" 2>&1
        else
            (cd "$run_dir" && poppy sim "${sources[@]}" --top snohomish_brd_tb --timescale 1ns/1ps --threads 4 \
                +test=edges "+period_ns=$period_ns") > "$log" 2>&1
        fi
        status=$?
        judge "$variant" "$simulator" "$log" "$status" "$(elapsed "$start")"
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 3 ]
