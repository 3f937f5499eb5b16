#!/usr/bin/env python3
import glob
import re
import sys

# copies of the RVT models stand in for the LVT and SLVT cells, since the kit ships RVT models only
stdcell, output = sys.argv[1], sys.argv[2]
files = sorted(glob.glob(f"{stdcell}/asap7sc7p5t_*.v")) + [f"{stdcell}/empty.v"]
if len(files) < 6:
    print(f"cell models: kit models not found in {stdcell}")
    sys.exit(1)

primitives = {}
modules = []
for path in files:
    text = open(path).read()
    for name, body in re.findall(r"^primitive\s+(\w+)(.*?^endprimitive)", text, re.S | re.M):
        primitives.setdefault(name, f"primitive {name}{body}\n")
    modules += re.findall(r"^module\s+(\w+_ASAP7_75t_R)\b(.*?^endmodule)", text, re.S | re.M)

# each flop output gets 10 ps, so that a flop whose clock passes more zero-delay cells never takes the new value
lines = ["`timescale 1ns/10ps"] + list(primitives.values())
for name, body in modules:
    if re.match(r"(DFF|SDF)", name):
        body, count = re.subn(r"\bbuf \((QN?),", r"buf #0.01 (\1,", body)
        if count != 1:
            print(f"cell models: no single output buffer in {name}")
            sys.exit(1)
    for flavour in ("R", "L", "SL"):
        lines.append(f"module {name[:-1]}{flavour}{body}\n")

open(output, "w").write("\n".join(lines))
print(f"cell models: {len(modules)} cells in 3 flavours, {len(primitives)} primitives, from {len(files)} kit files")
