#!/bin/bash
# usage: gate_check.sh RTL_DIR RULES WORK_DIR TEST...
set -uo pipefail

rtl=$1
rules=$2
work=$3
shift 3

command -v verilator > /dev/null || { echo "gate-check: verilator not found"; exit 1; }
[ -f "$rules" ] || { echo "gate-check: no rules $rules"; exit 1; }
sources=$(ls "$rtl"/*.sv 2> /dev/null)
[ -n "$sources" ] || { echo "gate-check: no sources in $rtl"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# packages first
sources="$(echo "$sources" | grep '_pkg\.sv$') $(echo "$sources" | grep -v '_pkg\.sv$')"
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module smc_gate_tb -j 4 -Mdir "$work/obj" \
    "$rtl"/sim/fakeregfile_128x64.sv "$rtl"/sim/ICGx1_ASAP7_75t_R.sv $sources "$rules" tb/smc_tb.sv tests/gates/gate_tb.sv \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "gate-check: build failed"; exit 1; }

# a run passes with its bench's pass line, no failure and the probes' summary
status=0
for test in "$@"; do
    "$work/obj/Vsmc_gate_tb" +cases=tests/cases +test="$test" +period_ns=1.25 > "$work/$test.log" 2>&1
    summary=$(grep -a "^GATES $test:" "$work/$test.log")
    if grep -aqx 'BENCH PASS' "$work/$test.log" && ! grep -aq 'BENCH FAIL\|%Error' "$work/$test.log" && [ -n "$summary" ]; then
        echo "gate-check $test: pass, ${summary#GATES $test: }"
    else
        echo "gate-check $test: FAIL, $(grep -a -m 1 'BENCH FAIL\|%Error' "$work/$test.log" || echo "no pass line or summary")"
        status=1
    fi
done
exit $status
