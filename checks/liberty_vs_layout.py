#!/usr/bin/env python3
"""Compares the block's Liberty views with the timing of its routed netlist."""

import argparse
import math
import os
import re
import subprocess
import sys

LIMIT_PS = 5.0
TIMEOUT_S = 1800
HERE = os.path.dirname(os.path.abspath(__file__))

# judged figures, each with its printed name and the quantity compared
ARCS = {
    "setup": ("setup", "slack"),
    "hold": ("hold", "slack"),
    "output_late": ("clock to output, late", "slack"),
    "output_early": ("clock to output, early", "slack"),
    "insertion_min": ("insertion, min", "latency"),
    "insertion_max": ("insertion, max", "latency"),
    "driven_insertion_min": ("insertion behind the driver, min", "latency"),
    "driven_insertion_max": ("insertion behind the driver, max", "latency"),
    "pulse_width": ("pulse width", "slack"),
    "driven_pulse_width": ("pulse width behind the driver", "slack"),
    "minimum_period": ("minimum period", "period"),
}
PORT_ARCS = {"setup", "hold", "output_late", "output_early"}

# the group of the model's clock pin that each clock figure is read from
CLOCK_GROUPS = {
    "insertion_min": "min_clock_tree_path",
    "insertion_max": "max_clock_tree_path",
    "driven_insertion_min": "min_clock_tree_path",
    "driven_insertion_max": "max_clock_tree_path",
    "pulse_width": "min_pulse_width",
    "driven_pulse_width": "min_pulse_width",
    "minimum_period": "minimum_period",
}

# printed beside the judged figures
NOTES = {"pulse_width_no_crpr", "capacitance"}
EDGES = {"rise", "fall", "high", "low", "min", "max", "-"}


def fail(message):
    print(f"FAIL liberty_vs_layout: {message}")
    sys.exit(1)


