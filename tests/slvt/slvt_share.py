#!/usr/bin/env python3
import json
import re
import sys

netlist, limit = sys.argv[1], float(sys.argv[2])
macros = set(json.load(open("design.json"))["macros"])
physical = ("TAPCELL", "FILLER", "DECAP")
declarations = ("input", "output", "inout", "wire", "assign", "supply0", "supply1")

text = re.sub(r"//[^\n]*|\(\*.*?\*\)", "", open(netlist).read())
modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S)
if len(modules) != 1:
    print(f"slvt: {len(modules)} modules in {netlist}, a flat netlist has one")
    sys.exit(1)

# the header ends at the first semicolon
counts = {}
for statement in modules[0][1].split(";")[1:]:
    words = statement.split()
    if not words or words[0] in declarations:
        continue
    cell = words[0]
    kind = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL|SRAM)", cell)
    if cell in macros or (kind and cell.startswith(physical)):
        continue
    if not kind or len(words) < 2 or "(" not in statement:
        print(f"slvt: unread statement '{' '.join(words)[:80]}'")
        sys.exit(1)
    counts[kind.group(1)] = counts.get(kind.group(1), 0) + 1

total = sum(counts.values())
slvt = counts.get("SL", 0)
if total == 0:
    print(f"slvt: no standard cell in {netlist}")
    sys.exit(1)
share = 100.0 * slvt / total
print("slvt: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items())))
print(f"slvt: {slvt} of {total} standard cells are SLVT, {share:.1f}% against a limit of {limit:g}%")
sys.exit(0 if share <= limit else 1)
