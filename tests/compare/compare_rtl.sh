#!/bin/bash
# Runs the bench on two RTL trees and compares every output in every core cycle.
# usage: compare_rtl.sh REFERENCE_RTL_DIR CURRENT_RTL_DIR WORK_DIR TEST...
set -euo pipefail

reference=$1
current=$2
work=$3
shift 3

build() {
    local rtl=$1
    local folder=$2
    mkdir -p "$folder"
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module smc_tb -j 4 -Mdir "$folder" \
        "$rtl"/sim/fakeregfile_128x64.sv "$rtl"/sim/ICGx1_ASAP7_75t_R.sv "$rtl"/*.sv tb/smc_tb.sv \
        > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; exit 1; }
}

build "$reference" "$work/reference"
build "$current" "$work/current"

status=0
for test in "$@"; do
    for side in reference current; do
        "$work/$side/Vsmc_tb" +cases=tests/cases +test="$test" +period_ns=1.25 +trace > "$work/$side/$test.log" 2>&1 || true
        grep -a '^TRACE ' "$work/$side/$test.log" > "$work/$side/$test.trace" || true
    done
    lines=$(wc -l < "$work/reference/$test.trace")
    if [ "$lines" -lt 1000 ]; then
        echo "compare $test: only $lines traced cycles"
        status=1
    elif cmp -s "$work/reference/$test.trace" "$work/current/$test.trace"; then
        echo "compare $test: $lines cycles equal"
    else
        echo "compare $test: outputs differ"
        diff "$work/reference/$test.trace" "$work/current/$test.trace" | head -6 || true
        status=1
    fi
done
exit $status
