#!/bin/bash
set -uo pipefail

rtl=$1
work=$2
leave_out=${3:-}

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || { echo "xcheck: $tool not found"; exit 1; }
done
# Icarus reads a package only ahead of the files that import it
sources=$({ ls "$rtl"/*_pkg.sv; ls "$rtl"/*.sv | grep -v '_pkg\.sv$'; ls "$rtl"/sim/*.sv; } 2> /dev/null)
[ -n "$sources" ] || { echo "xcheck: no sources in $rtl"; exit 1; }

# Icarus reads no concurrent assertion, so files that hold only assertions are named and left out.
for name in $leave_out; do
    [ -f "$rtl/$name" ] || { echo "xcheck: $rtl/$name is not there to leave out"; exit 1; }
    sources=$(echo "$sources" | grep -v "/$name\$")
    echo "xcheck: $name left out, assertions only"
done

iverilog -V 2>&1 | head -1
rm -rf "$work"
mkdir -p "$work"
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb $sources tests/xcheck/xcheck_tb.sv > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -v "sorry: constant selects" "$work/build.log" | tail -20
    echo "xcheck: build failed"
    exit 1
fi

# the pass line must be the last line of its run
status=0
for test in idle traffic; do
    timeout 600 vvp -n "$work/xcheck.vvp" +test=$test +dump="$work/$test.vcd" > "$work/$test.log" 2>&1
    code=$?
    grep -a "^XCHECK" "$work/$test.log" | grep -v "^XCHECK response"
    if [ $code -ne 0 ] || [ "$(grep -a . "$work/$test.log" | grep -v 'finish called' | tail -1)" != "XCHECK PASS $test" ]; then
        echo "xcheck $test: FAIL (exit $code, log $work/$test.log)"
        status=1
    elif ! python3 tests/xcheck/gates_open.py "$work/$test.vcd"; then
        echo "xcheck $test: FAIL (clock gates in reset)"
        status=1
    else
        echo "xcheck $test: pass"
    fi
done
exit $status
