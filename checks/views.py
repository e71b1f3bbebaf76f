#!/usr/bin/env python3
"""Reads every hand-off view back, each in a session of its own, and reports
what was read and what was not."""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION_TIMEOUT_S = 1200
ITEM = re.compile(r"^  (pass|FAIL)  (.+?): (.*)$")
DETAIL = re.compile(r"^ {8,}\S")
SUMMARY = re.compile(r"^(PASS|FAIL) views: (.*)$")


def die_area(settings):
    area = None
    for path in settings:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?DIE_AREA\s*[:?]?=\s*(.+?)\s*$", line)
                if match:
                    area = match.group(1).split()
    if area is None or len(area) != 4:
        raise SystemExit(f"FAIL views: no DIE_AREA of four numbers in {' '.join(settings)}")
    return " ".join(area)


def sessions(views, work, die, liberty_modes):
    netlist = os.path.join(views, "osnr_monitor.v")
    common = {"CHECK_WORK": work, "CHECK_DIE": die}
    tcl = os.path.join(HERE, "views.tcl")
    sta = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", tcl]
    table = [("netlist", "osnr_monitor.v", "sta", sta, dict(CHECK_VIEW="netlist", CHECK_CORNER="SS", CHECK_NETLIST=netlist))]
    python = os.environ.get("PYTHON_EXE", "")
    table.append(("gds", "osnr_monitor.gds", "KLayout", [python, os.path.abspath(__file__), "gds",
                  "--gds", os.path.join(views, "osnr_monitor.gds"), "--work", work, "--die", die], {}))
    table.append(("lef", "osnr_monitor.lef", "openroad",
                  ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", tcl],
                  dict(CHECK_VIEW="lef", CHECK_LEF=os.path.join(views, "osnr_monitor.lef"))))
    for corner in ("SS", "TT", "FF"):
        spef = os.path.join(views, f"osnr_monitor_{corner}.spef")
        table.append((f"spef-{corner}", os.path.basename(spef), "sta", sta,
                      dict(CHECK_VIEW="spef", CHECK_CORNER=corner, CHECK_NETLIST=netlist, CHECK_SPEF=spef)))
    # the scan shift models are named apart from the functional ones, down to the library
    for mode in liberty_modes:
        stem = "osnr_monitor_" if mode == "func" else f"osnr_monitor_{mode}_"
        session = "liberty-" if mode == "func" else f"liberty-{mode}-"
        for corner in ("SS", "TT", "FF"):
            liberty = os.path.join(views, f"{stem}{corner}.lib")
            table.append((f"{session}{corner}", os.path.basename(liberty), "sta", sta,
                          dict(CHECK_VIEW="liberty", CHECK_CORNER=corner, CHECK_MODE=mode,
                               CHECK_LIBRARY=f"{stem}{corner}", CHECK_LIBERTY=liberty)))
    for mode in ("func", "shift"):
        sdc = os.path.join(views, f"osnr_monitor_{mode}.sdc")
        table.append((f"sdc-{mode}", os.path.basename(sdc), "sta", sta,
                      dict(CHECK_VIEW="sdc", CHECK_MODE=mode, CHECK_SDC=sdc, CHECK_NETLIST=netlist,
                           CHECK_SPEF=os.path.join(views, "osnr_monitor_SS.spef"))))
    return [(name, view, reader, command, dict(common, **environment)) for name, view, reader, command, environment in table]


# a session passes only on a PASS line that agrees with its exit status and
# output that is all items, their details and that one line
def run_session(name, command, environment, work):
    log = os.path.join(work, f"{name}.log")
    if not command[0]:
        return log, [], ["no reader: PYTHON_EXE is not set"], None
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=dict(os.environ, **environment), stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return log, [], [f"timed out after {SESSION_TIMEOUT_S} s"], None
    except OSError as error:
        return log, [], [f"could not start {command[0] or 'the reader'}: {error}"], None
    items = []
    faults = []
    summary = None
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if summary is not None:
            faults.append(f"output after the summary: {line}")
        elif ITEM.match(line) or DETAIL.match(line):
            items.append(line)
        elif SUMMARY.match(line):
            summary = line
        else:
            faults.append(f"unparsed output: {line}")
    if summary is None:
        faults.append(f"no summary line, exit status {status}")
    elif (status == 0) != summary.startswith("PASS"):
        faults.append(f"exit status {status} with '{summary}'")
    return log, items, faults, summary


