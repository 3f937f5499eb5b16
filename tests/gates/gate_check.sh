#!/bin/bash
# usage: gate_check.sh RTL_DIR RULES WORK_DIR TEST...
set -uo pipefail

rtl=$1
rules=$2
work=$3
shift 3
# the bench: tb/smc_tb.sv, or revision B's patched copy
bench=${GATE_TB:-tb/smc_tb.sv}

command -v verilator > /dev/null || { echo "gate-check: verilator not found"; exit 1; }
[ -f "$rules" ] || { echo "gate-check: no rules $rules"; exit 1; }
[ -f "$bench" ] || { echo "gate-check: no bench $bench"; exit 1; }
sources=$(ls "$rtl"/*.sv 2> /dev/null)
[ -n "$sources" ] || { echo "gate-check: no sources in $rtl"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# packages first
sources="$(echo "$sources" | grep '_pkg\.sv$') $(echo "$sources" | grep -v '_pkg\.sv$')"

build() {
    local dir=$1
    shift
    mkdir -p "$dir"
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module smc_gate_tb -j 4 -Mdir "$dir/obj" \
        "$rtl"/sim/fakeregfile_128x64.sv "$rtl"/sim/ICGx1_ASAP7_75t_R.sv "$@" "$rules" "$bench" tests/gates/gate_tb.sv \
        > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; echo "gate-check: build in $dir failed"; return 1; }
}

build "$work" $sources || exit 1

# a run passes with its bench's pass line, no failure and the probes' summary
status=0
run() {
    local name=$1 test=$2
    shift 2
    "$work/obj/Vsmc_gate_tb" +cases=tests/cases +test="$test" +period_ns=1.25 "$@" > "$work/$name.log" 2>&1
    summary=$(grep -a "^GATES $test:" "$work/$name.log")
    if grep -aqx 'BENCH PASS' "$work/$name.log" && ! grep -aq 'BENCH FAIL\|%Error' "$work/$name.log" && [ -n "$summary" ]; then
        echo "gate-check $name: pass, ${summary#GATES $test: }"
    else
        echo "gate-check $name: FAIL, $(grep -a -m 1 'BENCH FAIL\|%Error' "$work/$name.log" || echo "no pass line or summary")"
        status=1
    fi
}

for test in "$@"; do
    run "$test" "$test"
done

# Phases that the bench's own clocks never take, as the first rises of core_clk and mac_clk in ns: the MAC clock's
# first rises inside the core clock's high phase, and both clocks rising in one time step.
for phase in 0.625,1.98 0.625,0.9 0.625,0.625; do
    run "resets-$phase" resets +core_rise_ns=${phase%,*} +mac_rise_ns=${phase#*,}
done

# Each folder of bad gates holds faulty copies of RTL files and is named after the rule that must catch them. Its
# resets run passes only when that rule's assertion fails.
cases=$(ls -d tests/gates/bad/*/ 2> /dev/null)
[ -n "$cases" ] || { echo "gate-check bad gates: none under tests/gates/bad"; exit 1; }
for case in $cases; do
    rule=$(basename "$case")
    bad="$work/bad-$rule"
    copies=$(ls "$case"*.sv 2> /dev/null)
    strays=$(for copy in $copies; do [ -f "$rtl/$(basename "$copy")" ] || echo "$copy"; done)
    if [ -z "$copies" ] || [ -n "$strays" ]; then
        echo "gate-check bad $rule: FAIL, $case must hold only copies of files in $rtl" $strays
        status=1
        continue
    fi
    bad_sources=$(for source in $sources; do
        copy="$case$(basename "$source")"
        [ -f "$copy" ] && echo "$copy" || echo "$source"
    done)
    build "$bad" $bad_sources || { status=1; continue; }
    "$bad/obj/Vsmc_gate_tb" +cases=tests/cases +test=resets +period_ns=1.25 > "$bad/resets.log" 2>&1
    caught=$(grep -a -m 1 "%Error: .*Assertion failed in .*\.$rule\b" "$bad/resets.log")
    if [ -n "$caught" ]; then
        echo "gate-check bad $rule: pass, caught by ${caught#*%Error: }"
    else
        echo "gate-check bad $rule: FAIL, $rule did not fail: $(grep -a -m 1 'BENCH FAIL\|%Error\|BENCH PASS' "$bad/resets.log" || echo "no verdict")"
        status=1
    fi
done
exit $status
