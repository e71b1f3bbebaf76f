#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Def:
    def __init__(self, path):
        with open(path) as stream:
            self.lines = stream.read().split("\n")
        self.sections = {}
        starts = {}
        for index, line in enumerate(self.lines):
            match = re.match(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS) ", line)
            if match:
                starts[match.group(1)] = index
            match = re.match(r"^END (VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS)$", line)
            if match and match.group(1) in starts:
                self.sections[match.group(1)] = (starts[match.group(1)], index)
        if "NETS" not in self.sections:
            raise SystemExit(f"def splice: {path} has no NETS section")
        units = [line for line in self.lines if line.startswith("UNITS DISTANCE MICRONS")]
        self.units = int(units[0].split()[3]) if units else 1000
        first, last = self.sections["NETS"]
        self.nets = collections.OrderedDict()
        name = None
        for line in self.lines[first + 1:last]:
            if line.startswith("    - "):
                name = unescape(line.split()[1])
                if name in self.nets:
                    raise SystemExit(f"def splice: {path} holds net {name} twice")
                self.nets[name] = [line]
            elif name is None:
                raise SystemExit(f"def splice: {path}: unexpected line in NETS: {line[:80]}")
            else:
                self.nets[name].append(line)

    def section_text(self, section):
        if section not in self.sections:
            return None
        first, last = self.sections[section]
        return "\n".join(self.lines[first:last + 1])

    def outside_nets(self):
        first, last = self.sections["NETS"]
        return [line for line in self.lines[:first] + self.lines[last + 1:] if not line.startswith("#")]


def connections(entry):
    text = " ".join(entry)
    text = re.split(r"\+ (?:%s)\b" % "|".join(ROUTING_KEYWORDS), text)[0]
    return " ".join(text.rstrip().rstrip(";").split())


def routing_tokens(entry):
    text = " ".join(entry)
    match = re.search(r"\+ (?:%s)\b" % "|".join(ROUTING_KEYWORDS), text)
    if not match:
        return []
    text = text[match.start():].rstrip().rstrip(";")
    text = re.sub(r"\+ (?:%s)\b" % "|".join(ROUTING_KEYWORDS), " NEW ", text)
    # properties or shielding after the wiring end it
    text = re.split(r"\+ ", text)[0]
    return text.replace("(", " ( ").replace(")", " ) ").split()


