import argparse
import collections
import csv
import re
import sys
from pathlib import Path


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    names = {}
    nets = {}
    pin_net = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                net = plain(names.get(words[1], words[1]))
                nets[net] = {"total": float(words[2]) * 1e3, "ground": 0.0, "coupling": []}
                section = None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                net = None
                section = None
            elif section == "map" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                pin_net[node_name(words[1], names)] = net
            elif section == "*CAP" and len(words) == 3:
                nets[net]["ground"] += float(words[2]) * 1e3
            elif section == "*CAP" and len(words) == 4:
                nets[net]["coupling"].append((words[2], float(words[3]) * 1e3))
    if not nets:
        sys.exit(f"clock coupling: {path} holds no nets")
    # the far node of a coupling is an internal node of a net or a pin
    for name, entry in nets.items():
        by_net = collections.Counter()
        for node, value in entry["coupling"]:
            far = node_name(node, names)
            if far in pin_net:
                by_net[pin_net[far]] += value
            else:
                owner = far.rsplit(":", 1)[0]
                if owner not in nets:
                    sys.exit(f"clock coupling: {path}: node {node} of net {name} belongs to no net")
                by_net[owner] += value
        entry["coupling"] = by_net
    return nets


def node_name(node, names):
    if ":" in node:
        owner, tail = node.rsplit(":", 1)
        return plain(names.get(owner, owner)) + ":" + tail
    return plain(names.get(node, node))


def read_sinks(path):
    if not path.is_file():
        sys.exit(f"clock coupling: no {path}")
    with open(path) as stream:
        rows = {row["pin"]: row for row in csv.DictReader(stream, delimiter="\t")}
    if not rows:
        sys.exit(f"clock coupling: {path} lists no sinks")
    return rows


def read_items(path):
    if not path.is_file():
        sys.exit(f"clock coupling: no {path}")
    with open(path) as stream:
        return {row["item"]: row["value"] for row in csv.DictReader(stream, delimiter="\t")}


def read_path(path):
    if not path.is_file():
        sys.exit(f"clock coupling: no {path}")
    lines = path.read_text().split("\n")
    times = []
    for line in lines:
        words = line.split()
        numbers = []
        for word in words:
            if re.fullmatch(r"-?\d+\.\d+", word):
                numbers.append(float(word))
            else:
                break
        description = " ".join(word for word in words[len(numbers):] if word not in ("^", "v"))
        if numbers:
            times.append((numbers[-1], description))
    found = {}
    for index, (time, description) in enumerate(times):
        if description == "input external delay":
            found["launch"] = times[index - 1][0]
            found["launch_pin"] = times[index - 1][1].split()[0]
            found["input"] = time
        elif description == "data arrival time" and "arrival" not in found:
            found["arrival"] = time
        elif description == "clock uncertainty":
            found["capture"] = times[index - 1][0]
            found["capture_pin"] = times[index - 1][1].split()[0]
        elif description.startswith("slack"):
            found["slack"] = time
    missing = {"launch", "input", "arrival", "capture", "slack"} - set(found)
    if missing:
        sys.exit(f"clock coupling: {path} has no {', '.join(sorted(missing))}")
    found["data"] = found["arrival"] - found["input"]
    return found


