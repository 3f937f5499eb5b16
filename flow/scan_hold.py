"""Hold-repair cells by stage and by the path that each repairs, the clock relation and skew of every scan-input
pair, and the scan enable network per branch and corner, from the tables that flow/scan_hold.tcl writes.

    python3 flow/scan_hold.py --stage NAME=NAMES.tsv [--stage ...] --corner NAME=DIR [--corner ...]
        --hold-corner NAME --power-signoff TSV --power-workload TSV [--def DEF] --hold-pattern REGEXP
        --report OUT.rst --figures OUT.txt

Stages are given in flow order, the last being the database under count; a hold cell is counted at the first stage
whose database holds it. Each corner folder holds hold_cells.tsv, scan_pairs.tsv, scan_enable.tsv and summary.txt.
The power tables are per-instance (instance, cell, internal, switching, leakage, total in W). The DEF, when given,
gives each scan enable net's routed length.

Exits with status 1 on a missing or empty file, a line that does not parse, a hold cell missing from the last
stage's names or from a power table, corners that disagree on the scan enable network, or a kind not known.
"""
import argparse
import csv
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import net_rc  # noqa: E402

KINDS = [
    ("scan_pair", "scan input between flops"),
    ("scan_first", "scan input of a chain's first flop"),
    ("register", "functional, register to register"),
    ("sram", "SRAM"),
    ("port", "port"),
    ("untimed", "no timed path through the cell"),
]
RELATIONS = [
    ("leaf", "same leaf buffer"),
    ("branch", "same gated branch, other leaf"),
    ("region", "same region, other branch"),
    ("clock", "other region"),
    ("port", "chain's first flop, from its port"),
    ("unknown", "clock place not found"),
]


def fail(message):
    print(f"scan_hold: FAIL, {message}")
    sys.exit(1)


