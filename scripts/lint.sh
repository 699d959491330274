#!/usr/bin/env bash
# RTL lint
set -u
cd "$(dirname "$0")/.."

lint_dir=build/lint
mkdir -p "$lint_dir"

# Check the tool and the sources
if ! command -v verilator > /dev/null; then
    echo "lint: FAIL, verilator is not installed"
    exit 1
fi
missing=0
for path in $(grep -v -e '^\s*$' -e '^\s*//' -e '^\s*#' rtl/files.f) tb/models/*.v; do
    if [ ! -f "$path" ]; then
        echo "lint: missing $path"
        missing=$((missing + 1))
    fi
done
if [ "$missing" -ne 0 ]; then
    echo "lint: FAIL, $missing source files missing"
    exit 1
fi

# Write the waivers
# The clock-gate model latches its enable by design, and the scan inputs stay open until
# the layout stitches the chains.
waivers="$lint_dir/waivers.vlt"
cat > "$waivers" << 'EOF'
`verilator_config
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_L.v"
lint_off -rule LATCH -file "*tb/models/ICGx8DC_ASAP7_75t_L.v"
lint_off -rule UNUSEDSIGNAL -file "*rtl/snohomish_brd.sv" -match "*scan_in*"
EOF

# Lint every lane count
failed=0
for lanes in 1 2 3; do
    log="$lint_dir/lanes_$lanes.log"
    echo "lint: NUM_LANES=$lanes"
    verilator --lint-only -Wall -Wno-fatal --top-module snohomish_brd -GNUM_LANES=$lanes \
        "$waivers" -f rtl/files.f tb/models/*.v > "$log" 2>&1
    status=$?
    errors=$(grep '^%Error' "$log" | grep -cv 'Exiting due to')
    warnings=$(grep -c '^%Warning' "$log")
    grep -o '^%\(Error\|Warning\)[^ ]* [^:]*' "$log" | sort | uniq -c | sed 's/^/lint:   /'
    echo "lint: NUM_LANES=$lanes, $errors errors, $warnings warnings, exit $status, log $log"
    if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ]; then
        failed=1
    fi
done

# Report the outcome
if [ "$failed" -ne 0 ]; then
    echo "lint: FAIL"
    exit 1
fi
echo "lint: PASS"
