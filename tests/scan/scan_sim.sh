#!/bin/bash
set -uo pipefail

netlist=$1
work=$2

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || { echo "scan-sim: $tool not found"; exit 1; }
done
[ -f "$netlist" ] || { echo "scan-sim: no netlist $netlist"; exit 1; }
[ -d "${FLOW_HOME:-}/platforms/asap7/verilog/stdcell" ] || { echo "scan-sim: no kit models under FLOW_HOME"; exit 1; }

iverilog -V 2>&1 | head -1
rm -rf "$work"
mkdir -p "$work"
python3 tests/scan/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v" || exit 1
python3 tests/scan/trace_chains.py "$netlist" "$work/chains.txt" || exit 1

# the kit models draw a warning on each edge-sensitive ifnone path, which only the timing checks use
iverilog -g2012 -o "$work/scan.vvp" -s scan_tb tests/scan/scan_tb.sv "$work/cells.v" rtl/sim/fakeregfile_128x64.sv \
    "$netlist" > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -v "sorry: ifnone" "$work/build.log" | tail -20
    echo "scan-sim: build failed"
    exit 1
fi

timeout 1800 vvp -n "$work/scan.vvp" +chains="$work/chains.txt" > "$work/scan.log" 2>&1
code=$?
grep -a "^SCAN" "$work/scan.log"
if [ $code -ne 0 ] || [ "$(grep -a . "$work/scan.log" | grep -v 'finish called' | tail -1)" != "SCAN PASS" ]; then
    echo "scan-sim: FAIL (exit $code, log $work/scan.log)"
    exit 1
fi
echo "scan-sim: pass on $netlist"
