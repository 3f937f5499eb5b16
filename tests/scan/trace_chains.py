#!/usr/bin/env python3
import re
import sys

# chains are traced back from each scan_out through buffers and inverters to scan_in
netlist, output = sys.argv[1], sys.argv[2]
chains = 16
outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
declarations = ("input", "output", "inout", "wire", "supply0", "supply1")

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text

text = re.sub(r"//[^\n]*|\(\*.*?\*\)", "", open(netlist).read())
modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S)
if len(modules) != 1:
    print(f"scan trace: {len(modules)} modules in {netlist}, a flat netlist has one")
    sys.exit(1)

cells = {}
driver = {}
for statement in modules[0][1].split(";")[1:]:
    words = statement.split()
    if not words or words[0] in declarations:
        continue
    if words[0] == "assign":
        match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+?)\s*", statement.strip(), re.S)
        if not match:
            print(f"scan trace: unread assignment '{statement.strip()[:80]}'")
            sys.exit(1)
        driver[net_name(match.group(1))] = ("assign", "", net_name(match.group(2)))
        continue
    match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", statement.strip(), re.S)
    if not match:
        print(f"scan trace: unread statement '{statement.strip()[:80]}'")
        sys.exit(1)
    cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
    pins = dict((pin, net_name(net)) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^(){}]*?)\s*\)", body))
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = (cell, name, pin)

scan_flops = [name for name, (cell, pins) in cells.items() if cell.startswith("SDFH")]
on_chain = set()
lines = []
for chain in range(chains):
    net = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    while net != f"scan_in[{chain}]":
        cell, name, pin = driver.get(net, ("", "", ""))
        if cell == "assign":
            net = pin
        elif re.match(r"(BUF|HB)", cell):
            net = cells[name][1].get("A", "")
        elif cell.startswith("INV"):
            net = cells[name][1].get("A", "")
            inversions += 1
        elif cell.startswith("SDFH") and pin == "QN" and name not in on_chain:
            on_chain.add(name)
            net = cells[name][1].get("SI", "")
            length += 1
            inversions += 1
        else:
            print(f"scan trace: chain {chain} after {length} flops reaches net '{net}' driven by "
                  f"{cell or 'nothing'} {name} {pin}")
            sys.exit(1)
    lines.append(f"{length} {inversions % 2}")
    print(f"scan trace: chain {chain} has {length} flops, {inversions} inversions")

others = [name for name, (cell, pins) in cells.items() if re.match(r"(DFF|SDF|DHL|DLL)", cell) and name not in on_chain]
print(f"scan trace: {len(on_chain)} of {len(scan_flops)} scan flops on the chains, {len(others)} flops off them")
for name in others[:5]:
    print(f"scan trace: off the chains {cells[name][0]} {name}")
open(output, "w").write("\n".join(lines) + "\n")
