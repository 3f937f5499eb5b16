#!/usr/bin/env python3
"""Compares the [frozen] except list of revision B's sign-off configuration with the base cells that the ECO removed,
resized or moved.

The list holds patterns for the leaf clock buffers that revision B adds (entries with a '*'), each only while it
matches a cell that the count lists as added, and the name of every base cell that the ECO removed, resized or moved,
as the cell count's report lists them, less a cell resized in place (another size or threshold voltage at the same
origin), and, with --clock-report, of every
base flop that the ECO's clock slew round moved to a split leaf (its 'reclocked' lines). Without --write, a list that differs fails with the
list it should hold; with --write, the entries in the configuration are replaced by those the report gives,
and the configuration notes that this script wrote them.
"""

import fnmatch
import re
import sys

EXCEPT = re.compile(r'^except = \[(?P<body>.*?)\]\n', re.MULTILINE | re.DOTALL)


KINDS = ("removed", "resized", "moved")


# the patterns of cells that the ECO may add; each stands in the list only when it matches an added cell, since
# sign-off fails an except entry that matches no change
PATTERNS = ("clkbuf_eco_sink_*", "clkbuf_leaf_eco_split_*")


def removed_cells(report):
    """Base cells that the ECO removed, resized or moved, less those resized in place, which sign-off's frozen
    placement and clock tree do not see as changed (ECO 9's SLVT swap of place4096 and ECO 10's SDFHx2 of
    u_expand.row_set_q, each named in the list, failed it as matching no change); and the names of the cells that
    it added."""
    names = []
    added = []
    with open(report) as handle:
        lines = handle.read().splitlines()
    for kind in KINDS + ("added",):
        if not any(line.startswith(kind + " ") and line.split()[1].isdigit() for line in lines):
            sys.exit(f"eco_frozen: no count of {kind} cells in {report}")
    moved = {line.split()[1] for line in lines if line.startswith("moved ") and not line.split()[1].isdigit()}
    for line in lines:
        fields = line.split()
        if len(fields) < 2 or fields[1].isdigit():
            continue
        if fields[0] == "added":
            added.append(fields[1].replace("\\", ""))
        elif fields[0] == "resized" and fields[1] not in moved:
            if len(fields) != 4:
                sys.exit(f"eco_frozen: unread line in {report}: {line}")
            continue
        elif fields[0] in KINDS:
            names.append(fields[1].replace("\\", ""))
    return sorted(set(names)), added


def reclocked_cells(report):
    names = []
    with open(report) as handle:
        lines = handle.read().splitlines()
    if not any(line.startswith("split ") for line in lines):
        sys.exit(f"eco_frozen: no split line in {report}")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "reclocked" and len(fields) >= 2:
            # the database escapes brackets in names; sign-off prints and matches them unescaped
            names.append(fields[1].replace("\\", ""))
        elif fields[0] != "split":
            sys.exit(f"eco_frozen: unread line in {report}: {line}")
    return names


def frozen_section(text, path):
    start = text.find("\n[frozen]\n")
    if start < 0:
        sys.exit(f"eco_frozen: no [frozen] table in {path}")
    end = text.find("\n[", start + 1)
    end = len(text) if end < 0 else end
    match = EXCEPT.search(text, start, end)
    if not match:
        sys.exit(f"eco_frozen: no except list in the [frozen] table of {path}")
    return match


def format_list(entries):
    lines = []
    line = "except = ["
    for number, entry in enumerate(entries):
        item = f'"{entry}"' + ("," if number < len(entries) - 1 else "]")
        if len(line) + len(item) + 1 > 118:
            lines.append(line.rstrip())
            line = "  "
        line += item + " "
    lines.append(line.rstrip())
    return "\n".join(lines) + "\n"


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--write"]
    write = len(arguments) != len(sys.argv) - 1
    clock_report = None
    if "--clock-report" in arguments:
        index = arguments.index("--clock-report")
        if index + 1 >= len(arguments):
            sys.exit("usage: eco_frozen.py ECO_COUNT_REPORT CONFIGURATION.toml [--clock-report REPORT] [--write]")
        clock_report = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) != 2:
        sys.exit("usage: eco_frozen.py ECO_COUNT_REPORT CONFIGURATION.toml [--clock-report REPORT] [--write]")
    report, path = arguments
    removed, added = removed_cells(report)
    if clock_report is not None:
        removed = sorted(set(removed) | set(reclocked_cells(clock_report)))
    with open(path) as handle:
        text = handle.read()
    match = frozen_section(text, path)
    entries = re.findall(r'"([^"]*)"', match.group("body"))
    known = list(dict.fromkeys(list(PATTERNS) + [entry for entry in entries if "*" in entry]))
    patterns = [pattern for pattern in known if any(fnmatch.fnmatchcase(name, pattern) for name in added)]
    listed = sorted(entry for entry in entries if "*" not in entry)
    listed_patterns = [entry for entry in entries if "*" in entry]
    if listed == removed and sorted(listed_patterns) == sorted(patterns):
        print(f"eco_frozen: the except list names the {len(removed)} removed, resized or moved base cells"
              f" and {len(patterns)} patterns of added cells")
        return
    missing = sorted(set(removed) - set(listed)) + sorted(set(patterns) - set(listed_patterns))
    extra = sorted(set(listed) - set(removed)) + sorted(set(listed_patterns) - set(patterns))
    if not write:
        print(f"eco_frozen: the except list of {path} does not match the removed, resized or moved cells of {report}")
        print(f"  changed but not listed ({len(missing)}): {' '.join(missing)}")
        print(f"  listed but not changed ({len(extra)}): {' '.join(extra)}")
        print("  make eco-frozen-update rewrites the list")
        sys.exit(1)
    text = text[:match.start()] + format_list(patterns + removed) + text[match.end():]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"eco_frozen: wrote {len(removed)} removed, resized or moved cells into {path} ({len(missing)} new, {len(extra)} dropped)")


if __name__ == "__main__":
    main()
