#!/usr/bin/env python3
import collections
import csv
import math
import os
import statistics
import sys

KINDS = ["hold buffer", "scan SI", "flop D", "SRAM input", "output port", "scan enable"]
SKEW_BINS = [(-math.inf, -10), (-10, 0), (0, 10), (10, 20), (20, 30), (30, math.inf)]


def fail(message):
    print(f"hold report: FAIL {message}")
    sys.exit(1)


def table(path):
    if not os.path.exists(path):
        fail(f"{path} was not written")
    with open(path) as data:
        return list(csv.DictReader(data, delimiter="\t"))


def info(path):
    if not os.path.exists(path):
        fail(f"{path} was not written")
    with open(path) as data:
        return {fields[0]: fields[1:] for fields in (line.rstrip("\n").split("\t") for line in data)}


def number(text):
    return None if text in ("NA", "") else float(text)


def stats(values):
    if not values:
        return "-", "-", "-"
    return f"{min(values):.1f}", f"{statistics.mean(values):.1f}", f"{max(values):.1f}"


def primary(kinds):
    for kind in KINDS:
        if kind in kinds:
            return kind
    return "other"


def grid(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    return "\n".join(lines)


folder = sys.argv[1]
report = []
say = report.append
ff = info(f"{folder}/info_FF.txt")
ss = info(f"{folder}/info_SS.txt")
buffers = table(f"{folder}/buffers_FF.tsv")
repeaters = table(f"{folder}/repeaters_FF.tsv")
links_ff = table(f"{folder}/links_FF.tsv")
links_ss = {row["capture"]: row for row in table(f"{folder}/links_SS.tsv")}
srams = {"FF": table(f"{folder}/sram_FF.tsv"), "SS": table(f"{folder}/sram_SS.tsv")}
endpoints = table(f"{folder}/endpoints_FF.tsv")
route_present = ff["route_def"][0] != "absent"

say(f"hold report of {ff['final_def'][0]}")
say(f"  clock tree stage {ff['cts_def'][0]}")
if route_present:
    say(f"  route stage {ff['route_def'][0]}")
else:
    say(f"  route stage: {ff['route_def'][1]} is absent, so the route stage and the routed")
    say("  repair stage are counted together as added after the clock tree stage")
say(f"  constraints {ff['sdc'][0]} with set ::clock_tree_built 1 and propagated clocks")
say(f"  extracted parasitics FF {ff['spef'][0]}, SS {ss['spef'][0]}")
say("  clock arrivals are midway between early and late, so without the 5% derate")

# hold buffers by the pin they drive
say("")
say("1. hold buffers")
masters = collections.Counter(row["master"] for row in buffers)
say(f"hold* cells: {len(buffers)} ({', '.join(f'{name} {count}' for name, count in sorted(masters.items()))}),"
    f" {ff['final_holds_text'][0]} hold* components in the DEF")
label = {"hold buffer": "drives a hold buffer"}
short = {"hold buffer": "hold buf", "scan SI": "SI", "flop D": "D", "SRAM input": "SRAM", "output port": "port",
         "scan enable": "SE", "other: logic into flop D": "logic>D", "other: logic into SRAM input": "logic>SRAM"}
kind_of = {}
mixed = collections.Counter()
logic_cells = collections.Counter()
for row in buffers:
    kinds = row["kinds"].split("+") if row["kinds"] else []
    kind = primary(kinds)
    if kind == "other":
        through = row["through_logic"] if row["through_logic"] != "NA" else "no timed endpoint"
        kind = f"other: logic into {through}"
        for entry in kinds:
            logic_cells[entry.split()[1].split("/")[0]] += 1
    elif len(kinds) > 1:
        seen = {"logic gates" if entry.startswith("other ") else label.get(entry, entry) for entry in kinds}
        others = sorted(seen - {label.get(kind, kind)})
        mixed[f"{label.get(kind, kind)}, also {' and '.join(others)}"] += 1
    kind_of[row["name"]] = kind
if not buffers and int(ff["final_holds_text"][0]):
    fail("no hold buffers found where the DEF has hold* cells")

by_kind = collections.Counter(kind_of.values())
order = [kind for kind in KINDS if kind in by_kind] + sorted(kind for kind in by_kind if kind not in KINDS)
rows = []
for kind in order:
    names = [row for row in buffers if kind_of[row["name"]] == kind]
    counts = collections.Counter(row["master"] for row in names)
    rows.append([label.get(kind, kind), len(names)] + [counts[master] for master in sorted(masters)])
say("by the pin each drives, through other buffers and inverters")
say(grid(rows, ["pin", "buffers"] + sorted(masters)))
if logic_cells:
    say("other: the buffer drives logic gates only, and the pin is the end of its worst hold path;")
    say("  gate inputs driven: " + ", ".join(f"{cell} {count}" for cell, count in logic_cells.most_common()))
if mixed:
    say(f"{sum(mixed.values())} buffers drive more than one kind of pin and are counted by the first in the table:")
    for text, count in mixed.most_common():
        say(f"  {count:5d}  {text}")

# chains of hold buffers by their end pin
driven = {row["name"]: [name for name in row["holds_driven"].split(",") if name] for row in buffers}
reached = {name for names in driven.values() for name in names}
chains = collections.defaultdict(list)
for head in (row["name"] for row in buffers if row["name"] not in reached):
    members = [head]
    for member in members:
        members.extend(driven[member])
    ends = sorted({kind_of[member] for member in members} - {"hold buffer"}) or ["no end"]
    chains["+".join(label.get(end, end) for end in ends)].append(len(members))
rows = []
for end, lengths in sorted(chains.items(), key=lambda item: -len(item[1])):
    length_count = collections.Counter(min(length, 5) for length in lengths)
    rows.append([end, len(lengths), sum(lengths)] + [length_count[length] for length in range(1, 6)] + [max(lengths)])
say("")
say("chains of hold buffers (a buffer and the hold buffers it drives) by their end pin")
say(grid(rows, ["end pin", "chains", "buffers", "1", "2", "3", "4", "5+", "longest"]))

# by stage
stages = [("cts", "after the clock tree stage (post-CTS repair)")]
if route_present:
    stages += [("route", "added by the route stage"), ("final", "added by the routed repair stage")]
else:
    stages += [("final", "added after the clock tree stage")]
say("")
kept = f"{ff['cts_holds'][0]} in the clock tree stage's DEF, {ff['cts_removed'][0]} of them gone from the routed layout"
if route_present:
    kept += f"; {ff['route_holds'][0]} in the route stage's DEF, {ff['route_removed'][0]} of them gone"
say(f"by the stage that added them ({kept})")
rows = []
for stage, text in stages:
    names = [row for row in buffers if row["stage"] == stage]
    counts = collections.Counter(kind_of[row["name"]] for row in names)
    masters_here = collections.Counter(row["master"] for row in names)
    rows.append([text, len(names)] + [counts[kind] for kind in order]
                + [masters_here[master] for master in sorted(masters)])
say(grid(rows, ["stage", "all"] + [short.get(kind, kind) for kind in order] + sorted(masters)))

# other delay cells
say("")
delay_like = collections.Counter((row["prefix"], row["master"], row["kinds"]) for row in repeaters
                                 if row["master"].startswith("BUF") and row["loads"] == "1"
                                 and row["kinds"] in ("scan SI", "flop D", "SRAM input"))
say("other delay cells: non-inverting buffers not named hold* whose one load is a scan SI, flop D or SRAM input")
for (prefix, master, kinds), count in sorted(delay_like.items(), key=lambda item: -item[1]):
    say(f"  {count:5d}  {prefix}* {master} into {kinds}")
if not delay_like:
    say("  none")
say("  scan_in_delay* are the three delay buffers that the scan stitch puts behind each scan_in port")
say("  buffer (scan_in_buffer*)")

# scan links
say("")
say("2. scan links (QN of one flip-flop to SI of the next, through buffers and inverters)")
heads = [row for row in links_ff if row["source"] != "flop"]
links = [row for row in links_ff if row["source"] == "flop"]
if not links:
    fail("no scan link found")
buffered = [row for row in links if int(row["holds"])]
sources = collections.Counter(row["source"] for row in heads)
say(f"scan flip-flops {ff['scan_flops'][0]}, links {len(links)}, chain heads {len(heads)} "
    f"({', '.join(f'{count} from {source}' for source, count in sources.items())})")
say(f"links with hold buffers {len(buffered)}, carrying {sum(int(row['holds']) for row in buffered)} hold buffers; "
    f"chain heads with hold buffers {sum(1 for row in heads if int(row['holds']))}; "
    f"links with other repeaters {sum(1 for row in links if row['others'])}")
if int(ff["si_timed"][0]) == 0:
    fail(f"no SI hold check is timed in {ff['sdc'][0]}; "
         "run with HOLD_SDC naming the layout SDC, which leaves scan_en free")
say(f"SI hold checks are timed in {ff['sdc'][0]} at {ff['si_timed'][0]} of {ff['scan_flops'][0]} SI pins, "
    "although it holds scan_en at 0,")
say("because the scan flip-flop's SI hold check has an arc without a condition; so these constraints")
say("serve the scan links too")

for row in links:
    row["skew"] = None
    if row["launch_ps"] != "NA" and row["capture_ps"] != "NA":
        row["skew"] = float(row["capture_ps"]) - float(row["launch_ps"])
    other = links_ss.get(row["capture"])
    row["skew_ss"] = None
    if other and other["launch_ps"] != "NA" and other["capture_ps"] != "NA":
        row["skew_ss"] = float(other["capture_ps"]) - float(other["launch_ps"])
    row["same_leaf"] = row["launch_leaf"] == row["capture_leaf"]


def link_row(name, group):
    skews = [row["skew"] for row in group if row["skew"] is not None]
    skews_ss = [row["skew_ss"] for row in group if row["skew_ss"] is not None]
    slacks = [float(row["si_slack_ps"]) for row in group if row["si_slack_ps"] != "NA"]
    later = sum(1 for skew in skews if skew > 0)
    same = sum(1 for row in group if row["same_leaf"])
    return [name, len(group), later, len(skews) - later, same, len(group) - same,
            f"{statistics.mean(skews):.1f}" if skews else "-", f"{max(skews):.1f}" if skews else "-",
            f"{statistics.mean(skews_ss):.1f}" if skews_ss else "-",
            f"{statistics.mean(float(row['distance_um']) for row in group):.1f}" if group else "-",
            f"{min(slacks):.1f}" if slacks else "-"]


unbuffered = [row for row in links if not int(row["holds"])]
say(grid([link_row("with hold buffers", buffered), link_row("without", unbuffered), link_row("all", links)],
         ["links", "count", "capture later", "not later", "same leaf", "other leaf", "mean skew FF",
          "max skew FF", "mean skew SS", "mean um", "worst SI slack"]))
say("skew is the capture flip-flop's clock arrival minus the launch flip-flop's, in ps")

rows = []
for count in range(0, 5):
    group = [row for row in links if min(int(row["holds"]), 4) == count]
    if group:
        rows.append(link_row(f"{count}{'+' if count == 4 else ''} hold buffers", group))
say("")
say("by hold buffers on the link")
say(grid(rows, ["links", "count", "capture later", "not later", "same leaf", "other leaf", "mean skew FF",
                "max skew FF", "mean skew SS", "mean um", "worst SI slack"]))

rows = []
for low, high in SKEW_BINS:
    inside = [row for row in links if row["skew"] is not None and low <= row["skew"] < high]
    with_holds = [row for row in inside if int(row["holds"])]
    rows.append([f"{low:g} to {high:g}", len(inside), len(with_holds),
                 f"{100 * len(with_holds) / len(inside):.0f}%" if inside else "-",
                 sum(int(row["holds"]) for row in with_holds)])
say("")
say("links by skew at FF (ps)")
say(grid(rows, ["skew", "links", "with hold buffers", "share", "hold buffers"]))

say("")
say("the 20 links with the most hold buffers")
sample = sorted(buffered, key=lambda row: (-int(row["holds"]), -(row["skew"] or 0)))[:20]
say(grid([[row["launch"].replace("\\", ""), row["capture"].replace("\\", ""), row["launch_ps"], row["capture_ps"],
           f"{row['skew']:.1f}" if row["skew"] is not None else "-", "yes" if row["same_leaf"] else "no",
           row["holds"], row["distance_um"], row["si_slack_ps"]] for row in sample],
         ["launch", "capture", "launch ps", "capture ps", "skew", "same leaf", "holds", "um", "SI slack"]))

# SRAM clock pins
say("")
say("3. SRAM clock pins against the flip-flops that drive their inputs")
rows = []
for corner in ("FF", "SS"):
    by_sram = collections.defaultdict(list)
    for row in srams[corner]:
        by_sram[row["sram"]].append(row)
    if not by_sram:
        fail(f"no SRAM input found at {corner}")
    for sram, pins in by_sram.items():
        clock = number(pins[0]["clock_ps"])
        launches = [number(row["launch_ps"]) for row in pins if number(row["launch_ps"]) is not None]
        gaps = [clock - launch for launch in launches] if clock is not None else []
        slacks = [number(row["slack_ps"]) for row in pins if number(row["slack_ps"]) is not None]
        via = collections.Counter(row["via"] for row in pins)
        rows.append([sram.replace("\\", ""), corner, f"{clock:.1f}" if clock is not None else "-", len(pins),
                     via["buffers"], via["logic"], *stats(launches), *stats(gaps),
                     f"{min(slacks):.1f}" if slacks else "-", f"{statistics.mean(slacks):.1f}" if slacks else "-",
                     sum(int(row["holds"]) for row in pins)])
say(grid(rows, ["SRAM", "corner", "clock", "inputs", "by buffers", "by logic", "flop min", "mean", "max",
                "clock-flop min", "mean", "max", "slack min", "mean", "holds"]))
say("inputs by logic take the flip-flop that starts their worst hold path; holds counts the hold buffers")
say("passed on the way back from the input to a flip-flop or logic gate")

# estimate against extraction
say("")
say("4. hold slack at FF: the flow's placement estimate against extracted wires, routed layout")
by_class = collections.defaultdict(list)
for row in endpoints:
    by_class[row["class"]].append(row)
rows = []
near = []
worst_case = []
for name in ("scan SI", "flop D", "SRAM input", "output port"):
    group = by_class.get(name, [])
    timed = [row for row in group if row["estimate_ps"] != "NA" and row["extracted_ps"] != "NA"]
    if not timed:
        fail(f"no timed {name} endpoint")
    differences = sorted(float(row["estimate_ps"]) - float(row["extracted_ps"]) for row in timed)
    worst = max(timed, key=lambda row: float(row["estimate_ps"]) - float(row["extracted_ps"]))
    worst_case.append(differences[-1])
    rows.append([name, len(group), len(timed), f"{min(float(row['estimate_ps']) for row in timed):.1f}",
                 f"{min(float(row['extracted_ps']) for row in timed):.1f}", f"{differences[0]:.1f}",
                 f"{statistics.mean(differences):.1f}", f"{differences[int(0.99 * (len(differences) - 1))]:.1f}",
                 f"{differences[-1]:.1f}", worst["endpoint"]])
    critical = [float(row["estimate_ps"]) - float(row["extracted_ps"])
                for row in timed if float(row["extracted_ps"]) < 20]
    near.append([name, len(critical), f"{statistics.mean(critical):.1f}" if critical else "-",
                 f"{max(critical):.1f}" if critical else "-"])
say(grid(rows, ["endpoints", "all", "timed", "worst est", "worst extr", "diff min", "mean", "p99", "max",
                "endpoint of the max"]))
say("diff is estimate minus extracted in ps; a positive diff is an estimate that is too optimistic")
say("endpoints that are not timed hold a constant or have no hold check in these constraints")
say("")
say("endpoints with extracted hold slack below 20 ps")
say(grid(near, ["endpoints", "count", "mean diff", "max diff"]))
say(f"largest estimate minus extracted over the four classes: {max(worst_case):.1f} ps")

text = "\n".join(report) + "\n"
with open(f"{folder}/report.txt", "w") as output:
    output.write(text)
print(text, end="")
