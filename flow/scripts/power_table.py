#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

CLASSES = [
    "SRAM models",
    "flip-flops behind a clock gate",
    "flip-flops on the free clock",
    "clock trunk buffers",
    "clock tree buffers",
    "clock leaf buffers, gated flip-flops",
    "clock leaf buffers, free flip-flops",
    "clock gates",
    "logic",
    "hold buffers",
    "spare cells",
    "fill, decap and tap",
]
CLOCK_BUFFER_CLASSES = {
    "trunk": "clock trunk buffers",
    "tree": "clock tree buffers",
    "gated leaf": "clock leaf buffers, gated flip-flops",
    "free leaf": "clock leaf buffers, free flip-flops",
}
PHYSICAL_UNIT = "fill, decap and tap"

# gating estimate: what a gated flip-flop that rarely changes still draws, and
# what each gate of up to GATE_FANOUT flip-flops adds
GATED_FLOP_MW = 0.21e-3
GATE_MW = 0.5e-3
GATE_FANOUT = 40

# the ranking lists free registers that change rarely and cost enough
RANK_SHARE = 0.05
RANK_POWER_MW = 0.005

# sum of the table against sign-off's cell power
SUM_TOLERANCE = 0.001

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_")


def fail(message):
    print(f"power table: FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# cell library

class Master:
    def __init__(self, name):
        self.name = name
        self.kind_class = ""
        self.pins = {}


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(need(path)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                    pin = None
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "DIRECTION":
                    master.pins[pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    master.pins[pin]["use"] = words[1]
                elif pin is None and words[0] == "CLASS":
                    master.kind_class = " ".join(words[1:]).rstrip(" ;")
    if not masters:
        fail("no MACRO in the LEF files")
    return masters


def master_kind(master):
    if master.kind_class.startswith("BLOCK"):
        return "sram"
    if master.kind_class in ("CORE SPACER", "CORE WELLTAP"):
        return "physical"
    signal = {name: pin for name, pin in master.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    inputs = [name for name, pin in signal.items() if pin["direction"] == "INPUT"]
    outputs = [name for name, pin in signal.items() if pin["direction"] == "OUTPUT"]
    clocks = [name for name in inputs if signal[name]["use"] == "CLOCK"]
    if master.name.startswith("ICG"):
        return "gate"
    if clocks:
        return "register"
    if re.match(r"(BUF|INV|HB)", master.name) and len(inputs) == 1 and len(outputs) == 1:
        return "buffer"
    return "logic"


def pin_direction(masters, master, pin):
    base = pin.split("[")[0]
    pins = masters[master].pins
    if pin in pins:
        return pins[pin]["direction"]
    for name, data in pins.items():
        if name.split("[")[0] == base:
            return data["direction"]
    fail(f"pin {pin} of {master} is not in its LEF")


# routed netlist

class Netlist:
    def __init__(self):
        self.masters = {}
        self.connections = collections.defaultdict(list)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.buses = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, punctuation = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", punctuation)


def bit_names(netlist, name, expression):
    # a bare bus name stands for its bits, most significant first
    if expression is None and name in netlist.buses:
        high, low = netlist.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if expression is None:
        return [name]
    return [f"{name}[{expression}]"]


def read_netlist(path, masters):
    netlist = Netlist()
    with open(need(path)) as source:
        stream = list(tokens(source.read()))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"netlist {path}: expected {value or kind}, found '{token[1]}' at token {position}")
        position += 1
        return token

    def expression():
        token = peek()
        if token == ("punct", "{"):
            take()
            bits = []
            while True:
                bits.extend(expression())
                if peek() == ("punct", ","):
                    take()
                    continue
                take("punct", "}")
                return bits
        if token[0] == "constant":
            take()
            return [None]
        name = take("name")[1]
        if peek() == ("punct", "["):
            take()
            index = take("number")[1]
            take("punct", "]")
            return bit_names(netlist, name, index)
        return bit_names(netlist, name, None)

    take("name", "module")
    take("name")
    while peek() != ("punct", ";"):
        take()
    take()
    while peek() != ("name", "endmodule"):
        word = take("name")[1]
        if word in ("input", "output", "inout", "wire"):
            bus = None
            if peek() == ("punct", "["):
                take()
                high = int(take("number")[1])
                take("punct", ":")
                low = int(take("number")[1])
                take("punct", "]")
                bus = (high, low)
            names = [take("name")[1]]
            while peek() == ("punct", ","):
                take()
                names.append(take("name")[1])
            take("punct", ";")
            for name in names:
                if bus:
                    netlist.buses[name] = bus
                if word != "wire":
                    for bit in bit_names(netlist, name, None):
                        netlist.ports[bit] = word
            continue
        if word == "assign":
            fail(f"netlist {path}: assign statements are not read")
        master = word
        if master not in masters:
            fail(f"netlist {path}: master {master} is in no LEF file")
        instance = take("name")[1]
        netlist.masters[instance] = master
        take("punct", "(")
        while peek() != ("punct", ")"):
            take("punct", ".")
            pin = take("name")[1]
            take("punct", "(")
            bits = [] if peek() == ("punct", ")") else expression()
            take("punct", ")")
            if peek() == ("punct", ","):
                take()
            if len(bits) == 1:
                names = [pin]
            else:
                indices = sorted((int(name.split("[")[1].rstrip("]")) for name in masters[master].pins
                                  if name.split("[")[0] == pin and "[" in name), reverse=True)
                if len(indices) != len(bits):
                    fail(f"netlist {path}: {instance} pin {pin} has {len(bits)} bits, its LEF {len(indices)}")
                names = [f"{pin}[{index}]" for index in indices]
            for name, net in zip(names, bits):
                if net is None:
                    continue
                netlist.connections[instance].append((name, net))
                if pin_direction(masters, master, name) == "OUTPUT":
                    netlist.drivers[net] = (instance, name)
                else:
                    netlist.loads[net].append((instance, name))
        take("punct", ")")
        take("punct", ";")
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[port] = (None, port)
        else:
            netlist.loads[port].append((None, port))
    return netlist


# sign-off's run

def read_instances(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields, expected 6")
            try:
                power = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power field is not a number")
            rows[fields[0]] = {"cell": fields[1], "internal": power[0], "switching": power[1],
                               "leakage": power[2], "total": power[3]}
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_activity(path):
    rates = {}
    trailer = False
    with open(need(path)) as activity:
        for number, line in enumerate(activity, start=1):
            # the rates come first, then the loop that applies them, which
            # is skipped
            if line.startswith("foreach "):
                trailer = True
            if trailer:
                if ACTIVITY.match(line.rstrip("\n")):
                    fail(f"{path} line {number}: a rate after the loop that applies them")
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number} is not read: {line.strip()[:80]}")
            rates[unescape(match.group(1))] = float(match.group(2))
    if not rates:
        fail(f"{path} holds no rate")
    return rates


def config_power(path):
    macro_mw = {}
    seen = set()

    def load(file):
        if file in seen:
            return
        seen.add(file)
        with open(need(file), "rb") as source:
            data = tomllib.load(source)
        included = data.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            load(name)
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            macro_mw[master] = float(value)

    load(path)
    return macro_mw


def def_sources(path):
    sources = {}
    inside = False
    statement = ""
    with open(need(path)) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if words and words[0] == "-":
                    source = words[words.index("SOURCE") + 1] if "SOURCE" in words else ""
                    sources[unescape(words[1])] = source
    if not sources:
        fail(f"{path} has no COMPONENTS")
    return sources


# clock tree from the clock port, through buffers and gates

def trace_clock(netlist, masters, kinds, clock_port):
    if clock_port not in netlist.ports:
        fail(f"clock port {clock_port} is not in the netlist")
    buffers = {}
    registers = {}
    gates = {}
    srams = {}
    queue = collections.deque([(clock_port, None, "port", "port")])
    visited = set()
    while queue:
        net, gate, parent, parent_kind = queue.popleft()
        if net in visited:
            continue
        visited.add(net)
        loads = netlist.loads.get(net, [])
        for instance, pin in loads:
            if instance is None:
                fail(f"clock net {net} reaches port {pin}")
            kind = kinds[instance]
            master = netlist.masters[instance]
            if kind == "buffer":
                outputs = [out for name, out in netlist.connections[instance]
                           if pin_direction(masters, master, name) == "OUTPUT"]
                trunk = gate is None and parent_kind in ("port", "trunk") and len(loads) == 1
                buffers[instance] = {"gate": gate, "parent": parent, "trunk": trunk}
                queue.append((outputs[0], gate, instance, "trunk" if trunk else "buffer"))
            elif kind == "gate":
                if masters[master].pins[pin]["use"] != "CLOCK":
                    fail(f"clock net {net} reaches {instance} pin {pin}, not its clock pin")
                gates[instance] = {"gate": gate, "parent": parent}
                outputs = [out for name, out in netlist.connections[instance]
                           if pin_direction(masters, master, name) == "OUTPUT"]
                queue.append((outputs[0], instance, instance, "gate"))
            elif kind == "register":
                if masters[master].pins[pin]["use"] != "CLOCK":
                    fail(f"clock net {net} reaches {instance} pin {pin}, not its clock pin")
                registers[instance] = {"gate": gate, "driver": parent, "pin": pin}
            elif kind == "sram":
                srams[instance] = {"gate": gate, "driver": parent, "pin": pin}
            else:
                fail(f"clock net {net} reaches {instance} ({master}), which is neither buffer, gate nor sink")

    # a free buffer that clocks a register or SRAM directly is a leaf
    sink_drivers = {data["driver"] for data in registers.values()} | {data["driver"] for data in srams.values()}
    for instance, data in buffers.items():
        if data["gate"] is not None:
            data["kind"] = "gated leaf"
        elif data["trunk"]:
            data["kind"] = "trunk"
        elif instance in sink_drivers:
            data["kind"] = "free leaf"
        else:
            data["kind"] = "tree"
    return buffers, registers, gates, srams


# units by name, or for cells that synthesis and repair named anonymously,
# by the unit that takes most of their loads

def named_unit(instance):
    parts = instance.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_lane["):
        return ".".join(parts[:2])
    return parts[0]


def assign_units(netlist, fixed):
    units = dict(fixed)
    outputs = collections.defaultdict(list)
    for net, (instance, _) in netlist.drivers.items():
        if instance is not None:
            outputs[instance].append(net)

    def load_units(instance):
        for net in outputs[instance]:
            for load, _ in netlist.loads.get(net, []):
                yield load

    open_cells = set()
    for start in netlist.masters:
        if start in units:
            continue
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in units:
                continue
            if not expanded:
                open_cells.add(instance)
                stack.append((instance, True))
                for load in load_units(instance):
                    if load is not None and load not in units and load not in open_cells:
                        stack.append((load, False))
                continue
            votes = collections.Counter()
            for load in load_units(instance):
                if load is None:
                    votes["rest"] += 1
                elif load in units:
                    votes[units[load]] += 1
            best = sorted(votes.items(), key=lambda item: (-item[1], item[0]))
            units[instance] = best[0][0] if best else "rest"
            open_cells.discard(instance)
    return units


# register groups

def register_group(instance):
    name = re.sub(r"\$_.*$", "", instance)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def register_word(instance):
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


# tables

def table_text(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = []
    for row in [headers] + rows:
        cells = []
        for column, cell in enumerate(row):
            text = str(cell)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    return lines


def table_rst(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def mw(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}%" if total else "-"


def main():
    parser = argparse.ArgumentParser(description="sign-off's cell power by class and by unit, and the free registers")
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the layout")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the layout")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--config", help="sign-off configuration; default signoff/NAME.toml of the run")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report_path = need(os.path.join(args.run, "report.json"))
    with open(report_path) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path} has no figure {key}")
    if not args.config and not report.get("name"):
        fail(f"{report_path} names no configuration, so give --config")
    config = args.config or os.path.join("signoff", f"{report['name']}.toml")
    macro_mw = config_power(config)

    rows = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    rates = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    masters = read_lefs(args.lefs)
    netlist = read_netlist(args.netlist, masters)
    sources = def_sources(args.layout)

    # every row has a master and every netlist cell has a row
    for instance, row in rows.items():
        if row["cell"] not in masters:
            fail(f"{instance}: master {row['cell']} is in no LEF file")
    kinds = {instance: master_kind(masters[master]) for instance, master in netlist.masters.items()}
    for instance in netlist.masters:
        if instance not in rows:
            fail(f"{instance} of the netlist has no power row")
        if rows[instance]["cell"] != netlist.masters[instance]:
            fail(f"{instance} is {rows[instance]['cell']} in the power table, {netlist.masters[instance]} in the netlist")
    for instance, row in rows.items():
        if instance not in netlist.masters and master_kind(masters[row["cell"]]) != "physical":
            fail(f"{instance} ({row['cell']}) has a power row but is not in the netlist, so it cannot be classified")
        if instance not in sources:
            fail(f"{instance} is not in the DEF {args.layout}")

    buffers, registers, gates, srams = trace_clock(netlist, masters, kinds, args.clock_port)

    # classes
    classes = {}
    for instance, row in rows.items():
        kind = kinds.get(instance, master_kind(masters[row["cell"]]))
        if kind == "physical":
            classes[instance] = "fill, decap and tap"
        elif SPARE_NAME.match(instance):
            classes[instance] = "spare cells"
        elif kind == "sram":
            classes[instance] = "SRAM models"
        elif kind == "register":
            if instance not in registers:
                fail(f"register {instance} is not clocked from port {args.clock_port}")
            gated = registers[instance]["gate"] is not None
            classes[instance] = "flip-flops behind a clock gate" if gated else "flip-flops on the free clock"
        elif kind == "gate":
            if instance not in gates:
                fail(f"clock gate {instance} is not clocked from port {args.clock_port}")
            classes[instance] = "clock gates"
        elif instance in buffers:
            classes[instance] = CLOCK_BUFFER_CLASSES[buffers[instance]["kind"]]
        elif HOLD_NAME.match(instance):
            if kind != "buffer" or sources[instance] != "TIMING":
                fail(f"{instance} ({row['cell']}, source {sources[instance] or 'none'}) is named as a hold buffer "
                     "but is not a buffer that repair inserted")
            classes[instance] = "hold buffers"
        else:
            classes[instance] = "logic"

    # units
    fixed = {}
    for instance in netlist.masters:
        if SPARE_NAME.match(instance):
            fixed[instance] = "spares"
        elif instance in buffers:
            gate = buffers[instance]["gate"]
            fixed[instance] = "clock tree" if gate is None else named_unit(gate) or "clock tree"
        elif instance in gates:
            fixed[instance] = named_unit(instance) or "clock tree"
        elif named_unit(instance):
            fixed[instance] = named_unit(instance)
    units = assign_units(netlist, fixed)
    for instance in rows:
        if instance not in units:
            units[instance] = PHYSICAL_UNIT

    # totals against sign-off
    sram_counts = collections.Counter(row["cell"] for instance, row in rows.items() if classes[instance] == "SRAM models")
    constants = 0.0
    for master, count in sram_counts.items():
        if master not in macro_mw:
            fail(f"{config} has no [power] macro_mw entry for {master}")
        constants += count * macro_mw[master]
    cell_power = figures["power_mw"] - constants
    table_power = sum(row["total"] for row in rows.values())
    sram_power = sum(row["total"] for instance, row in rows.items() if classes[instance] == "SRAM models")
    macro_models = figures["macro_power_mw"] - constants
    class_power = collections.defaultdict(float)
    class_cells = collections.Counter()
    for instance, row in rows.items():
        class_power[classes[instance]] += row["total"]
        class_cells[classes[instance]] += 1
    class_sum = sum(class_power.values())

    columns = ["flip-flops", "clock", "logic", "SRAM"]
    unit_power = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    for instance, row in rows.items():
        kind = kinds.get(instance, "physical")
        column = {"register": "flip-flops", "gate": "clock", "sram": "SRAM", "physical": "logic"}.get(kind, "logic")
        if instance in buffers:
            column = "clock"
        unit_power[units[instance]][column] += row["total"]
        unit_cells[units[instance]] += 1
    unit_sum = sum(sum(values.values()) for values in unit_power.values())

    checks = [
        ("sum of the instance rows against power_mw less the SRAM constants", table_power, cell_power),
        ("sum of the class table", class_sum, cell_power),
        ("sum of the unit table", unit_sum, cell_power),
        ("SRAM model rows against macro_power_mw less the SRAM constants", sram_power, macro_models),
    ]

    # the columns against sign-off's own groups, which find the clock
    # network and the registers by their timing arcs
    for column, figure in (("flip-flops", "sequential_power_mw"), ("clock", "clock_power_mw"),
                           ("logic", "combinational_power_mw")):
        if not isinstance(figures.get(figure), (int, float)):
            fail(f"{report_path} has no figure {figure}")
        column_sum = sum(unit_power[unit][column] for unit in unit_power)
        checks.append((f"{column} column against {figure}", column_sum, figures[figure]))

    # free registers by the activity at their clock pins
    clock_rate = rates.get(args.clock_port)
    if not clock_rate:
        fail(f"activity has no rate for port {args.clock_port}")
    cycle_rate = clock_rate / 2
    sink_count = collections.Counter()
    for data in list(registers.values()) + list(srams.values()):
        sink_count[data["driver"]] += 1
    for data in gates.values():
        sink_count[data["parent"]] += 1
    for data in buffers.values():
        sink_count[data["parent"]] += 1
    groups = {}
    free_by_activity = 0
    disagree = []
    for instance, data in registers.items():
        clock_pin = f"{instance}.{data['pin']}"
        output = [name for name, _ in netlist.connections[instance]
                  if pin_direction(masters, netlist.masters[instance], name) == "OUTPUT"]
        if clock_pin not in rates:
            fail(f"activity has no rate for {clock_pin}")
        if rates[clock_pin] < 0.999 * clock_rate:
            if data["gate"] is None:
                disagree.append(f"{instance} has no gate but its clock toggles at {rates[clock_pin]:.4g}/s")
            continue
        if data["gate"] is not None:
            disagree.append(f"{instance} is behind {data['gate']} but its clock toggles at the full rate")
        free_by_activity += 1
        if SPARE_NAME.match(instance):
            continue
        if len(output) != 1 or f"{instance}.{output[0]}" not in rates:
            fail(f"activity has no rate for the output of {instance}")
        leaf = data["driver"]
        leaf_share = rows[leaf]["total"] / sink_count[leaf] if leaf in buffers else 0.0
        group = groups.setdefault(register_group(instance), {"flops": 0, "power": 0.0, "changes": 0.0,
                                                            "leaf": 0.0, "words": collections.Counter()})
        group["flops"] += 1
        group["power"] += rows[instance]["total"]
        group["changes"] += rates[f"{instance}.{output[0]}"] / cycle_rate
        group["leaf"] += leaf_share
        group["words"][register_word(instance)] += 1
    for group in groups.values():
        group["share"] = group["changes"] / group["flops"]
        group["gates"] = sum(math.ceil(count / GATE_FANOUT) for count in group["words"].values())
        group["saving"] = (group["power"] - GATED_FLOP_MW * group["flops"] + group["leaf"]
                           - GATE_MW * group["gates"])
    ranked = [name for name, group in groups.items()
              if group["share"] < RANK_SHARE and group["power"] > RANK_POWER_MW]
    ranked.sort(key=lambda name: -groups[name]["power"])
    by_share = sorted(ranked, key=lambda name: groups[name]["share"])
    rest = [name for name in groups if name not in ranked]

    # output
    os.makedirs(args.out, exist_ok=True)
    text = []
    rst = []

    def emit(title, headers, table_rows):
        text.extend([title, ""] + table_text(headers, table_rows) + [""])
        rst.extend([title, "~" * len(title), ""] + table_rst(headers, table_rows) + [""])

    class_rows = [[name, f"{class_cells[name]:,}", mw(class_power[name]), share(class_power[name], class_sum)]
                  for name in CLASSES]
    class_rows.append(["total", f"{sum(class_cells.values()):,}", mw(class_sum), share(class_sum, class_sum)])
    emit("Cell power by class", ["class", "cells", "power (mW)", "share"], class_rows)

    last = ["clock tree", "spares", "rest", PHYSICAL_UNIT]
    order = sorted(unit for unit in unit_power if unit not in last) + [unit for unit in last if unit in unit_power]
    unit_rows = []
    for unit in order:
        values = unit_power[unit]
        total = sum(values.values())
        unit_rows.append([unit, f"{unit_cells[unit]:,}"] + [mw(values[column]) for column in columns]
                         + [mw(total), share(total, unit_sum)])
    unit_rows.append(["total", f"{sum(unit_cells.values()):,}"]
                     + [mw(sum(unit_power[unit][column] for unit in unit_power)) for column in columns]
                     + [mw(unit_sum), share(unit_sum, unit_sum)])
    emit("Cell power by unit (mW)", ["unit", "cells"] + columns + ["total", "share"], unit_rows)

    rank_rows = []
    for name in ranked:
        group = groups[name]
        rank_rows.append([name, f"{group['flops']:,}", mw(group["power"]), f"{group['share']:.4f}",
                          by_share.index(name) + 1, mw(group["leaf"]), group["gates"], mw(group["saving"])])
    rest_flops = sum(groups[name]["flops"] for name in rest)
    rest_power = sum(groups[name]["power"] for name in rest)
    rest_share = sum(groups[name]["changes"] for name in rest) / rest_flops if rest_flops else 0.0
    rank_rows.append([f"the other {len(rest)} groups", f"{rest_flops:,}", mw(rest_power), f"{rest_share:.4f}",
                      "", mw(sum(groups[name]["leaf"] for name in rest)), "", ""])
    listed = [groups[name] for name in ranked]
    rank_rows.append([f"listed ({len(ranked)} groups)", f"{sum(group['flops'] for group in listed):,}",
                      mw(sum(group["power"] for group in listed)), "", "",
                      mw(sum(group["leaf"] for group in listed)), sum(group["gates"] for group in listed),
                      mw(sum(group["saving"] for group in listed))])
    emit("Registers on the free clock that change rarely",
         ["register", "flip-flops", "power (mW)", "change share", "share rank", "leaf share (mW)", "gates",
          "saving (mW)"], rank_rows)

    text.append("Checks")
    text.append("")
    failed = []
    for label, value, reference in checks:
        error = abs(value - reference) / reference if reference else math.inf
        verdict = "ok" if error <= SUM_TOLERANCE else "FAIL"
        text.append(f"  {label}: {value:.4f} mW against {reference:.4f} mW, {100 * error:.4f}% ({verdict})")
        if verdict != "ok":
            failed.append(label)
    text.append(f"  power_mw {figures['power_mw']:.4f} mW, SRAM constants {constants:.4f} mW "
                f"({', '.join(f'{count} x {master} at {macro_mw[master]} mW' for master, count in sorted(sram_counts.items()))})")
    hold = [instance for instance, name in classes.items() if name == "hold buffers"]
    hold_masters = collections.Counter(rows[instance]["cell"] for instance in hold)
    repair = [instance for instance in netlist.masters
              if sources[instance] == "TIMING" and kinds[instance] == "buffer" and classes[instance] == "logic"]
    repair_names = collections.Counter(re.sub(r"\d+$", "*", instance) for instance in repair)
    text.append(f"  hold buffers: {len(hold)} named hold*, each a buffer with SOURCE TIMING in the DEF "
                f"({', '.join(f'{count} {master}' for master, count in hold_masters.most_common())})")
    text.append(f"  other buffers and inverters with SOURCE TIMING, counted as logic: "
                f"{', '.join(f'{count} {name}' for name, count in repair_names.most_common())}")
    by_loads = collections.Counter(units[instance] for instance in netlist.masters if instance not in fixed)
    text.append(f"  units: {len(fixed)} cells by name, {sum(by_loads.values())} unnamed cells by their loads "
                f"({', '.join(f'{count} {unit}' for unit, count in sorted(by_loads.items()))})")
    text.append(f"  clock: {len(buffers)} buffers, {len(gates)} gates, {len(registers)} registers and "
                f"{len(srams)} SRAMs reached from port {args.clock_port}")
    text.append(f"  registers at the full clock rate ({clock_rate:.6g} transitions/s): {free_by_activity}, "
                f"{len(registers) - free_by_activity} slower")
    for line in disagree[:20]:
        text.append(f"  note: {line}")
    if len(disagree) > 20:
        text.append(f"  note: {len(disagree) - 20} more registers whose gate and clock rate disagree")
    nonzero = [instance for instance, name in classes.items() if name == "fill, decap and tap" and rows[instance]["total"]]
    if nonzero:
        text.append(f"  note: {len(nonzero)} fill, decap or tap cells draw power, {nonzero[0]} first")

    with open(os.path.join(args.out, "power_table.txt"), "w") as output:
        output.write("\n".join(text) + "\n")
    with open(os.path.join(args.out, "power_table.rst"), "w") as output:
        output.write("\n".join(rst))
    with open(os.path.join(args.out, "free_registers.tsv"), "w") as output:
        output.write("register\tflip_flops\tpower_mw\tchange_share\tleaf_share_mw\tgates\tsaving_mw\n")
        for name in sorted(groups, key=lambda name: -groups[name]["power"]):
            group = groups[name]
            output.write(f"{name}\t{group['flops']}\t{group['power']:.6f}\t{group['share']:.6f}\t"
                         f"{group['leaf']:.6f}\t{group['gates']}\t{group['saving']:.6f}\n")
    with open(os.path.join(args.out, "instances.tsv"), "w") as output:
        output.write("instance\tcell\tclass\tunit\ttotal_mw\n")
        for instance in sorted(rows):
            output.write(f"{instance}\t{rows[instance]['cell']}\t{classes[instance]}\t{units[instance]}\t"
                         f"{rows[instance]['total']:.9f}\n")
    print("\n".join(text))
    if failed:
        fail(f"sums off by more than {100 * SUM_TOLERANCE:.1f}%: {'; '.join(failed)}")
    print("power table: PASS")


if __name__ == "__main__":
    main()