def check(arguments):
    settings = arguments.settings.split()
    die = die_area(settings)
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    table = sessions(arguments.views, work, die, arguments.liberty_modes)
    chosen = [entry for entry in table if not arguments.only or entry[0] in arguments.only]
    unknown = set(arguments.only) - {entry[0] for entry in table}
    if unknown or not chosen:
        raise SystemExit(f"FAIL views: no such session {' '.join(sorted(unknown))}; sessions are "
                         f"{' '.join(entry[0] for entry in table)}")
    # the port list and cell counts of the netlist session feed the others
    if not any(entry[0] == "netlist" for entry in chosen):
        chosen.insert(0, table[0])
    record = os.path.join(work, "netlist.txt")
    if os.path.exists(record):
        os.remove(record)

    results = {}
    first, rest = chosen[0], chosen[1:]
    results[first[0]] = run_session(first[0], first[3], first[4], work)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {entry[0]: pool.submit(run_session, entry[0], entry[3], entry[4], work) for entry in rest}
        for name, future in futures.items():
            results[name] = future.result()

    item_count = 0
    failed_items = []
    failed_sessions = []
    for name, view, reader, _, _ in chosen:
        log, items, faults, summary = results[name]
        print(f"{name}: {view} in {reader} ({log})")
        for line in items:
            print(line)
            match = ITEM.match(line)
            if match:
                item_count += 1
                if match.group(1) == "FAIL":
                    failed_items.append(f"{name}: {match.group(2)}")
        for fault in faults:
            print(f"  FAIL  {name} session: {fault}")
        if summary is not None and summary.startswith("FAIL") and not any(ITEM.match(line) for line in items):
            print(f"  FAIL  {name} session: {SUMMARY.match(summary).group(2)}")
            failed_items.append(f"{name}: {SUMMARY.match(summary).group(2)}")
        if faults or summary is None or not summary.startswith("PASS"):
            failed_sessions.append(name)
    if not item_count:
        print("FAIL views: nothing was checked")
        return 1
    if failed_sessions:
        print(f"FAIL views: {len(failed_items)} of {item_count} items failed in {len(failed_sessions)} of "
              f"{len(chosen)} sessions ({'; '.join(failed_items) or ', '.join(failed_sessions)})")
        return 1
    print(f"PASS views: {item_count} items in {len(chosen)} sessions; every view read back")
    return 0


def layer_names(flow_home):
    names = {}
    technology = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt")
    properties = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyp")
    for element in xml.etree.ElementTree.parse(properties).getroot().iter("properties"):
        source = element.findtext("source") or ""
        name = element.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)@", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = re.sub(r"^\d+\s*/\s*\d+\s+", "", name).strip()
    for mapping in xml.etree.ElementTree.parse(technology).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping.text or ""):
            names[(int(layer), int(datatype))] = name
    return names


def netlist_record(work):
    ports = {}
    cells = {}
    path = os.path.join(work, "netlist.txt")
    if not os.path.exists(path):
        return ports, cells
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "port":
                ports[fields[1].strip("{}")] = fields[2]
            elif len(fields) == 3 and fields[0] == "cell":
                cells[fields[1].strip("{}")] = int(fields[2])
    return ports, cells


