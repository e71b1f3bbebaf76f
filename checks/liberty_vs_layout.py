#!/usr/bin/env python3
"""Compares the block's Liberty views with the timing of its routed netlist."""

import argparse
import os
import re
import subprocess
import sys

LIMIT_PS = 5.0
PERIOD_PS = "984.615"
HERE = os.path.dirname(os.path.abspath(__file__))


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


def port_figures(corner, wrapper, output, log, **files):
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_WRAPPER=wrapper, CHECK_OUTPUT=output,
                       CHECK_PERIOD=PERIOD_PS, **{f"CHECK_{key.upper()}": value for key, value in files.items()})
    if os.path.exists(output):
        os.remove(output)
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                 os.path.join(HERE, "port_timing.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(output):
        fail(f"timing run failed at {corner}, see {log}")
    figures = {}
    with open(output) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                fail(f"unparsed line in {output}: {line.strip()}")
            figures[fields[0]] = (fields[1], fields[2], fields[3])
    if not figures:
        fail(f"no ports timed in {output}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    for corner in ("ss", "tt", "ff"):
        parser.add_argument(f"--lib-{corner}", required=True)
        parser.add_argument(f"--spef-{corner}", required=True)
    arguments = parser.parse_args()

    for path in [arguments.netlist] + [getattr(arguments, f"{kind}_{corner}")
                                        for kind in ("lib", "spef") for corner in ("ss", "tt", "ff")]:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    os.makedirs(arguments.work, exist_ok=True)
    wrapper = os.path.join(arguments.work, "wrapper.v")
    write_wrapper(arguments.netlist, wrapper)

    worst_overall = 0.0
    failures = 0
    for corner in ("SS", "TT", "FF"):
        lower = corner.lower()
        base = os.path.join(arguments.work, lower)
        layout = port_figures(corner, wrapper, f"{base}_layout.txt", f"{base}_layout.log",
                              netlist=arguments.netlist, spef=getattr(arguments, f"spef_{lower}"))
        model = port_figures(corner, wrapper, f"{base}_model.txt", f"{base}_model.log",
                             liberty=getattr(arguments, f"lib_{lower}"))
        if set(layout) != set(model):
            fail(f"{corner}: ports differ: {sorted(set(layout) ^ set(model))[:5]}")

        differences = []
        for port, (direction, late, early) in sorted(layout.items()):
            names = ("setup", "hold") if direction == "input" else ("clock to output, late", "clock to output, early")
            for name, ours, theirs in zip(names, (late, early), model[port][1:]):
                if ours == "none" and theirs == "none":
                    continue
                if "none" in (ours, theirs):
                    differences.append((float("inf"), port, name, ours, theirs))
                else:
                    differences.append((abs(float(ours) - float(theirs)), port, name, ours, theirs))
        if not differences:
            fail(f"{corner}: no port arcs to compare")
        differences.sort(reverse=True)
        over = [entry for entry in differences if entry[0] > LIMIT_PS]
        worst = differences[0]
        worst_overall = max(worst_overall, worst[0])
        print(f"  {'FAIL' if over else 'pass'}  {corner}: {len(differences)} port arcs, {len(over)} differ by more than "
              f"{LIMIT_PS:.0f} ps; worst {worst[0]:.2f} ps at {worst[1]} {worst[2]} "
              f"(layout slack {worst[3]}, view {worst[4]} ps)")
        for difference, port, name, ours, theirs in over[:8]:
            print(f"          {port} {name}: layout slack {ours} ps, view {theirs} ps")
        failures += bool(over)

    if failures:
        print(f"FAIL liberty_vs_layout: {failures} of 3 corners differ by more than {LIMIT_PS:.0f} ps")
        sys.exit(1)
    print(f"PASS liberty_vs_layout: SS, TT and FF views within {LIMIT_PS:.0f} ps of the routed netlist, "
          f"worst {worst_overall:.2f} ps")


if __name__ == "__main__":
    main()
