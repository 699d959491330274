#!/usr/bin/env bash
# Netlist reset simulation

set -u
cd "$(dirname "$0")/.."

usage() {
    echo "usage: tools/netlist_reset_sim.sh [NETLIST]"
    echo "  NETLIST      default \$NETLIST or \$FLOW_WORK/results/asap7/snohomish_brd/base/3_place.v"
    echo "  SIM_TIMEOUT  seconds before the simulation is stopped as failed (600)"
    exit 2
}
case "${1:-}" in
    -h|--help) usage ;;
    -*) usage ;;
esac

fail() {
    echo "netlist_reset_sim: FAIL, $*"
    exit 1
}

results=${FLOW_WORK:-build/flow}/results/asap7/snohomish_brd/base
netlist=${1:-${NETLIST:-$results/3_place.v}}
time_limit=${SIM_TIMEOUT:-600}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
memories=(tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v)
out=build/reset_sim
log=$out/$(basename "$netlist" .v).log
mkdir -p "$out/cells"

# Check the simulator and the inputs
command -v poppy > /dev/null || fail "the simulator (poppy) is not installed"
[ -f "$netlist" ] || fail "netlist $netlist is missing"
for path in "${memories[@]}" tb/netlist_reset_tb.sv design.json "$cells/empty.v"; do
    [ -f "$path" ] || fail "$path is missing"
done
kit_models=("$cells"/asap7sc7p5t_*_RVT_TT_*.v)
[ ${#kit_models[@]} -eq 5 ] && [ -f "${kit_models[0]}" ] || fail "the platform's cell models are missing from $cells"
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') ||
    fail "no clock period in design.json"
echo "netlist_reset_sim: netlist $netlist, clk period $period_ns ns"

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
echo "netlist_reset_sim: ${#models[@]} cell model files for the R, L and SL cells"

# Reset the netlist from an unknown start and read registers
# Four-state and without the cells' timing, so every flop and memory word
# starts unknown and only the resets can make the outputs known.
echo "netlist_reset_sim: simulating, log $log"
start=$(date +%s.%N)
timeout "$time_limit" poppy sim "${models[@]}" "${memories[@]}" "$netlist" tb/netlist_reset_tb.sv \
    --top netlist_reset_tb --timescale 1ns/1ps -nospecify --threads 4 "+period_ns=$period_ns" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
seconds=$(echo "$(date +%s.%N) - $start" | bc)
printf "netlist_reset_sim: simulation took %.1f s\n" "$seconds"

# Judge the run
if [ "$status" -eq 124 ]; then
    fail "time-out after $time_limit s"
fi
if [ "$status" -ne 0 ]; then
    fail "the simulator exited with $status"
fi
if grep -q 'FAIL\|ERROR\|UNKNOWN' "$log" || ! grep -q '^reset: PASS' "$log"; then
    fail "no pass verdict in $log"
fi
echo "netlist_reset_sim: PASS, $netlist comes out of reset with every control output known"