def write_wrapper(netlist, path):
    with open(netlist) as handle:
        text = handle.read()
    start = text.find("module osnr_monitor")
    if start < 0:
        fail(f"no module osnr_monitor in {netlist}")
    declarations = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text[start:], re.M)
    if not declarations:
        fail(f"no ports found in {netlist}")
    names = [name for _, _, _, name in declarations]
    lines = ["module osnr_wrapper (" + ", ".join(names) + ");"]
    for direction, msb, lsb, name in declarations:
        width = f"[{msb}:{lsb}] " if msb else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append("  osnr_monitor u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def clock_settings(sdc):
    with open(sdc) as handle:
        text = handle.read()
    periods = re.findall(r"^create_clock -name clk -period ([0-9.]+) ", text, re.M)
    uncertainties = re.findall(r"^set_clock_uncertainty -setup ([0-9.]+) clk$", text, re.M)
    if len(periods) != 1 or len(uncertainties) != 1:
        fail(f"{sdc} must hold one clk period and one setup uncertainty, found {len(periods)} and {len(uncertainties)}")
    return periods[0], uncertainties[0]


def case_analysis(sdc, work):
    # the mode's constants, split into port lines for both sides and pin lines for the layout
    ports = []
    pins = []
    with open(sdc) as handle:
        for line in handle:
            if not line.startswith("set_case_analysis"):
                continue
            match = re.fullmatch(r"set_case_analysis ([01]) \[get_(ports|pins) \{([^{}\s]+)\}\]", line.strip())
            if not match:
                fail(f"unparsed case analysis in {sdc}: {line.strip()}")
            (ports if match.group(2) == "ports" else pins).append(line)
    if not ports and not pins:
        fail(f"no case analysis in {sdc}")
    layout = os.path.join(work, "case_layout.sdc")
    model = os.path.join(work, "case_model.sdc")
    with open(layout, "w") as handle:
        handle.writelines(ports + pins)
    with open(model, "w") as handle:
        handle.writelines(ports)
    return layout, model, len(ports), len(pins)


def clock_pin_groups(liberty):
    with open(liberty) as handle:
        text = handle.read()
    head = re.search(r"\bpin\s*\(\s*\"?clk\"?\s*\)\s*\{", text)
    if not head:
        fail(f"no pin clk in {liberty}")
    depth = 0
    for position in range(head.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                break
    if depth != 0:
        fail(f"pin clk is not closed in {liberty}")
    block = text[head.end():position]
    groups = set(re.findall(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", block))
    # the SRAM style of a minimum period, an attribute of the pin
    if re.search(r"\bmin_period\s*:", block):
        groups.add("minimum_period")
    return groups


def port_figures(corner, wrapper, clock, output, log, **files):
    period, uncertainty = clock
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_WRAPPER=wrapper, CHECK_OUTPUT=output,
                       CHECK_PERIOD=period, CHECK_SETUP_UNCERTAINTY=uncertainty,
                       **{f"CHECK_{key.upper()}": value for key, value in files.items()})
    if os.path.exists(output):
        os.remove(output)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                     os.path.join(HERE, "port_timing.tcl")],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            fail(f"timing run at {corner} stopped after {TIMEOUT_S} s, see {log}")
    if status != 0 or not os.path.exists(output):
        fail(f"timing run failed at {corner}, see {log}")
    figures = {}
    constants = {}
    with open(output) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[2] not in EDGES:
                fail(f"unparsed line in {output}: {line.strip()}")
            port, kind, edge, value = fields
            if kind == "constant" and value in ("0", "1"):
                constants[port] = value
                continue
            if kind not in ARCS and kind not in NOTES:
                fail(f"unparsed line in {output}: {line.strip()}")
            if value != "none":
                try:
                    float(value)
                except ValueError:
                    fail(f"unparsed line in {output}: {line.strip()}")
            if (port, kind, edge) in figures:
                fail(f"{port} {kind} {edge} twice in {output}")
            figures[(port, kind, edge)] = value
    if not any(kind in ARCS for _, kind, _ in figures):
        fail(f"no arcs timed in {output}")
    return figures, constants


def arc_name(port, kind, edge):
    name = f"{port} {ARCS[kind][0]}"
    return name if edge == "-" else f"{name}, {edge}"


def arc_token(kind, edge):
    return kind if edge == "-" else f"{kind}_{edge}"


def port_groups(ports):
    # bus bits under one name, so that a list of left-out ports stays short
    buses = {}
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(name, []).append(bit)
    names = []
    for name, bits in sorted(buses.items()):
        bits = sorted(bit for bit in bits if bit is not None)
        names.append(f"{name}[{bits[-1]}:{bits[0]}]" if bits else name)
    return ", ".join(names)


def compare(corner, layout, model, constants):
    if set(layout) != set(model):
        fail(f"{corner}: the runs time different figures: {sorted(set(layout) ^ set(model))[:5]}")
    differences = []
    left_out = {}
    for key in sorted(layout):
        port, kind, edge = key
        if kind not in ARCS:
            continue
        ours, theirs = layout[key], model[key]
        if ours == "none" and theirs == "none":
            if port not in constants:
                fail(f"{corner}: {arc_name(*key)} has no arc on either side")
            left_out.setdefault(port, set()).add("clock to output" if kind.startswith("output") else kind)
            continue
        if "none" in (ours, theirs):
            differences.append((math.inf, key, ours, theirs))
        else:
            differences.append((abs(float(ours) - float(theirs)), key, ours, theirs))
    if not differences:
        fail(f"{corner}: no arcs to compare")
    differences.sort(key=lambda entry: (-entry[0], entry[1]))
    return differences, left_out


def describe(entry):
    difference, key, ours, theirs = entry
    quantity = ARCS[key[1]][1]
    if math.isinf(difference):
        side = "model" if theirs == "none" else "routed netlist"
        return f"{arc_name(*key)}: missing in the {side} (layout {quantity} {ours}, model {theirs})"
    return f"{arc_name(*key)}: layout {quantity} {ours} ps, model {theirs} ps"


def worst_text(entry):
    difference, key, ours, theirs = entry
    figure = "missing" if math.isinf(difference) else f"{difference:.2f} ps"
    return f"{figure} at {arc_name(*key)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    for corner in ("ss", "tt", "ff"):
        parser.add_argument(f"--lib-{corner}", required=True)
        parser.add_argument(f"--spef-{corner}", required=True)
    parser.add_argument("--judge", choices=("all", "ports"), default="all",
                        help="ports: judge the port arcs only and report the clock pin's figures")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.sdc] + [getattr(arguments, f"{kind}_{corner}")
                                                       for kind in ("lib", "spef") for corner in ("ss", "tt", "ff")]:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    os.makedirs(arguments.work, exist_ok=True)
    summary = os.path.join(arguments.work, "summary.txt")
    if os.path.exists(summary):
        os.remove(summary)
    wrapper = os.path.join(arguments.work, "wrapper.v")
    write_wrapper(arguments.netlist, wrapper)
    clock = clock_settings(arguments.sdc)
    case_layout, case_model, case_ports, case_pins = case_analysis(arguments.sdc, arguments.work)
    print(f"  {os.path.basename(arguments.sdc)}: clk period {float(clock[0]):g} ps; the minimum period is taken on "
          f"both sides under the mode's {float(clock[1]):g} ps setup uncertainty; case analysis on {case_ports} ports "
          f"for both sides and {case_pins} pins for the layout")

    rows = []
    worst_overall = 0.0
    failures = 0
    for corner in ("SS", "TT", "FF"):
        lower = corner.lower()
        base = os.path.join(arguments.work, lower)
        layout, constants = port_figures(corner, wrapper, clock, f"{base}_layout.txt", f"{base}_layout.log",
                                         netlist=arguments.netlist, spef=getattr(arguments, f"spef_{lower}"),
                                         case_sdc=case_layout)
        model, _ = port_figures(corner, wrapper, clock, f"{base}_model.txt", f"{base}_model.log",
                                liberty=getattr(arguments, f"lib_{lower}"), case_sdc=case_model)
        groups = clock_pin_groups(getattr(arguments, f"lib_{lower}"))
        absent = sorted({group for group in CLOCK_GROUPS.values() if group not in groups})
        for key in model:
            if key[0] == "clk" and CLOCK_GROUPS.get(key[1]) in absent:
                model[key] = "none"
        differences, left_out = compare(corner, layout, model, constants)

        judged = differences if arguments.judge == "all" else [entry for entry in differences
                                                                if entry[1][1] in PORT_ARCS]
        over = [entry for entry in judged if entry[0] > LIMIT_PS]
        worst = judged[0]
        worst_overall = max(worst_overall, worst[0])
        ports = [entry for entry in differences if entry[1][1] in PORT_ARCS]
        clocks = [entry for entry in differences if entry[1][1] not in PORT_ARCS]
        skipped = sum(1 for key in layout if key[1] in ARCS and layout[key] == model[key] == "none")
        print(f"  {'FAIL' if over else 'pass'}  {corner}: {len(differences)} arcs compared, {len(over)} differ by more "
              f"than {LIMIT_PS:.0f} ps; worst {worst_text(worst)}")
        if ports:
            print(f"          {len(ports)} port arcs, worst {worst_text(ports[0])}")
        if clocks:
            print(f"          {len(clocks)} clock pin figures, worst {worst_text(clocks[0])}")
        else:
            print("          no clock pin figures on either side")
        for entry in over[:12]:
            print(f"          {describe(entry)}")
            if entry[1][1] == "pulse_width" and not math.isinf(entry[0]):
                plain = layout.get(("clk", "pulse_width_no_crpr", entry[1][2]), "none")
                print(f"            (layout {plain} ps without clock reconvergence pessimism removal)")
        if len(over) > 12:
            print(f"          and {len(over) - 12} more")
        present = sorted(group for group in groups if group in CLOCK_GROUPS.values())
        print(f"          model clock pin: {', '.join(present) if present else 'no timing groups'}"
              + (f"; it has no {', '.join(absent)}" if absent else ""))
        capacitance = [f"{side.get(('clk', 'capacitance', 'min'))} to {side.get(('clk', 'capacitance', 'max'))} fF"
                       for side in (model, layout)]
        print(f"          clk capacitance {capacitance[0]} in the model, {capacitance[1]} on the routed net "
              f"(judged through the insertion behind the driver)")
        groups = {}
        for port, kinds in left_out.items():
            groups.setdefault((" and ".join(sorted(kinds)), constants[port]), []).append(port)
        if groups:
            print(f"          {skipped} arcs left out, with no arc on either side: " + "; ".join(
                f"{port_groups(ports)} {kinds}, constant {value} under the mode's case analysis"
                for (kinds, value), ports in sorted(groups.items())))
        else:
            print("          no arcs left out")
        failures += bool(over)
        figure = "missing" if math.isinf(worst[0]) else f"{worst[0]:.2f}"
        rows.append(f"{corner} {len(differences)} {figure} {worst[1][0]} {arc_token(*worst[1][1:])} "
                    f"{'FAIL' if over else 'pass'}")

    if arguments.judge == "ports":
        print("  the clock pin's figures were reported and not judged (--judge ports)")
    with open(summary, "w") as handle:
        handle.write("corner arcs worst_ps port arc result\n")
        handle.write("\n".join(rows) + "\n")

    if failures:
        print(f"FAIL liberty_vs_layout: {failures} of 3 corners differ by more than {LIMIT_PS:.0f} ps")
        sys.exit(1)
    judged = "views" if arguments.judge == "all" else "views' port arcs"
    print(f"PASS liberty_vs_layout: SS, TT and FF {judged} within {LIMIT_PS:.0f} ps of the routed netlist, "
          f"worst {worst_overall:.2f} ps")


if __name__ == "__main__":
    main()