class Tech:
    def __init__(self, lef_path, vias_text):
        self.layers = []
        self.via_layers = {}
        with open(lef_path) as stream:
            lines = stream.read().split("\n")
        via = None
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                self.layers.append(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                self.via_layers[via] = []
            elif via is not None and words[0] == "LAYER":
                self.via_layers[via].append(words[1].rstrip(";"))
            elif via is not None and words[0] == "END" and len(words) >= 2 and words[1] == via:
                via = None
        if vias_text:
            for statement in vias_text.split(";"):
                match = re.search(r"-\s+(\S+)", statement)
                if not match:
                    continue
                layers = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
                if layers:
                    self.via_layers[match.group(1)] = list(layers.groups())
                else:
                    self.via_layers[match.group(1)] = sorted(set(re.findall(r"\+ RECT\s+(\S+)", statement)),
                                                             key=self.order)

    def order(self, layer):
        return self.layers.index(layer) if layer in self.layers else len(self.layers)

    def via(self, name):
        if name not in self.via_layers:
            raise SystemExit(f"def splice: via {name} is defined neither in the technology LEF nor in the DEF")
        return sorted(set(self.via_layers[name]), key=self.order)


def shapes(entry, tech):
    result = []
    tokens = routing_tokens(entry)
    index = 0
    layer = None
    point = None
    mask = ""
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            layer = tokens[index + 1]
            point = None
            mask = ""
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE"):
            index += 2
        elif token == "MASK":
            mask = tokens[index + 1]
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) > 2 else ""
            new = (x, y)
            if point is not None:
                ends = tuple(sorted([point, new]))
                result.append(((layer,), ("wire", layer, ends, extension, mask)))
            point = new
            mask = ""
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            box = (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
            result.append(((layer,), ("rect", layer, box, mask)))
            mask = ""
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            point = (point[0] if values[0] == "*" else int(values[0]),
                     point[1] if values[1] == "*" else int(values[1]))
            index = close + 1
        else:
            via_layers = tech.via(token)
            orientation = ""
            if index + 1 < len(tokens) and tokens[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orientation = tokens[index + 1]
                index += 1
            result.append((tuple(via_layers), ("via", token, point, orientation, mask)))
            mask = ""
            layer = via_layers[-1] if layer == via_layers[0] else via_layers[0]
            index += 1
    return result


def wire_length(net_shapes):
    total = 0
    for _, shape in net_shapes:
        if shape[0] == "wire":
            (x1, y1), (x2, y2) = shape[2]
            total += abs(x2 - x1) + abs(y2 - y1)
    return total


def main():
    parser = argparse.ArgumentParser(description="Splice routed nets into an edited DEF and compare it with the start DEF.")
    parser.add_argument("--start", required=True, help="DEF of the layout before the edit")
    parser.add_argument("--edit", required=True, help="DEF after the netlist edit")
    parser.add_argument("--nets", required=True, help="changed nets, one name a line")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--router-log", required=True, help="log of the routing session")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-layer", required=True, help="highest routing layer of the changed nets")
    parser.add_argument("--clock-spacing", action="store_true",
                        help="fail on new shapes closer to clock shapes than the clock's non-default spacing")
    parser.add_argument("--out", required=True, help="routed DEF, written only when every check passes")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = []
    failures = []

    def fail(message):
        failures.append(message)
        report.append("FAIL  " + message)

    with open(arguments.nets) as stream:
        listed = list(dict.fromkeys(unescape(line.strip()) for line in stream if line.strip()))
    listed_set = set(listed)
    start = Def(arguments.start)
    edit = Def(arguments.edit)
    routed = Def(arguments.routed)

    # router figures
    summary = {}
    with open(arguments.router_log) as stream:
        log = stream.read()
    for line in log.split("\n"):
        if line.startswith("eco route: "):
            report.append(line)
            for part in line[len("eco route: "):].split(","):
                match = re.match(r"\s*(\d+) (.+)$", part)
                if match:
                    summary[match.group(2).strip()] = int(match.group(1))
    for key in ("router violations", "antenna violations", "held nets changed", "changed nets without wire",
                "cells added"):
        if key not in summary:
            fail(f"the router log has no count of {key}")
        elif summary[key]:
            fail(f"{summary[key]} {key}")
    pairs = "pairs of new and clock shapes closer than the clock's non-default spacing"
    if pairs not in summary:
        fail("the router log has no count of pairs closer than the clock's spacing")
    elif arguments.clock_spacing and summary[pairs]:
        fail(f"{summary[pairs]} {pairs}")
    if "eco route: done" not in log.split("\n"):
        fail("the routing session did not finish")

    # the edit changes connections and wires only
    if edit.outside_nets() != start.outside_nets():
        differing = [section for section in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS")
                     if edit.section_text(section) != start.section_text(section)]
        fail(f"the edited DEF differs from the start outside NETS (sections: {' '.join(differing) or 'header'})")
    for section in ("VIAS", "NONDEFAULTRULES"):
        if routed.section_text(section) != edit.section_text(section):
            fail(f"the routing session changed the {section} section")

    # splice
    for name in listed:
        if name not in edit.nets and name not in start.nets:
            fail(f"listed net {name} is neither in the start DEF nor in the edited one")
    spliced = collections.OrderedDict()
    for name, entry in edit.nets.items():
        if name in listed_set:
            if name not in routed.nets:
                fail(f"listed net {name} is not in the routed DEF")
                continue
            if connections(routed.nets[name]) != connections(entry):
                fail(f"net {name} has other connections in the routed DEF than in the edited one")
            spliced[name] = routed.nets[name]
        else:
            spliced[name] = entry

    # every other net as it was
    same = 0
    for name, entry in start.nets.items():
        if name in listed_set:
            continue
        if name not in spliced:
            fail(f"net {name} is gone but not listed")
        elif spliced[name] != entry:
            fail(f"net {name} is not listed but its text differs from the start DEF")
        else:
            same += 1
    for name in spliced:
        if name not in start.nets and name not in listed_set:
            fail(f"net {name} is new but not listed")
    report.append(f"unlisted nets identical to the start DEF: {same} of {len(start.nets) - len(listed_set & set(start.nets))}")
    report.append("outside NETS: " + ("identical to the start DEF" if edit.outside_nets() == start.outside_nets()
                                      else "differs from the start DEF"))

    # changed shapes by layer, and wire of the listed nets
    tech = Tech(arguments.tech_lef, edit.section_text("VIAS"))
    before_layers = collections.defaultdict(collections.Counter)
    after_layers = collections.defaultdict(collections.Counter)
    rows = []
    total_before = total_after = 0
    for name in listed:
        before = shapes(start.nets[name], tech) if name in start.nets else []
        after = shapes(spliced[name], tech) if name in spliced else []
        for layers, shape in before:
            for layer in layers:
                before_layers[layer][shape] += 1
        for layers, shape in after:
            for layer in layers:
                after_layers[layer][shape] += 1
        length_before = wire_length(before)
        length_after = wire_length(after)
        total_before += length_before
        total_after += length_after
        state = {(True, True): "rerouted", (True, False): "removed", (False, True): "new",
                 (False, False): "absent"}[(name in start.nets, name in spliced)]
        rows.append((name, state, length_before, length_after))

    units = start.units
    report.append("")
    report.append(f"{'net':40s} {'state':9s} {'before um':>10s} {'after um':>10s}")
    for name, state, length_before, length_after in rows:
        report.append(f"{name:40s} {state:9s} {length_before / units:10.3f} {length_after / units:10.3f}")
    report.append(f"{'total':40s} {'':9s} {total_before / units:10.3f} {total_after / units:10.3f}")
    report.append(f"wire added: {(total_after - total_before) / units:.3f} um")

    report.append("")
    report.append(f"{'layer':6s} {'shapes removed':>15s} {'shapes added':>13s}")
    changed = []
    for layer in sorted(set(before_layers) | set(after_layers), key=tech.order):
        removed = sum((before_layers[layer] - after_layers[layer]).values())
        added = sum((after_layers[layer] - before_layers[layer]).values())
        if removed or added:
            changed.append(layer)
        report.append(f"{layer:6s} {removed:15d} {added:13d}")
    report.append("layers with changed shapes: " + (" ".join(changed) if changed else "none"))

    for layer in changed:
        if tech.order(layer) > tech.order(arguments.top_layer):
            fail(f"layer {layer} above {arguments.top_layer} holds added or removed shapes")

    report.append("")
    report.append("PASS" if not failures else f"FAIL  {len(failures)} checks failed")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    if failures:
        sys.stdout.write("\n".join(failures[:20]) + "\n")
        return 1

    lines = edit.lines[:edit.sections["NETS"][0] + 1]
    for entry in spliced.values():
        lines.extend(entry)
    lines.extend(edit.lines[edit.sections["NETS"][1]:])
    with open(arguments.out + ".new", "w") as stream:
        stream.write("\n".join(lines))
    os.replace(arguments.out + ".new", arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
