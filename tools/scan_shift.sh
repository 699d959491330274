#!/usr/bin/env bash
# Scan shift check

set -u
cd "$(dirname "$0")/.."

usage() {
    echo "usage: tools/scan_shift.sh [NETLIST [CHAIN_TABLE]]"
    echo "  NETLIST      default \$NETLIST or \$FLOW_WORK/results/asap7/snohomish_brd/base/3_place.v"
    echo "  CHAIN_TABLE  default \$SCAN_CHAINS or scan_chains.txt beside the netlist"
    echo "  SIM_TIMEOUT  seconds before the simulation is stopped as failed (600)"
    exit 2
}
case "${1:-}" in
    -h|--help) usage ;;
    -*) usage ;;
esac

fail() {
    echo "scan_shift: FAIL, $*"
    exit 1
}

results=${FLOW_WORK:-build/flow}/results/asap7/snohomish_brd/base
netlist=${1:-${NETLIST:-$results/3_place.v}}
chains=${2:-${SCAN_CHAINS:-$(dirname "$netlist")/scan_chains.txt}}
time_limit=${SIM_TIMEOUT:-600}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
memories=(tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v)
out=build/scan_sim
log=$out/$(basename "$netlist" .v).log
mkdir -p "$out/cells"

# Check the simulator and the inputs
command -v poppy > /dev/null || fail "the simulator (poppy) is not installed"
[ -f "$netlist" ] || fail "netlist $netlist is missing"
[ -f "$chains" ] || fail "chain table $chains is missing"
for path in "${memories[@]}" tb/scan_shift_tb.sv "$cells/empty.v"; do
    [ -f "$path" ] || fail "$path is missing"
done
kit_models=("$cells"/asap7sc7p5t_*_RVT_TT_*.v)
[ ${#kit_models[@]} -eq 5 ] && [ -f "${kit_models[0]}" ] || fail "the platform's cell models are missing from $cells"
echo "scan_shift: netlist $netlist"
echo "scan_shift: chain table $chains"

# Copy the kit's RVT cell models for the LVT and SLVT cells
# The platform has models for RVT only. The other flavours differ in timing,
# not in function, so renamed copies serve. The copies stay under build/.
models=("${kit_models[@]}" "$cells/empty.v")
for flavour in L SL; do
    for source in "${kit_models[@]}" "$cells/empty.v"; do
        copy=$out/cells/$(basename "$source" .v | sed "s/_RVT_/_${flavour}VT_/; s/^empty$/empty_${flavour}VT/").v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$source" > "$copy" || fail "cannot write $copy"
        models+=("$copy")
    done
done
echo "scan_shift: ${#models[@]} cell model files for the R, L and SL cells"

# Shift every chain from an unknown start
# The run is four-state and ignores the cells' timing. The simulator keeps the
# old value at a flop whose clock passes more buffers than its predecessor's,
# which a routed netlist with a clock tree relies on.
echo "scan_shift: simulating, log $log"
start=$(date +%s.%N)
timeout "$time_limit" poppy sim "${models[@]}" "${memories[@]}" "$netlist" tb/scan_shift_tb.sv \
    --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads 4 "+chains=$chains" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
seconds=$(echo "$(date +%s.%N) - $start" | bc)
printf "scan_shift: simulation took %.1f s\n" "$seconds"

# Judge the run
if [ "$status" -eq 124 ]; then
    fail "time-out after $time_limit s"
fi
if [ "$status" -ne 0 ]; then
    fail "the simulator exited with $status"
fi
if grep -q 'FAIL' "$log" || ! grep -q '^scan: PASS' "$log"; then
    fail "no pass verdict in $log"
fi

# Check that the chains hold every scan flop of the netlist
in_netlist=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist")
in_table=$(awk '!/^#/ && NF { total += $3 } END { print total + 0 }' "$chains")
echo "scan_shift: $in_netlist scan flops in the netlist, $in_table in the chain table"
[ "$in_netlist" -eq "$in_table" ] || fail "the chain table does not account for every scan flop of the netlist"
echo "scan_shift: PASS, $(grep -c 'pattern out after' "$log") chains shift through $netlist"
