#!/usr/bin/env python3
"""Maps the ECO's new gates again for area, as one block between the database's nets and the nets that the edits
hand back to it, and proves the result equal before it replaces them.

The cone step (flow/eco_cones.py) copies gates from revision B's synthesis, which ABC maps for delay across the
whole design. On route 9 that copy was 320 gates, and with the 25 new flops and the repair rounds' cells the change
would not have kept to the specification's 300 instances added, resized or moved. Here the gates become a module
whose inputs are the database pins, ports, constants and new flop outputs that they read, and whose outputs are the
new nets that a rewired pin or a new flop's input takes. Yosys gives the cells their Liberty functions, ABC maps the
module for area with the flow's cells (two rounds of choice computation and area-oriented mapping, with don't-care
optimization between them), and a SAT miter over every output must prove the two modules equal, or the step fails. The flop,
rewire and removal lines pass through; an output that the mapping joins to an input or to another output takes that
net in their references.

usage: eco_resynth.py --edits IN --out OUT --work DIR --liberty LIB... [--dont-use PATTERN...]
"""

import argparse
import gzip
import os
import re
import subprocess
import sys


def fail(message):
    sys.exit(f"eco_resynth: {message}")


def split_list(text):
    """Top-level elements of a Tcl list written with braces, each without its outer braces."""
    items = []
    depth = 0
    start = None
    index = 0
    while index < len(text):
        char = text[index]
        if char == '\\':
            index += 2
            continue
        if char == '{':
            if depth == 0:
                start = index + 1
            depth += 1
        elif char == '}':
            depth -= 1
            if depth == 0:
                items.append(text[start:index])
            elif depth < 0:
                fail(f"unbalanced braces in: {text[:120]}")
        elif depth == 0 and not char.isspace():
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[index:end])
            index = end
            continue
        index += 1
    if depth != 0:
        fail(f"unbalanced braces in: {text[:120]}")
    return items


def brace(item):
    return '{' + item + '}'


