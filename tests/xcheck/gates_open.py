#!/usr/bin/env python3
import sys

# smc_clock_gate instances are the scopes that hold clk, reset and gated_clk
path = sys.argv[1]
scope = []
codes = {}
gates = {}
values = {}
time = 0
ended = False
lines = open(path).read().split("\n")
index = 0

while index < len(lines) and "$enddefinitions" not in lines[index]:
    words = lines[index].split()
    if words[:1] == ["$scope"]:
        scope.append(words[2])
    elif words[:1] == ["$upscope"]:
        scope.pop()
    elif words[:1] == ["$var"]:
        codes.setdefault(words[3], []).append((".".join(scope), words[4]))
    index += 1

for code, names in codes.items():
    for name, signal in names:
        if signal in ("clk", "reset", "gated_clk"):
            gates.setdefault(name, {})[signal] = code
gates = {name: pins for name, pins in gates.items() if len(pins) == 3}
if not gates or index == len(lines):
    print(f"xcheck gates: no clock gate found in {path}")
    sys.exit(1)

# at each rising clk with reset high since the falling edge before it, gated_clk must rise
reset_at_fall = {name: "x" for name in gates}
checked = {name: 0 for name in gates}
failures = []

def step(changed):
    for name, pins in gates.items():
        if pins["clk"] not in changed:
            continue
        clock = values.get(pins["clk"], "x")
        reset = values.get(pins["reset"], "x")
        if clock == "0":
            reset_at_fall[name] = reset
        elif clock == "1" and reset_at_fall[name] == "1" and reset == "1":
            checked[name] += 1
            if values.get(pins["gated_clk"], "x") != "1":
                failures.append(f"{name} closed at {time} ps with reset high")

changed = set()
for line in lines[index + 1:]:
    line = line.strip()
    if not line or line.startswith(("$dumpvars", "$dumpall", "$comment")) or line == "$end":
        continue
    if line.startswith("$dumpoff"):
        ended = True
        break
    if line.startswith("#"):
        step(changed)
        changed = set()
        time = int(line[1:])
    elif line[0] in "01xzXZ":
        values[line[1:]] = line[0].lower()
        changed.add(line[1:])
    elif line[0] in "bBrR":
        value, code = line.split()
        values[code] = value[1:].lower()
        changed.add(code)
    else:
        print(f"xcheck gates: unread line '{line}'")
        sys.exit(1)
step(changed)

unchecked = [name for name, count in checked.items() if count == 0]
print(f"xcheck gates: {len(gates)} clock gates, {sum(checked.values())} rising edges in reset checked, "
      f"{len(failures)} closed, {len(unchecked)} never in reset")
for text in failures[:5] + [f"{name} never in reset" for name in unchecked[:5]]:
    print(f"xcheck gates: {text}")
sys.exit(0 if ended and not failures and not unchecked else 1)
