#!/bin/bash
# usage: gate_netlist.sh NETLIST RULES WORK_DIR TEST...
set -uo pipefail

netlist=$1
rules=$2
work=$3
shift 3
# the bench: tb/smc_tb.sv, or revision B's patched copy
bench=${GATE_TB:-tb/smc_tb.sv}

for tool in verilator python3; do
    command -v $tool > /dev/null || { echo "gate-check netlist: $tool not found"; exit 1; }
done
[ -f "$netlist" ] || { echo "gate-check netlist: no netlist $netlist"; exit 1; }
[ -f "$rules" ] || { echo "gate-check netlist: no rules $rules"; exit 1; }
[ -f "$bench" ] || { echo "gate-check netlist: no bench $bench"; exit 1; }
[ -d "${FLOW_HOME:-}/platforms/asap7/verilog/stdcell" ] || { echo "gate-check netlist: no kit models under FLOW_HOME"; exit 1; }
[ $# -gt 0 ] || { echo "gate-check netlist: no test named"; exit 1; }

rm -rf "$work"
mkdir -p "$work"

# The kit's models keep every cell an instance, so the rules and probes bind into the netlist's own gate cells. The
# flop output delay that the Icarus scan run needs is taken out, because Verilator settles the clock tree ahead of
# every flop and the bench requires outputs to change at the clock edge.
python3 tests/scan/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/kit_cells.v" || exit 1
sed 's/\bbuf #0\.01 (/buf (/' "$work/kit_cells.v" > "$work/cells.v"
if grep -q '#0\.01' "$work/cells.v"; then
    echo "gate-check netlist: a flop delay is left in $work/cells.v"
    exit 1
fi

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module smc_gate_tb -j 4 -Mdir "$work/obj" \
    "$work/cells.v" rtl/sim/fakeregfile_128x64.sv "$netlist" "$rules" "$bench" tests/gates/gate_tb.sv \
    > "$work/build.log" 2>&1 || { grep -m 5 '%Error' "$work/build.log"; echo "gate-check netlist: build failed"; exit 1; }

# the same verdict as on the RTL, and each run lists the cells that it watched
status=0
logs=()
for test in "$@"; do
    "$work/obj/Vsmc_gate_tb" +cases=tests/cases +test="$test" +period_ns=1.25 +gate_cells > "$work/$test.log" 2>&1
    summary=$(grep -a "^GATES $test:" "$work/$test.log")
    if grep -aqx 'BENCH PASS' "$work/$test.log" && ! grep -aq 'BENCH FAIL\|%Error' "$work/$test.log" && [ -n "$summary" ]; then
        echo "gate-check netlist $test: pass, ${summary#GATES $test: }"
    else
        echo "gate-check netlist $test: FAIL, $(grep -a -m 1 'BENCH FAIL\|%Error' "$work/$test.log" || echo "no pass line or summary")"
        status=1
    fi
    logs+=("$work/$test.log")
done

python3 tests/gates/gate_cells.py "$netlist" "${logs[@]}" || status=1
exit $status
