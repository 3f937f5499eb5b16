#!/usr/bin/env python3
import re
import sys

netlist, logs = sys.argv[1], sys.argv[2:]
declarations = ("input", "output", "inout", "wire", "assign", "supply0", "supply1")

text = re.sub(r"//[^\n]*|\(\*.*?\*\)", "", open(netlist).read())
modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S)
if len(modules) != 1:
    print(f"gate cells: {len(modules)} modules in {netlist}, a flat netlist has one")
    sys.exit(1)

# gate cells by instance, the header ending at the first semicolon
gates = {}
for statement in modules[0][1].split(";")[1:]:
    words = statement.split()
    if not words or words[0] in declarations:
        continue
    if len(words) < 2 or "(" not in statement:
        print(f"gate cells: unread statement '{' '.join(words)[:80]}'")
        sys.exit(1)
    if words[0].startswith("ICG"):
        gates[words[1].lstrip("\\")] = words[0]
if not gates:
    print(f"gate cells: no clock gate cell in {netlist}")
    sys.exit(1)

# a cell counts as watched when every run lists it
watched = None
for log in logs:
    listed = {line.split(None, 2)[2].strip() for line in open(log, errors="replace") if line.startswith("GATE CELL ")}
    watched = listed if watched is None else watched & listed
if not watched:
    print(f"gate cells: no watched cell listed in {', '.join(logs)}")
    sys.exit(1)

status = 0
for master in sorted(set(gates.values())):
    names = [name for name, cell in gates.items() if cell == master]
    seen = [name for name in names if name in watched]
    print(f"gate cells: {master} {len(names)}, {len(seen)} watched")
    for name in sorted(set(names) - set(seen))[:5]:
        print(f"gate cells: {name} ({master}) is not watched")
    status |= len(seen) != len(names)
for name in sorted(watched - gates.keys())[:5]:
    print(f"gate cells: watched {name} is no gate cell of {netlist}")
    status = 1
print(f"gate cells: {len(gates)} in {netlist}, {len(watched & gates.keys())} watched")
sys.exit(status)
