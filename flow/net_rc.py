"""Routed length by layer (from a DEF) and the resistance and Elmore delay from the driver to each load pin (from
a SPEF) of one net, to compare a net between two layouts.

    python3 flow/net_rc.py [--pin LOAD] NET PIN_CAP_PF LAYOUT_DIR [LAYOUT_DIR ...]

Each LAYOUT_DIR holds 6_final.def and 6_final.spef. Load pins take PIN_CAP_PF each, on top of the SPEF's
ground and coupling capacitance (coupling counted to ground). The three loads with the largest delay are printed,
and the load LOAD (instance:pin, as the SPEF names it without escapes) when given.
Exits with status 1 if the net is missing from either file or its parasitics do not form one tree from its
driver.
"""
import collections
import re
import sys


def fail(message):
    print(f"net_rc: {message}")
    sys.exit(1)


def def_nets_layers(path, nets):
    """Routed length by layer, in um, of each net named in nets, in one pass over the DEF."""
    wanted = set(nets)
    found = {}
    units = None
    lines = []
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            name = re.match(r"\s*- (\S+)", line)
            if name and current is None:
                current = name.group(1) if name.group(1) in wanted else ""
                lines = []
            if current:
                lines.append(line)
            if current is not None and line.rstrip().endswith(";"):
                if current:
                    found[current] = lines
                current = None
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    missing = wanted - set(found)
    if missing:
        fail(f"{path}: no net {sorted(missing)[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    result = {}
    for net, net_lines in found.items():
        length = collections.Counter()
        # a patch (RECT, offsets from the point before it) and a virtual point add no wire of their own
        text = re.sub(r"\b(?:RECT|VIRTUAL)\s*\([^)]*\)", " ", " ".join(net_lines))
        for segment in re.split(r"(?:ROUTED|NEW)\s+", text)[1:]:
            layer = segment.split()[0]
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", segment):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    length[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        result[net] = {layer: length[layer] / units for layer in sorted(length)}
    return result


def def_layers(path, net):
    return def_nets_layers(path, [net])[net]


def spef_tree(path, net, pin_cap):
    names = {}
    key = None
    section = None
    with open(path) as handle:
        for line in handle:
            mapped = re.match(r"(\*\d+)\s+(\S+)", line)
            if mapped and section is None and not line.startswith("*D_NET"):
                names[mapped.group(1)] = mapped.group(2)
                if mapped.group(2) == net:
                    key = mapped.group(1)
                continue
            if line.startswith("*D_NET"):
                if section is not None:
                    break
                if line.split()[1] in (key, net):
                    section = []
                continue
            if section is not None:
                if line.startswith("*END"):
                    break
                section.append(line.strip())
    if section is None:
        fail(f"{path}: no net {net}")

    def node(token):
        match = re.match(r"(\*\d+)(.*)", token)
        if match and match.group(1) in names:
            return (names[match.group(1)] + match.group(2)).replace("\\", "")
        return token.replace("\\", "")

    part = None
    loads, drivers = [], []
    cap = collections.Counter()
    edges = collections.defaultdict(list)
    for line in section:
        if line in ("*CONN", "*CAP", "*RES"):
            part = line
            continue
        fields = line.split()
        if not fields:
            continue
        if part == "*CONN":
            (drivers if fields[2] == "O" else loads).append(node(fields[1]))
        elif part == "*CAP":
            cap[node(fields[1])] += float(fields[-1])
        elif part == "*RES":
            a, b, ohms = node(fields[1]), node(fields[2]), float(fields[3])
            edges[a].append((b, ohms))
            edges[b].append((a, ohms))
    if len(drivers) != 1 or not loads:
        fail(f"{path}: {net} has {len(drivers)} drivers and {len(loads)} loads")
    for load in loads:
        cap[load] += pin_cap
    root = drivers[0]
    parent, ohms, order = {root: None}, {root: 0.0}, [root]
    for u in order:
        for v, r in edges[u]:
            if v not in parent:
                parent[v], ohms[v] = u, r
                order.append(v)
    if any(load not in parent for load in loads):
        fail(f"{path}: {net}'s parasitics do not reach every load from {root}")
    below = collections.Counter()
    for u in reversed(order):
        below[u] += cap[u]
        if parent[u] is not None:
            below[parent[u]] += below[u]
    resistance, elmore = {root: 0.0}, {root: 0.0}
    for u in order[1:]:
        resistance[u] = resistance[parent[u]] + ohms[u]
        elmore[u] = elmore[parent[u]] + ohms[u] * below[u]
    wire_cap = sum(cap.values()) - pin_cap * len(loads)
    return root, loads, wire_cap, resistance, elmore


def main():
    args = sys.argv[1:]
    pin = None
    if args[:1] == ["--pin"]:
        if len(args) < 2:
            fail("--pin needs a load")
        pin, args = args[1], args[2:]
    if len(args) < 3:
        fail("usage: net_rc.py [--pin LOAD] NET PIN_CAP_PF LAYOUT_DIR [LAYOUT_DIR ...]")
    net, pin_cap = args[0], float(args[1])
    for folder in args[2:]:
        layers = def_layers(f"{folder}/6_final.def", net)
        root, loads, wire_cap, resistance, elmore = spef_tree(f"{folder}/6_final.spef", net, pin_cap)
        routed = ", ".join(f"{layer} {um:.1f}" for layer, um in layers.items())
        print(f"{folder}: {net} from {root}, {len(loads)} loads, wire {routed} um, "
              f"wire capacitance {wire_cap * 1000:.2f} fF")
        shown = sorted(loads, key=lambda load: -elmore[load])[:3]
        if pin is not None:
            if pin not in loads:
                fail(f"{folder}: {pin} is no load of {net}")
            shown.append(pin)
        for load in shown:
            # ohm times pF is ps
            print(f"  {load}: {resistance[load]:.1f} ohm, Elmore delay {elmore[load]:.1f} ps")


if __name__ == "__main__":
    main()