def read_table(path, columns):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no table {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header is None or header[: len(columns)] != columns:
            fail(f"{path}: header {header} is not {columns}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{path}:{number}: {len(row)} fields, {len(header)} expected")
            rows.append(dict(zip(header, row)))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        fail(f"{path}: {key} '{row[key]}' is not a number")


def read_names(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no instance list {path}")
    names = {}
    with open(path) as handle:
        for number_, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                fail(f"{path}:{number_}: not 'instance<TAB>cell'")
            names[fields[0]] = fields[1]
    return names


def read_power(path):
    rows = read_table(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    return {row["instance"]: number(row, "total_w", path) for row in rows}


def plain(name):
    return name.replace("\\", "")


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1)))]


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--power-signoff")
    parser.add_argument("--power-workload", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--hold-pattern", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()
    pattern = re.compile(args.hold_pattern)

    stages = []
    for entry in args.stage:
        name, _, path = entry.partition("=")
        if not path:
            fail(f"stage '{entry}' is not NAME=PATH")
        stages.append((name, read_names(path)))
    corners = {}
    for entry in args.corner:
        name, _, path = entry.partition("=")
        if not path:
            fail(f"corner '{entry}' is not NAME=DIR")
        corners[name] = path
    if args.hold_corner not in corners:
        fail(f"hold corner {args.hold_corner} is not among the corners")

    # ---- hold cells
    hold_dir = corners[args.hold_corner]
    cells_path = os.path.join(hold_dir, "hold_cells.tsv")
    cells = read_table(cells_path, ["cell", "master", "area_um2", "kind", "start", "end", "slack_ps", "ends"])
    final_name, final = stages[-1]
    final_hold = {name for name in final if pattern.search(name)}
    table_hold = {row["cell"] for row in cells}
    if final_hold != table_hold:
        fail(f"{cells_path} names {len(table_hold)} hold cells, the {final_name} database {len(final_hold)}")
    known = {kind for kind, _ in KINDS}
    for row in cells:
        if row["kind"] not in known:
            fail(f"{cells_path}: unknown kind {row['kind']} of {row['cell']}")
        row["stage"] = next(name for name, names in stages if row["cell"] in names)
    # sign-off's table exists for a signed-off database only; a stage before it is counted without it
    power_signoff = read_power(args.power_signoff) if args.power_signoff else None
    power_workload = read_power(args.power_workload)
    for label, power in (("sign-off", power_signoff), ("workload", power_workload)):
        if power is None:
            continue
        missing = [row["cell"] for row in cells if plain(row["cell"]) not in power]
        if missing:
            fail(f"{label} power table lacks {len(missing)} hold cells, such as {missing[0]}")
    gone = {}
    for name, names in stages[:-1]:
        gone[name] = sum(1 for cell in names if pattern.search(cell) and cell not in final)

    report = []
    figures = []
    stage_names = [name for name, _ in stages]
    report.append("Hold-repair cells by stage and kind\n" + "-" * 35 + "\n")
    headers = ["Kind"] + stage_names + ["All", "Area (um2)", "Power, sign-off (uW)", "Power, workload (uW)"]
    rows = []
    totals = {"count": 0, "area": 0.0, "signoff": 0.0, "workload": 0.0}
    for kind, label in KINDS:
        members = [row for row in cells if row["kind"] == kind]
        area = sum(number(row, "area_um2", cells_path) for row in members)
        signoff = sum(power_signoff[plain(row["cell"])] for row in members) * 1e6 if power_signoff else 0.0
        workload = sum(power_workload[plain(row["cell"])] for row in members) * 1e6
        rows.append([label] + [sum(1 for row in members if row["stage"] == name) for name in stage_names]
                    + [len(members), f"{area:.2f}", f"{signoff:.2f}" if power_signoff else "not run",
                       f"{workload:.2f}"])
        figures.append(f"hold_cells_{kind} {len(members)}")
        totals["count"] += len(members)
        totals["area"] += area
        totals["signoff"] += signoff
        totals["workload"] += workload
    rows.append(["all"] + [sum(1 for row in cells if row["stage"] == name) for name in stage_names]
                + [totals["count"], f"{totals['area']:.2f}", f"{totals['signoff']:.2f}" if power_signoff else "not run",
                   f"{totals['workload']:.2f}"])
    report.append(table(headers, rows))
    scan_cells = sum(1 for row in cells if row["kind"] in ("scan_pair", "scan_first"))
    report.append(f"\nHold cells on scan inputs: {scan_cells} of {totals['count']}. Hold cells that a stage inserted "
                  "and a later stage removed: " + ", ".join(f"{name} {count}" for name, count in gone.items()) + ".\n")
    masters = {}
    for row in cells:
        masters[row["master"]] = masters.get(row["master"], 0) + 1
    report.append("Cells: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items(),
                                                                                          key=lambda item: -item[1]))
                  + ".\n")
    figures += [f"hold_cells {totals['count']}", f"hold_cells_scan {scan_cells}",
                f"hold_area_um2 {totals['area']:.2f}", f"hold_power_workload_uw {totals['workload']:.2f}"]
    if power_signoff:
        figures.append(f"hold_power_signoff_uw {totals['signoff']:.2f}")

    # ---- scan pairs
    pairs_path = os.path.join(hold_dir, "scan_pairs.tsv")
    pair_columns = ["capture", "launch", "relation", "launch_clock_ps", "capture_clock_ps", "skew_ps", "hold_time_ps",
                    "clock_to_q_ps", "path_cells_ps", "hold_cells", "slack_ps", "slack_without_cells_ps"]
    pairs = read_table(pairs_path, pair_columns)
    known_relations = {relation for relation, _ in RELATIONS}
    for row in pairs:
        if row["relation"] not in known_relations:
            fail(f"{pairs_path}: unknown relation {row['relation']}")
        for key in pair_columns[3:]:
            number(row, key, pairs_path)
    report.append(f"\nScan-input pairs at {args.hold_corner}\n" + "-" * (len(args.hold_corner) + 22) + "\n")
    headers = ["Clock relation", "Pairs", "Pairs with hold cells", "Hold cells", "Skew median / 90% / max (ps)",
               "Hold time median (ps)", "Clock to QN median (ps)", "Slack without the cells median / 10% / min (ps)"]
    rows = []
    for relation, label in RELATIONS:
        members = [row for row in pairs if row["relation"] == relation]
        if not members:
            continue
        skews = [float(row["skew_ps"]) for row in members]
        without = [float(row["slack_without_cells_ps"]) for row in members]
        rows.append([label, len(members), sum(1 for row in members if int(row["hold_cells"]) > 0),
                     sum(int(row["hold_cells"]) for row in members),
                     f"{statistics.median(skews):.1f} / {percentile(skews, 0.9):.1f} / {max(skews):.1f}",
                     f"{statistics.median(float(row['hold_time_ps']) for row in members):.1f}",
                     f"{statistics.median(float(row['clock_to_q_ps']) for row in members):.1f}",
                     f"{statistics.median(without):.1f} / {percentile(without, 0.1):.1f} / {min(without):.1f}"])
        figures.append(f"pairs_{relation} {len(members)}")
        figures.append(f"pair_cells_{relation} {sum(int(row['hold_cells']) for row in members)}")
    report.append(table(headers, rows))

    # ---- scan enable network
    enable_columns = ["driver", "master", "net", "level", "flop_loads", "gate_loads", "buffer_loads", "other_loads",
                      "span_um", "x_um", "y_um", "worst_slew_ps", "worst_load"]
    enable = {}
    for corner, path in corners.items():
        table_path = os.path.join(path, "scan_enable.tsv")
        enable[corner] = {row["driver"]: row for row in read_table(table_path, enable_columns)}
        for row in enable[corner].values():
            number(row, "worst_slew_ps", table_path)
    drivers = set(enable[args.hold_corner])
    for corner in enable:
        if set(enable[corner]) != drivers:
            fail(f"corner {corner} has another scan enable network than {args.hold_corner}")
    lengths = {}
    if args.def_path:
        nets = [row["net"] for row in enable[args.hold_corner].values()]
        for net, layers in net_rc.def_nets_layers(args.def_path, nets).items():
            lengths[net] = sum(layers.values())
    reference = enable[args.hold_corner]
    order = sorted(reference.values(), key=lambda row: (int(row["level"]), row["driver"]))
    corner_names = list(corners)
    report.append("\nScan enable network\n" + "-" * 19 + "\n")
    levels = {}
    for row in order:
        levels.setdefault(int(row["level"]), []).append(row)
    headers = ["Level", "Drivers", "Cells", "Scan flop / gate / buffer loads"] + \
              [f"Worst slew {corner} (ps)" for corner in corner_names]
    rows = []
    for level, members in sorted(levels.items()):
        kinds = {}
        for row in members:
            kinds[row["master"]] = kinds.get(row["master"], 0) + 1
        rows.append([level, len(members), ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())),
                     " / ".join(str(sum(int(row[key]) for row in members))
                                for key in ("flop_loads", "gate_loads", "buffer_loads"))]
                    + [f"{max(float(enable[corner][row['driver']]['worst_slew_ps']) for row in members):.1f}"
                       for corner in corner_names])
    report.append(table(headers, rows))
    for corner in corner_names:
        worst = max(enable[corner].values(), key=lambda row: float(row["worst_slew_ps"]))
        figures.append(f"enable_worst_slew_{corner}_ps {float(worst['worst_slew_ps']):.1f}")
        report.append(f"\nWorst scan enable slew at {corner}: {float(worst['worst_slew_ps']):.1f} ps at "
                      f"``{worst['worst_load']}``, driven by ``{worst['driver']}`` ({worst['master']}).\n")
    figures.append(f"enable_drivers {len(order)}")
    figures.append(f"enable_levels {len(levels)}")
    report.append("\nEvery branch, by worst slew at " + args.hold_corner + ":\n\n")
    headers = ["Driver", "Cell", "Level", "Flop / gate / buffer loads", "Span (um)",
               "Routed wire (um)" if lengths else "Routed wire"] + [f"Slew {corner} (ps)" for corner in corner_names]
    rows = []
    for row in sorted(order, key=lambda row: -float(row["worst_slew_ps"])):
        rows.append([f"``{row['driver']}``", row["master"], row["level"],
                     f"{row['flop_loads']} / {row['gate_loads']} / {row['buffer_loads']}", row["span_um"],
                     f"{lengths[row['net']]:.1f}" if lengths else "not read"]
                    + [enable[corner][row["driver"]]["worst_slew_ps"] for corner in corner_names])
    report.append(table(headers, rows))

    with open(args.report, "w") as handle:
        handle.write("\n".join(report))
    with open(args.figures, "w") as handle:
        handle.write("\n".join(figures) + "\n")
    print(f"scan_hold: {totals['count']} hold cells, {scan_cells} on scan inputs, {len(pairs)} scan inputs, "
          f"{len(order)} scan enable drivers; worst scan enable slew "
          + ", ".join(f"{corner} {max(float(row['worst_slew_ps']) for row in enable[corner].values()):.1f} ps"
                      for corner in corner_names))


if __name__ == "__main__":
    main()