def reference_text(reference):
    return brace(' '.join(brace(part) for part in reference))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edits', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--dont-use', nargs='*', default=[])
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    lines = [line for line in open(arguments.edits).read().splitlines() if line.strip()]
    cells = []
    others = []
    first_cell = None
    for number, line in enumerate(lines):
        parts = split_list(line)
        if parts[0] == 'cell':
            if first_cell is None:
                first_cell = len(others)
            pins = [(pin_ref[0], tuple(split_list(pin_ref[1])))
                    for pin_ref in (split_list(item) for item in split_list(parts[3]))]
            cells.append((parts[1], parts[2], pins))
        elif parts[0] in ('flop', 'connect', 'remove'):
            others.append(parts)
        else:
            fail(f"line {number + 1}: unknown edit {parts[0]}")
    if not cells:
        fail("no new gate in the edits")

    # the block's outputs: new nets driven by a new gate and read by a rewired pin or a new flop
    driven = {}
    for name, master, pins in cells:
        for pin, reference in pins:
            if pin == 'Y':
                if reference[0] != 'net':
                    fail(f"{name}/Y drives {reference}, not a new net")
                driven[reference[1]] = name
    outputs_of_flops_and_rewires = set()
    for parts in others:
        if parts[0] == 'flop':
            for pin, reference in ((p[0], tuple(split_list(p[1]))) for p in (split_list(i) for i in split_list(parts[4]))):
                if pin != 'QN' and reference[0] == 'net' and reference[1] in driven:
                    outputs_of_flops_and_rewires.add(reference[1])
        elif parts[0] == 'connect':
            reference = tuple(split_list(parts[3]))
            if reference[0] == 'net' and reference[1] in driven:
                outputs_of_flops_and_rewires.add(reference[1])
    outputs = sorted(outputs_of_flops_and_rewires, key=int)
    if not outputs:
        fail("no new gate output is read by a rewired pin or a new flop")

    # the block's inputs: every other reference that a gate reads
    inputs = {}
    input_of = {}

    def wire(reference):
        if reference[0] == 'net' and reference[1] in driven:
            return f"n{reference[1]}"
        if reference[0] == 'const':
            return "1'b1" if reference[1] == '1' else "1'b0"
        if reference not in input_of:
            input_of[reference] = f"i{len(inputs)}"
            inputs[input_of[reference]] = reference
        return input_of[reference]

    masters = set()
    body = []
    for name, master, pins in cells:
        masters.add(master)
        connections = ', '.join(f".{pin}({wire(reference)})" for pin, reference in pins)
        body.append(f"  {master} g_{len(body)} ({connections});")
    gold = os.path.join(arguments.work, 'gold.v')
    with open(gold, 'w') as handle:
        handle.write('module patch (' + ', '.join(list(inputs) + [f"o{net}" for net in outputs]) + ');\n')
        for port in inputs:
            handle.write(f"  input {port};\n")
        for net in outputs:
            handle.write(f"  output o{net};\n")
        for net in sorted(driven, key=int):
            handle.write(f"  wire n{net};\n")
        handle.write('\n'.join(body) + '\n')
        for net in outputs:
            handle.write(f"  assign o{net} = n{net};\n")
        handle.write('endmodule\n')

    # Liberty functions of the combinational libraries that hold the gates' cells
    libraries = []
    for library in arguments.liberty:
        base = os.path.basename(library)
        if 'SEQ' in base or 'fakeram' in base or 'fakeregfile' in base:
            continue
        plain = os.path.join(arguments.work, base[:-3] if base.endswith('.gz') else base)
        opener = gzip.open if library.endswith('.gz') else open
        with opener(library, 'rt') as source, open(plain, 'w') as target:
            target.write(source.read())
        libraries.append(plain)
    known = set()
    for library in libraries:
        known.update(re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', open(library).read(), re.M))
    missing = sorted(masters - known)
    if missing:
        fail(f"cells with no combinational Liberty given: {' '.join(missing)}")

    reads = ''.join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    liberty_args = ' '.join(f"-liberty {library}" for library in libraries)
    dont_use = ' '.join(f"-dont_use {pattern}" for pattern in arguments.dont_use)
    mapped = os.path.join(arguments.work, 'mapped.v')
    script = os.path.join(arguments.work, 'resynth.ys')
    abc_script = ('+strash;ifraig;dc2;strash;&get,-n;&dch,-f;&nf,-a,-R,1000;&put;mfs2;'
                  'strash;&get,-n;&dch,-f;&nf,-a,-R,1000;&put')
    with open(script, 'w') as handle:
        handle.write(reads + f"read_verilog {gold}\nhierarchy -top patch\nflatten\nopt -purge\n"
                     f"abc -script {abc_script} {liberty_args} {dont_use}\nopt_clean -purge\n"
                     f"stat\nwrite_verilog -noattr -noexpr {mapped}\n")
    result = subprocess.run(['yosys', '-q', '-l', os.path.join(arguments.work, 'resynth.log'), script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(mapped):
        fail(f"yosys mapping failed: {result.stderr.strip()[-400:]}")

    # the two blocks equal at every output, by SAT over all inputs
    proof = os.path.join(arguments.work, 'proof.ys')
    with open(proof, 'w') as handle:
        handle.write(reads + f"read_verilog {gold}\nrename patch gold\nread_verilog {mapped}\nrename patch gate\n"
                     "flatten\nopt_clean\nmiter -equiv -flatten -make_assert gold gate miter\nhierarchy -top miter\n"
                     "sat -verify -prove-asserts -set-init-zero miter\n")
    result = subprocess.run(['yosys', '-q', '-l', os.path.join(arguments.work, 'proof.log'), proof],
                            capture_output=True, text=True)
    proof_log = open(os.path.join(arguments.work, 'proof.log')).read()
    if result.returncode != 0 or 'SAT proof finished - no model found: SUCCESS!' not in proof_log:
        fail("the mapped block is not proved equal to the cone step's gates (see proof.log)")

    # the mapped block back into edits: its cells, with new net numbers for its inner wires
    text = open(mapped).read()
    module = re.search(r'module patch\s*\(.*?\);(.*?)endmodule', text, re.S)
    if not module:
        fail("no module patch in the mapped netlist")
    text = module.group(1)
    next_net = max(int(net) for net in driven) + 1
    for parts in others:
        for number in re.findall(r'\{net\} \{(\d+)\}', ' '.join(parts)):
            next_net = max(next_net, int(number) + 1)
    net_of_wire = {f"o{net}": ('net', net) for net in outputs}
    aliases = {}
    for target, source in re.findall(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', text):
        aliases[target] = source
    new_cells = []
    for master, name, connections in re.findall(r'\n\s*(\w+)\s+(\S+)\s*\((.*?)\);', text, re.S):
        if master in ('input', 'output', 'wire', 'assign'):
            continue
        if master not in known:
            fail(f"the mapped netlist holds {master}, which no combinational Liberty given defines")
        pins = re.findall(r'\.(\w+)\(([^()]*)\)', connections)
        new_cells.append((master, [(pin, wire_name.strip()) for pin, wire_name in pins]))

    def reference_of(wire_name, seen=()):
        if wire_name in ("1'b0", "1'h0"):
            return ('const', '0')
        if wire_name in ("1'b1", "1'h1"):
            return ('const', '1')
        if wire_name in inputs:
            return inputs[wire_name]
        if wire_name in net_of_wire:
            return net_of_wire[wire_name]
        if wire_name in aliases and wire_name not in seen:
            return reference_of(aliases[wire_name], seen + (wire_name,))
        new_net = ('net', str(reference_of.counter))
        reference_of.counter += 1
        net_of_wire[wire_name] = new_net
        return new_net
    reference_of.counter = next_net

    # each output is driven by a mapped cell, or else is an alias of an input, a constant or another output
    drivers = {wire_name for _, pins in new_cells for pin, wire_name in pins if pin == 'Y'}
    replaced = {}
    for net in outputs:
        port = f"o{net}"
        if port in drivers:
            continue
        source = aliases.get(port)
        if source is None:
            fail(f"output o{net} has no driver in the mapped netlist")
        if source in drivers and source not in net_of_wire:
            # the output's own net is taken by the cell that drives the aliased wire
            net_of_wire[source] = ('net', net)
            continue
        replaced[('net', net)] = reference_of(source)

    cell_lines = []
    for index, (master, pins) in enumerate(new_cells):
        refs = ' '.join(brace(brace(pin) + ' ' + reference_text(reference_of(wire_name))) for pin, wire_name in pins)
        cell_lines.append(f"{{cell}} {{eco_{index}}} {{{master}}} {{{refs}}}")

    def rewrite(parts):
        line = ' '.join(brace(part) for part in parts)
        for (kind, net), reference in replaced.items():
            line = line.replace(f"{{{{net}} {{{net}}}}}", reference_text(reference))
        return line

    out_lines = [rewrite(parts) for parts in others]
    out_lines[first_cell:first_cell] = cell_lines
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(out_lines) + '\n')
    print(f"eco_resynth: {len(cells)} gates from the cone step, {len(new_cells)} after mapping for area, "
          f"{len(inputs)} inputs, {len(outputs)} outputs, {len(replaced)} outputs joined to other nets; "
          f"proved equal")


if __name__ == '__main__':
    main()
