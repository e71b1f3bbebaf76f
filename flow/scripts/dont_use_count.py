#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\(")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def netlist_cells(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "primitive"):
                cells[match.group(2).lstrip("\\").replace("\\", "")] = match.group(1)
    if not cells:
        sys.exit(f"dont_use_count: no cell instances in {path}")
    return cells


def def_cells(path):
    cells = {}
    inside = False
    found = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                inside = True
                found = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
    if not found or not cells:
        sys.exit(f"dont_use_count: no COMPONENTS section in {path}")
    return cells


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="count cells of the don't-use patterns by master")
    parser.add_argument("--pattern", action="append", required=True)
    parser.add_argument("--fill", action="append", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--by-input", action="store_true", help="one row an input, totals only")
    parser.add_argument("--origin", action="store_true", help="what each new cell was in the input before")
    parser.add_argument("layouts", nargs="+", help="DEF files, each as LABEL=PATH or PATH")
    args = parser.parse_args()

    inputs = []
    if args.netlist:
        inputs.append(("netlist", args.netlist, netlist_cells))
    for item in args.layouts:
        label, _, path = item.rpartition("=")
        label = label or os.path.basename(path).removesuffix(".def")
        inputs.append((label, path, def_cells))
    missing = [path for _, path, _ in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("dont_use_count: missing " + " ".join(missing))

    counts = []
    fills = []
    added = []
    removed = []
    origins = []
    previous = None
    previous_cells = None
    for label, path, reader in inputs:
        cells = reader(path)
        barred = {name: master for name, master in cells.items()
                  if matches(master, args.pattern) and not matches(master, args.fill)}
        count = {}
        for master in barred.values():
            count[master] = count.get(master, 0) + 1
        counts.append(count)
        fills.append(sum(1 for master in cells.values()
                         if matches(master, args.pattern) and matches(master, args.fill)))
        # a cell is new where its name had another master, or was absent, before
        if previous is None:
            added.append(None)
            removed.append(None)
        else:
            added.append(sum(1 for name, master in barred.items() if previous.get(name) != master))
            removed.append(sum(1 for name, master in previous.items() if barred.get(name) != master))
            for name, master in barred.items():
                if previous.get(name) != master:
                    origins.append((label, previous_cells.get(name, "(none)"), master))
        previous = barred
        previous_cells = cells

    labels = [label for label, _, _ in inputs]
    print("patterns: " + " ".join(args.pattern)
          + (" (fill cells " + " ".join(args.fill) + " apart)" if args.fill else ""))
    if args.by_input:
        width = max(len(label) for label in labels + ["input"])
        print(f"{'input'.ljust(width)}  {'total':>6}  {'new':>6}  {'gone':>6}  {'fill':>6}")
        for label, count, new, gone, fill in zip(labels, counts, added, removed, fills):
            new = "-" if new is None else new
            gone = "-" if gone is None else gone
            print(f"{label.ljust(width)}  {sum(count.values()):>6}  {new:>6}  {gone:>6}  {fill:>6}")
        return

    masters = sorted({master for count in counts for master in count},
                     key=lambda master: (-max(count.get(master, 0) for count in counts), master))
    names = ["master", "new against the column before", "fill cells"] + masters
    width = max(len(name) for name in names)
    columns = [max(len(label), 6) for label in labels]

    def row(name, values):
        cells = [str(value).rjust(column) for value, column in zip(values, columns)]
        return name.ljust(width) + "  " + "  ".join(cells)

    print(row("master", labels))
    for master in masters:
        print(row(master, [count.get(master, 0) for count in counts]))
    print(row("total", [sum(count.values()) for count in counts]))
    print(row(names[1], ["-" if value is None else value for value in added]))
    if args.fill:
        print(row(names[2], fills))
    if args.origin:
        pairs = {}
        for pair in origins:
            pairs[pair] = pairs.get(pair, 0) + 1
        print("new cells by the master that they had before:")
        for (label, before, after), count in sorted(pairs.items(), key=lambda item: (item[0][0], -item[1], item[0])):
            print(f"  {label}: {count} {before} -> {after}")


if __name__ == "__main__":
    main()