def gds(arguments):
    results = []

    def item(name, ok, figure, details=(), limit=8):
        results.append(ok)
        print(f"  {'pass' if ok else 'FAIL'}  {name}: {figure}")
        details = list(details)
        for line in details[:limit]:
            print(f"        {line}")
        if len(details) > limit:
            print(f"        ... and {len(details) - limit} more")

    def finish(summary):
        if not results:
            print("FAIL views: nothing was checked")
            return 1
        failed = results.count(False)
        if failed:
            print(f"FAIL views: {failed} of {len(results)} items failed; {summary}")
            return 1
        print(f"PASS views: {len(results)} items; {summary}")
        return 0

    try:
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(arguments.gds)
        names = layer_names(os.environ["FLOW_HOME"])
    except Exception as error:
        item("GDS read", False, f"{os.path.basename(arguments.gds)}: {type(error).__name__}: {error}")
        return finish("GDS not read")
    item("GDS read", True, f"{os.path.basename(arguments.gds)}, {layout.cells()} cells, "
         f"database unit {layout.dbu * 1000:g} nm")

    tops = [cell.name for cell in layout.top_cells()]
    item("GDS top cell", tops == ["osnr_monitor"], f"{len(tops)} top cells ({', '.join(tops)})")
    if tops != ["osnr_monitor"]:
        return finish("GDS has no single top cell osnr_monitor")
    top = layout.top_cell()

    x0, y0, x1, y1 = (float(value) for value in arguments.die.split())
    box = top.dbbox()
    tolerance = layout.dbu
    same = all(abs(a - b) <= tolerance for a, b in zip((box.left, box.bottom, box.right, box.top), (x0, y0, x1, y1)))
    item("GDS outline", same, f"bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
         f"die ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")

    # cells placed in the top cell, against the netlist
    placed = collections.Counter()
    for instance in top.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[layout.cell(instance.cell_index).name] += count
    ports, cells = netlist_record(arguments.work)
    layers = layout.layer_indexes()

    def holds_shapes(name):
        cell = layout.cell(name)
        return cell is not None and any(not cell.shapes(index).is_empty() for index in layers)

    if not cells:
        item("GDS SRAM cells", False, "no cell counts from the netlist session")
        item("GDS standard cells", False, "no cell counts from the netlist session")
    else:
        srams = sorted(name for name in cells if name.startswith("fakeram"))
        empty = [name for name in srams if not holds_shapes(name)]
        counts = [f"{name} {placed[name]} placed, {cells[name]} in the netlist{'' if holds_shapes(name) else ', no shapes'}"
                  for name in srams]
        wrong = [name for name in srams if placed[name] != cells[name]]
        item("GDS SRAM cells", srams != [] and not empty and not wrong,
             f"{len(srams)} SRAM masters, {len(empty)} without shapes, {len(wrong)} placed a different number of times",
             counts)

        physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
        logic = {name: count for name, count in cells.items() if not name.startswith("fakeram")}
        differ = [f"{name} {placed[name]} placed, {count} in the netlist" for name, count in sorted(logic.items())
                  if placed[name] != count]
        extra = sorted(name for name in placed if name not in cells and not name.startswith("VIA")
                       and not physical.match(name))
        standard = [name for name in placed if not name.startswith(("VIA", "fakeram"))]
        shapeless = sorted(name for name in standard if not holds_shapes(name))
        physical_count = sum(count for name, count in placed.items() if physical.match(name))
        item("GDS standard cells", not differ and not extra and not shapeless,
             f"{len(standard)} masters, {sum(placed[name] for name in standard)} placed "
             f"({physical_count} tap, fill and decap), {len(shapeless)} masters without shapes, "
             f"{len(differ)} logic masters placed a different number of times than in the netlist, "
             f"{len(extra)} masters not in the netlist",
             [f"no shapes {name}" for name in shapeless] + differ + [f"not in the netlist {name}" for name in extra])

    # shapes by layer, each cell counted once as stored
    rows = []
    unnamed = []
    for index in sorted(layers, key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(index)
        stored = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if not stored:
            continue
        name = names.get((info.layer, info.datatype))
        if name is None:
            unnamed.append(f"{info.layer}/{info.datatype}")
        rows.append(f"{name or 'unnamed'} ({info.layer}/{info.datatype}): {stored} shapes, "
                    f"{top.shapes(index).size()} in the top cell")
    metals = [f"M{level}" for level in range(1, 10)]
    top_metals = {names.get((layout.get_info(index).layer, layout.get_info(index).datatype)) for index in layers
                  if not top.shapes(index).is_empty()}
    missing = [metal for metal in metals if metal not in top_metals]
    item("GDS layers", bool(rows) and not unnamed,
         f"{len(rows)} layers hold shapes, {len(unnamed)} not in the platform's layer map or table"
         f"{', '.join([''] + unnamed)}; top cell wiring on {', '.join(metal for metal in metals if metal in top_metals)}"
         f"{', none on ' + ', '.join(missing) if missing else ''}", rows, limit=len(rows))

    # pin labels against the netlist's ports
    labels = collections.defaultdict(set)
    for index in layers:
        for shape in top.shapes(index).each(klayout.db.Shapes.STexts):
            labels[shape.text_string].add(names.get((layout.get_info(index).layer, layout.get_info(index).datatype), "unnamed"))
    if not ports:
        item("GDS pin labels", False, "no port list from the netlist session")
    else:
        missing = sorted(name for name in ports if name not in labels)
        extra = sorted(name for name in labels if name not in ports and name not in ("VDD", "VSS"))
        supplies = [name for name in ("VDD", "VSS") if name in labels]
        layers_used = collections.Counter(layer for name in labels for layer in labels[name])
        item("GDS pin labels", not missing and not extra and len(supplies) == 2,
             f"{len(labels)} labels for {len(ports)} netlist ports and VDD, VSS; {len(missing)} ports unlabelled, "
             f"{len(extra)} other labels; by layer {', '.join(f'{count} on {layer}' for layer, count in sorted(layers_used.items()))}",
             [f"unlabelled {name}" for name in missing] + [f"other label {name}" for name in extra])
    return finish(f"GDS {os.path.basename(arguments.gds)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check")
    run.add_argument("--views", required=True)
    run.add_argument("--work", required=True)
    run.add_argument("--settings", required=True)
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--only", nargs="*", default=[])
    run.add_argument("--liberty-modes", nargs="+", choices=("func", "shift"), default=["func"])
    layout = commands.add_parser("gds")
    layout.add_argument("--gds", required=True)
    layout.add_argument("--work", required=True)
    layout.add_argument("--die", required=True)
    arguments = parser.parse_args()
    sys.exit(check(arguments) if arguments.command == "check" else gds(arguments))


if __name__ == "__main__":
    main()
