#!/usr/bin/env bash
# Held-value check of the sum gate's registers, in the project's simulator
# Every bench run of a tree's design description, with tb/held_values.sv bound into the bench.

set -u

usage() {
    echo "usage: tools/held_values.sh [--clip] [--control] [--seeds N] [TREE]"
    echo "  TREE       checkout whose RTL, bench and cases run (default .)"
    echo "  --clip     scramble the clip flags too (the patched RTL of release 1.2)"
    echo "  --control  scramble lane 0's codeword slot too; runs must then fail in the bench"
    echo "  --seeds N  seeds 1 to N of the simulator a run (default 2)"
    echo "  HELD_VALUES_DIR  output folder (build/held_values)"
    exit 2
}

project=$(cd "$(dirname "$0")/.." && pwd)
defines=()
control=0
seeds=2
while [ $# -gt 0 ]; do
    case "$1" in
        --clip) defines+=(+define+HELD_VALUES_CLIP) ;;
        --control) defines+=(+define+HELD_VALUES_CONTROL); control=1 ;;
        --seeds) [ $# -ge 2 ] || usage; seeds=$2; shift ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) break ;;
    esac
    shift
done
[ $# -le 1 ] || usage
tree=$(cd "${1:-.}" && pwd) || { echo "held_values: FAIL, no tree ${1:-.}"; exit 1; }
[[ "$seeds" =~ ^[1-9][0-9]*$ ]] || { echo "held_values: FAIL, --seeds $seeds is not a count"; exit 1; }
out=$(mkdir -p "${HELD_VALUES_DIR:-build/held_values}" && cd "${HELD_VALUES_DIR:-build/held_values}" && pwd)
check=$project/tb/held_values.sv

fail() {
    echo "held_values: FAIL, $*"
    exit 1
}

command -v poppy > /dev/null || fail "the simulator (poppy) is not on PATH"
[ -f "$check" ] || fail "no $check"
[ -f "$tree/design.json" ] || fail "no design description in $tree"

# The runs and the clock period, from the tree's design description
mapfile -t runs < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  [print(p) for p in d["bench"]["plusargs"]]' "$tree/design.json") || fail "cannot read $tree/design.json"
[ ${#runs[@]} -gt 0 ] || fail "the design description lists no bench run"
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "$tree/design.json") || fail "no clock period in $tree/design.json"

cd "$tree"
passed=0
failed=0
for plusargs in "${runs[@]}"; do
    read -r -a words <<< "$plusargs"
    name=${words[0]#+test=}
    for seed in $(seq 1 "$seeds"); do
        log=$out/$name.$seed.log
        poppy sim tb/models/*.v -f rtl/files.f tb/snohomish_brd_tb.sv "$check" "${defines[@]}" \
            --top snohomish_brd_tb --timescale 1ns/1ps --threads 2 --seed "$seed" \
            "${words[@]}" "+period_ns=$period_ns" > "$log" 2>&1
        code=$?
        summary=$(grep "^held_values: [0-9]" "$log")
        clip=$(sed -n "s/^held_values: clip flags loaded set at \([0-9]*\) open edges$/, clip loads \1/p" "$log")
        # A run passes when the bench passed, the check scrambled, and the simulator exited 0
        if [ $code -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" \
                && grep -q '^held_values: scrambled$' "$log" && ! grep -q '^held_values: FAIL' "$log"; then
            verdict=PASS
            passed=$((passed + 1))
        else
            verdict=FAIL
            failed=$((failed + 1))
        fi
        printf "%-14s seed %-2s %s  %s%s\n" "$name" "$seed" "$verdict" "${summary#held_values: }" "$clip"
        if [ $verdict = FAIL ] && [ $control -eq 0 ]; then
            grep -v '^- ' "$log" | tail -n 8 | sed 's/^/    /'
        fi
    done
done

echo "held_values: $passed runs passed, $failed failed, log in $out"
if [ $control -eq 1 ]; then
    # The control must make the bench fail, and each of its failures must be the bench's own
    [ $failed -gt 0 ] || fail "the control passed every run: the bench did not see the held value read"
    for log in "$out"/*.log; do
        if ! grep -q '^held_values: scrambled$' "$log" || { ! grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; }; then
            fail "the control's run $log ended without the bench's verdict or the check's report"
        fi
    done
    echo "held_values: control, the bench failed $failed of $((passed + failed)) runs, as it must in runs whose lane 0 reads its held slot"
    exit 0
fi
[ $failed -eq 0 ] || fail "$failed runs"
echo "held_values: PASS"
