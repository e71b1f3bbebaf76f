import argparse
import gzip
import hashlib
import re
import sys
import threading
from collections import defaultdict

import numpy

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
BUFFERS = ("BUF", "HB")
CLOCK_PINS = {"CLK", "clk"}
PREFIX = "eco_alarm"
# random patterns, in words of 64
WORDS = 512


def family(master):
    name = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x(p\d+|\d+)(p\d+)?f?$", "", name)


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return match.group(1) if match else None


def read_functions(paths):
    """Output pin functions of each cell, by cell name without its threshold flavour."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
                if match:
                    cell = re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if expression in ("0", "1"):
                        expression = "ZERO" if expression == "0" else "~ZERO"
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    def __init__(self):
        self.insts = {}          # name: (master, {pin: net})
        self.ports = {}          # name: (direction, net)
        self.driver = {}         # net: (inst, pin) or ("", port)
        self.loads = defaultdict(list)
        self.location = {}
        self.status = {}
        # database names may escape brackets; the netlists' names do not
        self.exact = {}

    def index(self, directions):
        for port, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "INPUT":
                self.driver[net] = ("", port)
            else:
                self.loads[net].append(("", port))
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if directions(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def read_dump(path):
    netlist = Netlist()
    masters = {}
    clock_nets = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "master":
                masters[fields[1]] = (fields[2], dict(field.split("=", 1) for field in fields[3:]))
            elif kind == "port":
                netlist.ports[fields[1]] = (fields[2], None if fields[3] == "-" else fields[3])
            elif kind == "inst":
                name, master = fields[1].replace("\\", ""), fields[2]
                netlist.exact[name] = fields[1]
                pins = dict(field.split("=", 1) for field in fields[7:])
                netlist.insts[name] = (master, pins)
                netlist.location[name] = (int(fields[3]), int(fields[4]))
                netlist.status[name] = fields[5]
            elif kind == "clock_net":
                clock_nets.add(fields[1])
    return netlist, masters, clock_nets


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            rest = words[1].strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            if match:
                high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        port = f"{plain(name)}[{bit}]"
                        netlist.ports[port] = (words[0].upper(), port)
            else:
                for name in rest.split(","):
                    netlist.ports[plain(name)] = (words[0].upper(), plain(name))
            continue
        if words[0] in ("wire", "assign", "reg"):
            if words[0] == "assign":
                raise SystemExit(f"cone_patch: assign not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"cone_patch: unread statement: {statement[:80]}")
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [plain(item) for item in value.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                if "'b" in value:
                    raise SystemExit(f"cone_patch: constant not handled on {name}/{pin}")
                pins[pin] = plain(value)
        netlist.insts[name] = (master, pins)
    return netlist


class Keys:
    """Structural keys of a netlist's nets."""

    def __init__(self, netlist, masters, functions=None):
        self.netlist = netlist
        self.masters = masters
        self.functions = functions
        self.memo = {}
        self.inverted = {}
        self.values = {}

    def leaf(self, identity):
        seed = int(hashlib.sha1(identity.encode()).hexdigest()[:15], 16)
        return numpy.frombuffer(numpy.random.default_rng(seed).bytes(WORDS * 8), dtype=numpy.uint64)

    def value(self, net):
        """The net's values under the shared random patterns."""
        if net in self.values:
            return self.values[net]
        driver = self.netlist.driver.get(net)
        if driver is None:
            result = self.leaf(f"undriven {net}")
        elif driver[0] == "":
            result = self.leaf(f"port {driver[1]}")
        else:
            inst, pin = driver
            master, pins = self.netlist.insts[inst]
            if self.is_boundary(master):
                result = self.leaf(self.leaf_name(inst, pin))
            else:
                cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
                if (cell, pin) not in self.functions:
                    raise SystemExit(f"cone_patch: no function for {master}/{pin}")
                names = {p: self.value(n) for p, n in pins.items() if self.direction(master, p) != "OUTPUT"}
                names["ZERO"] = numpy.zeros(WORDS, dtype=numpy.uint64)
                result = eval(self.functions[(cell, pin)], {}, names)
        self.values[net] = result
        return result

    def leaf_name(self, inst, pin):
        return f"register {inst} {pin}"

    def depends(self, net, leaves):
        """Whether the net's fan-in reaches one of the named register outputs."""
        if not hasattr(self, "reach"):
            self.reach = {}
        if net in self.reach:
            return self.reach[net]
        result = False
        driver = self.netlist.driver.get(net)
        if driver is not None and driver[0] != "":
            inst, pin = driver
            master, pins = self.netlist.insts[inst]
            if self.is_boundary(master):
                result = self.leaf_name(inst, pin) in leaves
            else:
                result = any(self.depends(n, leaves) for p, n in pins.items()
                             if self.direction(master, p) != "OUTPUT")
        self.reach[net] = result
        return result

    def signature(self, net):
        return hashlib.sha1(self.value(net).tobytes()).hexdigest()


    def is_boundary(self, master):
        kind = self.masters[master][0] if master in self.masters else "CORE"
        return kind.startswith("BLOCK") or family(master).startswith(SEQUENTIAL)

    def digest(self, text):
        return hashlib.sha1(text.encode()).hexdigest()

    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        driver = self.netlist.driver.get(net)
        if driver is None:
            result = self.digest(f"undriven {net}")
        elif driver[0] == "":
            result = self.digest(f"port {driver[1]}")
        else:
            inst, pin = driver
            master, pins = self.netlist.insts[inst]
            kind = family(master)
            if self.is_boundary(master):
                result = self.digest(f"register {inst} {pin}")
            elif kind.startswith("TIEHI"):
                result = self.digest("constant 1")
            elif kind.startswith("TIELO"):
                result = self.digest("constant 0")
            elif kind.startswith(BUFFERS):
                result = self.key(pins["A"])
            elif kind == "INV":
                inner = self.key(pins["A"])
                if inner in self.inverted:
                    result = self.inverted[inner]
                else:
                    result = self.digest(f"INV {inner}")
                    self.inverted[result] = inner
            else:
                inputs = sorted(f"{p}={self.key(n)}" for p, n in pins.items()
                                if self.direction(master, p) != "OUTPUT")
                result = self.digest(f"{kind} {pin} " + " ".join(inputs))
        self.memo[net] = result
        return result

    def direction(self, master, pin):
        pins = self.masters[master][1]
        if pin in pins:
            return pins[pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        for name, direction in pins.items():
            if re.sub(r"\[\d+\]$", "", name) == base:
                return direction
        raise SystemExit(f"cone_patch: no pin {pin} on {master}")

    def endpoints(self):
        """Register, macro and clock gate inputs, and output ports, with the net of each."""
        result = {}
        for name, (master, pins) in self.netlist.insts.items():
            if not self.is_boundary(master):
                continue
            for pin, net in pins.items():
                if pin in CLOCK_PINS or self.direction(master, pin) == "OUTPUT":
                    continue
                # the scan pins are the layout's own
                if family(master) == "SDFH" and pin in ("SE", "SI"):
                    continue
                result[(name, pin)] = net
        for port, (direction, net) in self.netlist.ports.items():
            if direction == "OUTPUT" and net is not None and not port.startswith("scan_out"):
                result[("", port)] = net
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist dump of the start database")
    parser.add_argument("--eco", required=True, help="ECO synthesis netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="cell libraries with functions")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start, masters, clock_nets = read_dump(args.start)
    functions = read_functions(args.liberty)
    directions = lambda master, pin: Keys(None, masters).direction(master, pin)
    start.index(directions)
    eco = read_verilog(args.eco)
    eco.index(directions)

    start_keys = Keys(start, masters, functions)
    eco_keys = Keys(eco, masters, functions)
    start_ends = start_keys.endpoints()
    eco_ends = eco_keys.endpoints()

    report = open(args.report, "w")
    new_registers = sorted({name for name, pin in eco_ends if name and name not in start.insts})
    gone = sorted(end for end in start_ends if end[0] not in eco.insts and end[0] != "")
    if gone:
        raise SystemExit(f"cone_patch: registers gone in the ECO netlist: {gone[:5]}")
    missing = sorted(end for end in eco_ends if end[0] and end[0] not in new_registers and end not in start_ends)
    if missing:
        raise SystemExit(f"cone_patch: endpoints missing in the start database: {missing[:5]}")
    new_leaves = {eco_keys.leaf_name(name, "QN") for name in new_registers}

    # an endpoint is rebuilt where its values under the shared random patterns
    # differ, or where it reads a new register, since a change behind a decode
    # of one address in 256 can hide from the patterns
    def differs(end):
        if end not in start_ends or eco_keys.depends(eco_ends[end], new_leaves):
            return True
        return eco_keys.signature(eco_ends[end]) != start_keys.signature(start_ends[end])

    to_build = sorted(end for end in eco_ends if differs(end))
    if any(name == "" for name, pin in to_build):
        raise SystemExit("cone_patch: an output port's cone changed, which this script does not rewire")
    print(f"endpoints: {len(eco_ends)} in the ECO netlist, {len(to_build)} changed, "
          f"{len(new_registers)} of them on new registers", file=report)

    # database nets are reused where their structure matches, never by their
    # patterns alone: that once gave the threshold a write decode that missed
    # its address; clock nets are never reused
    by_key = defaultdict(list)
    for net in start.driver:
        if net not in clock_nets:
            by_key[start_keys.key(net)].append(net)

    edits = []
    new_nets = {}        # key: net
    reused = {}          # ECO netlist net: database net
    new_insts = {}       # ECO netlist instance: new instance
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{PREFIX}_{kind}_{counter[0]}"

    for name in new_registers:
        master, pins = eco.insts[name]
        if family(master) != "DFFHQN":
            raise SystemExit(f"cone_patch: new register {name} is a {master}")
        if eco_keys.key(pins["CLK"]) != eco_keys.digest("port clk"):
            raise SystemExit(f"cone_patch: new register {name} is not on the free clock")
        scan_master = f"SDFHx1_ASAP7_75t_{vt_of(master)}"
        edits.append(("register", name, scan_master))
        output = new_name("net")
        edits.append(("net", output))
        edits.append(("connect", name, "QN", output))
        new_nets[eco_keys.key(pins["QN"])] = output
        new_insts[name] = name

    def build(net):
        key = eco_keys.key(net)
        if key in new_nets:
            return new_nets[key]
        candidates = by_key.get(key)
        if candidates:
            driven = [candidate for candidate in candidates if start.driver[candidate][0] != ""]
            reused[net] = (driven or candidates)[0]
            return reused[net]
        inst, pin = eco.driver[net]
        if inst == "" or eco_keys.is_boundary(eco.insts[inst][0]):
            raise SystemExit(f"cone_patch: no database net for {net} ({inst} {pin})")
        master, pins = eco.insts[inst]
        copy = new_name("cell")
        new_insts[inst] = copy
        outputs = {}
        for out_pin, out_net in pins.items():
            if eco_keys.direction(master, out_pin) == "OUTPUT":
                created = new_name("net")
                new_nets[eco_keys.key(out_net)] = created
                outputs[out_pin] = created
        inputs = {}
        for in_pin, in_net in pins.items():
            if eco_keys.direction(master, in_pin) != "OUTPUT":
                inputs[in_pin] = build(in_net)
        edits.append(("cell", copy, master))
        for out_pin, created in outputs.items():
            edits.append(("net", created))
            edits.append(("connect", copy, out_pin, created))
        for in_pin, source in inputs.items():
            edits.append(("connect", copy, in_pin, source))
        return new_nets[key]

    sys.setrecursionlimit(200000)
    rewired = []
    for name, pin in to_build:
        net = build(eco.insts[name][1][pin])
        if name in start.insts and start.insts[name][1].get(pin) == net:
            continue
        rewired.append((name, pin, net))

    # the model after the edits, to find the gates that are left without loads
    loads = defaultdict(set)
    for net, pins in start.loads.items():
        loads[net] = set(pins)
    for edit in edits:
        if edit[0] == "connect":
            loads[edit[3]].add((edit[1], edit[2]))
    for name, pin, net in rewired:
        if name in start.insts:
            old = start.insts[name][1].get(pin)
            if old is not None:
                loads[old].discard((name, pin))
                edits.append(("disconnect", name, pin))
        edits.append(("connect", name, pin, net))
        loads[net].add((name, pin))

    removed = []
    queue = [start.driver[start.insts[name][1][pin]][0] for name, pin, net in rewired
             if name in start.insts and pin in start.insts[name][1]]
    seen = set()
    while queue:
        inst = queue.pop()
        if inst == "" or inst in seen or inst not in start.insts:
            continue
        master, pins = start.insts[inst]
        if start_keys.is_boundary(master) or start.status.get(inst) == "FIRM":
            continue
        outputs = [net for pin, net in pins.items() if start_keys.direction(master, pin) == "OUTPUT"]
        if any(loads[net] for net in outputs):
            continue
        seen.add(inst)
        removed.append(inst)
        for pin, net in pins.items():
            if start_keys.direction(master, pin) != "OUTPUT":
                loads[net].discard((inst, pin))
                if not loads[net] and net in start.driver:
                    queue.append(start.driver[net][0])
    for inst in removed:
        edits.append(("remove", inst))

    # first places: each new cell at the mean of its neighbours, relaxed a few rounds
    neighbours = defaultdict(set)
    net_members = defaultdict(set)
    for edit in edits:
        if edit[0] == "connect":
            net_members[edit[3]].add(edit[1])
    for net, members in net_members.items():
        everyone = set(members)
        driver = start.driver.get(net)
        if driver and driver[0]:
            everyone.add(driver[0])
        everyone |= {inst for inst, pin in start.loads.get(net, []) if inst and inst not in removed}
        for member in members:
            neighbours[member] |= everyone - {member}
    created = [edit[1] for edit in edits if edit[0] in ("cell", "register")]
    place = {}
    for _ in range(30):
        for inst in created:
            points = [place.get(other, start.location.get(other)) for other in neighbours[inst]]
            points = [point for point in points if point is not None]
            if points:
                place[inst] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for inst in created:
        if inst not in place:
            raise SystemExit(f"cone_patch: no place found for {inst}")
        edits.append(("place", inst, place[inst][0], place[inst][1]))

    cells = sum(1 for edit in edits if edit[0] == "cell")
    print(f"endpoints rewired: {len(rewired)}", file=report)
    print(f"new registers: {len(new_registers)}", file=report)
    print(f"new gates: {cells}", file=report)
    print(f"gates removed: {len(removed)}", file=report)
    print(f"database nets reused as cone inputs: "
          f"{len({edit[3] for edit in edits if edit[0] == 'connect' and not edit[3].startswith(PREFIX)})}", file=report)
    for name, pin, net in rewired:
        print(f"rebuilt {name}/{pin}", file=report)
    for inst in removed:
        print(f"removed {inst} {start.insts[inst][0]}", file=report)
    report.close()

    # the database escapes the brackets of a register's name as its Verilog
    # reader does; a new register named otherwise loses its parasitics when a
    # SPEF is read back
    def database_name(name):
        if name in start.exact:
            return start.exact[name]
        if name in new_registers:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    with open(args.edits, "w") as handle:
        for edit in edits:
            if edit[0] in ("register", "connect", "disconnect", "remove", "place"):
                edit = (edit[0], database_name(edit[1])) + tuple(edit[2:])
            print("\t".join(str(field) for field in edit), file=handle)


def run(outcome):
    try:
        main()
    except SystemExit as stop:
        outcome.append(stop.code)
    except Exception as error:
        outcome.append(f"cone_patch: {error!r}")


# the cones are walked by recursion, which needs a deep stack
if __name__ == "__main__":
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    thread = threading.Thread(target=run, args=(outcome,))
    thread.start()
    thread.join()
    if outcome and outcome[0] not in (None, 0):
        sys.exit(outcome[0])