def main():
    parser = argparse.ArgumentParser(description="Clock net coupling and clock arrival before and after the change.")
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--nets", required=True, help="changed nets, one name a line")
    parser.add_argument("--before-spef", required=True)
    parser.add_argument("--after-spef", required=True)
    parser.add_argument("--limit-ps", type=float, default=1.0, help="sink arrival change that calls for the spacing route")
    arguments = parser.parse_args()

    with open(arguments.nets) as stream:
        changed = {plain(line.strip()) for line in stream if line.strip()}
    sinks = {run: read_sinks(arguments.folder / f"{run}.sinks.tsv") for run in ("before_SS", "after_SS", "before_FF", "after_FF")}
    if set(sinks["before_SS"]) != set(sinks["after_SS"]) or set(sinks["before_FF"]) != set(sinks["after_FF"]):
        sys.exit("clock coupling: the two layouts have other register clock pins")
    clock_nets = set()
    for row in sinks["after_SS"].values():
        clock_nets.update(plain(name) for name in row["clock_nets"].split())

    before = read_spef(arguments.before_spef)
    after = read_spef(arguments.after_spef)

    # clock nets beside the changed nets, and the rest whose capacitance moved
    coupled = []
    others = []
    for name in sorted(clock_nets):
        if name not in before or name not in after:
            sys.exit(f"clock coupling: clock net {name} is missing from a SPEF")
        to_changed_before = sum(value for net, value in before[name]["coupling"].items() if net in changed)
        to_changed_after = sum(value for net, value in after[name]["coupling"].items() if net in changed)
        total_change = after[name]["total"] - before[name]["total"]
        if max(to_changed_before, to_changed_after) >= 1e-3:
            neighbours = sorted(net for net, value in after[name]["coupling"].items() if net in changed and value >= 1e-3)
            coupled.append((name, to_changed_before, to_changed_after, before[name]["total"], after[name]["total"], neighbours))
        elif abs(total_change) >= 1e-3:
            others.append(total_change)
    print(f"clock nets: {len(clock_nets)}, of which {len(coupled)} are coupled to changed nets (SS extraction, fF)")
    print(f"{'clock net':28s} {'to changed before':>17s} {'after':>7s} {'total before':>12s} {'after':>7s} {'change':>7s}  changed neighbours")
    for name, coupling_before, coupling_after, total_before, total_after, neighbours in coupled:
        print(f"{name:28s} {coupling_before:17.3f} {coupling_after:7.3f} {total_before:12.3f} {total_after:7.3f}"
              f" {total_after - total_before:7.3f}  {' '.join(neighbours)}")
    print(f"{'sum':28s} {sum(row[1] for row in coupled):17.3f} {sum(row[2] for row in coupled):7.3f}"
          f" {sum(row[3] for row in coupled):12.3f} {sum(row[4] for row in coupled):7.3f}"
          f" {sum(row[4] - row[3] for row in coupled):7.3f}")
    if others:
        print(f"other clock nets whose total moved by 0.001 fF or more: {len(others)}, from {min(others):.3f} to"
              f" {max(others):.3f} fF, {sum(others):.3f} fF in all")

    # clock arrival at the sinks that the coupled nets feed, and at every other sink
    coupled_names = {row[0] for row in coupled}
    print()
    print(f"{'sinks':24s} {'count':>6s} {'SS late min':>11s} {'max':>7s} {'mean':>7s} {'FF early min':>12s} {'max':>7s} {'mean':>7s}"
          "  (arrival change in ps)")
    largest = 0.0
    largest_pin = None
    for label, chosen in (("fed by the coupled nets", True), ("all others", False)):
        late = []
        early = []
        for pin, row in sinks["after_SS"].items():
            fed = bool(coupled_names & {plain(name) for name in row["clock_nets"].split()})
            if fed != chosen:
                continue
            late.append(float(row["late_ps"]) - float(sinks["before_SS"][pin]["late_ps"]))
            early.append(float(sinks["after_FF"][pin]["early_ps"]) - float(sinks["before_FF"][pin]["early_ps"]))
            for change in (late[-1], early[-1]):
                if abs(change) > abs(largest):
                    largest = change
                    largest_pin = pin
        if late:
            print(f"{label:24s} {len(late):6d} {min(late):11.3f} {max(late):7.3f} {sum(late) / len(late):7.3f}"
                  f" {min(early):12.3f} {max(early):7.3f} {sum(early) / len(early):7.3f}")
        else:
            print(f"{label:24s} {0:6d}")
    print(f"largest sink arrival change: {largest:.3f} ps at {largest_pin}")

    # the named path on both layouts at SS
    print()
    rows = []
    for run in ("before", "after"):
        items = read_items(arguments.folder / f"{run}_SS.timing.tsv")
        path = read_path(arguments.folder / f"{run}_SS.path.rpt")
        rows.append((run, items, path))
    print(f"path at SS: {rows[0][1]['path_start']} to {rows[0][1]['path_end']}")
    print(f"{'':28s} {'before':>10s} {'after':>10s} {'change':>8s}")
    for label, key in (("mean clock arrival", "mean"), ("launch reference arrival", "launch"),
                       ("input arrival", "input"), ("data delay from port", "data"), ("data arrival", "arrival"),
                       ("capture clock arrival", "capture"), ("slack", "slack")):
        values = [float(items["mean_arrival_ps"]) if key == "mean" else path[key] for _, items, path in rows]
        print(f"{label:28s} {values[0]:10.2f} {values[1]:10.2f} {values[1] - values[0]:8.2f}")
    for run, items, path in rows:
        print(f"{run}: launch reference {path['launch_pin']}, capture {path['capture_pin']},"
              f" worst setup {float(items['worst_slack_ps']):.2f} ps to {items['worst_end']}")

    print()
    if abs(largest) > arguments.limit_ps:
        print(f"decision: a sink moved by {abs(largest):.3f} ps, more than {arguments.limit_ps} ps, so the spacing route applies")
    else:
        print(f"decision: no sink moved by more than {arguments.limit_ps} ps ({abs(largest):.3f} ps at most), so the released DEF stays")
    return 0


if __name__ == "__main__":
    sys.exit(main())
