#!/usr/bin/env bash
# Tool installation and presence check
set -euo pipefail

# Install the Debian packages that the scripts call
packages="make python3 tcl patch git"
missing=""
for package in $packages; do
    if ! dpkg -s "$package" >/dev/null 2>&1; then
        missing="$missing $package"
    fi
done
if [ -n "$missing" ]; then
    echo "install: apt-get install$missing"
    apt-get update -q
    apt-get install -y -q $missing
fi

# Check the tools that come with the machine
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys klayout; do
    if command -v "$tool" >/dev/null 2>&1; then
        echo "install: found $tool"
    else
        echo "install: MISSING $tool"
        status=1
    fi
done
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
if [ ! -d "$flow_home/platforms/asap7" ]; then
    echo "install: MISSING the asap7 platform under FLOW_HOME"
    status=1
fi
exit $status
