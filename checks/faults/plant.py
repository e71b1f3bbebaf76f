#!/usr/bin/env python3
"""Deliberate test bug: plants one known fault in a built file, in place, so
that the project's own checks can be seen to fail on it."""

import re
import sys


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def move_pin(text, pin="cfg_out_data[5]", step=480):
    start, end = section(text, "PINS")
    body = text[start:end]
    entry = body.index(f"- {pin} ")
    match = re.compile(r"(\+ (?:PLACED|FIXED) \( (-?\d+) )(-?\d+)( \))").search(body, entry)
    moved = f"{match.group(1)}{int(match.group(3)) + step}{match.group(4)}"
    body = body[:match.start()] + moved + body[match.end():]
    return text[:start] + body + text[end:]


def move_pin_pair(text, bit=5, step=480):
    """cfg_in_data and cfg_out_data of one bit moved together, so that the
    pair still abuts and only a comparison with another layout sees it"""
    text = move_pin(text, pin=f"cfg_in_data[{bit}]", step=step)
    return move_pin(text, pin=f"cfg_out_data[{bit}]", step=step)


def flip_macro(text, lane=2):
    pattern = re.compile(r"(- g_lane\\\[%d\\\]\.u_hist\.u_ram fakeram_256x64 \+ \w+ \( -?\d+ -?\d+ \) )(\w+)( ;)" % lane)
    match = pattern.search(text)
    flipped = "FN" if match.group(2) == "N" else "N"
    return text[:match.start()] + match.group(1) + flipped + match.group(3) + text[match.end():]


def swap_slvt(text):
    start, end = section(text, "COMPONENTS")
    body = re.sub(r"(- \S+ \w+?_ASAP7_75t_)(R|L)( )", r"\1SL\3", text[start:end])
    return text[:start] + body + text[end:]


def unclock_sram(text, lane=3):
    start, end = section(text, "NETS")
    body = text[start:end]
    pin = r"\( g_lane\\\[%d\\\]\.u_hist\.u_ram clk \)" % lane
    body, count = re.subn(pin, "", body, count=1)
    if count != 1:
        raise SystemExit("no clock pin of the SRAM found")
    return text[:start] + body + text[end:]


def signal_m7(text):
    start, end = section(text, "NETS")
    body = text[start:end]
    routed = body.index("+ ROUTED M")
    point = re.compile(r"\( (-?\d+) (-?\d+)").search(body, routed)
    x, y = int(point.group(1)), int(point.group(2))
    close = body.index(";", routed)
    body = body[:close] + f"\n      NEW M7 ( {x} {y} ) ( {x} {y + 5000} ) " + body[close:]
    return text[:start] + body + text[end:]


def break_chain(text):
    # the second flip-flop of a chain takes its own output as scan input
    for match in re.finditer(r"SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
        if "SI" in pins and "QN" in pins and not pins["SI"].strip().startswith("scan_in"):
            body = match.group(0)
            body = body.replace(f".SI({pins['SI']})", f".SI({pins['QN']})", 1)
            return text[:match.start()] + body + text[match.end():]
    raise SystemExit("no scan flip-flop with a stitched scan input found")


def slow_arc(text, pin="cfg_out_valid", add_ns=0.9):
    # every delay value in the pin's timing groups grows by add_ns
    unit = re.search(r"time_unit\s*:\s*\"?1(ps|ns)", text)
    if unit and unit.group(1) == "ps":
        add_ns *= 1000.0
    head = re.compile(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(pin)).search(text)
    depth = 0
    for position in range(head.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                break
    block = text[head.start():position]

    def shift(values):
        number = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
        return values.group(1) + re.sub(number, lambda value: f"{float(value.group(0)) + add_ns:.6f}", values.group(2))

    block = re.sub(r"((?:cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{[^}]*?values\s*\(\s*)([^)]*)", shift, block)
    return text[:head.start()] + block + text[position:]


def slow_scan_arc(text):
    # the same fault on a scan output, which only the shift models time
    return slow_arc(text, pin="scan_out[0]")


def edge_strap(text, net="VDD", y=50000):
    # a supply stub on M6 that runs out to the west edge
    start, end = section(text, "SPECIALNETS")
    body = text[start:end]
    routed = body.index("+ ROUTED", body.index(f"- {net} "))
    close = body.index(";", routed)
    body = body[:close] + f"\n      NEW M6 288 + SHAPE STRIPE ( 0 {y} ) ( 3000 {y} ) " + body[close:]
    return text[:start] + body + text[end:]


def sdc_source(text, script="constraints/clocks.sdc"):
    # a hand-off SDC that still reads the project's own constraints
    match = re.search(r"^current_design .*$", text, re.M)
    return text[:match.end()] + f"\nsource {script}" + text[match.end():]



def net_spans(body):
    # each net's name and the span of its connection list, up to its first + or ;
    for match in re.finditer(r"\n\s*- (\S+)((?:\s*\( [^()]* \))*)", body):
        yield match.group(1), match.start(2), match.end(2)


def connections(body):
    nets = {}
    pins = {}
    for name, start, end in net_spans(body):
        members = re.findall(r"\( (\S+) (\S+) \)", body[start:end])
        nets[name] = (start, end, members)
        for member in members:
            pins[member] = name
    return nets, pins


def rewrite_nets(text, edits):
    # edits: net name to (pins removed, pins added), each pin as (instance, pin)
    start, end = section(text, "NETS")
    body = text[start:end]
    nets, _ = connections(body)
    for name in sorted(edits, key=lambda net: nets[net][0], reverse=True):
        net_start, net_end, members = nets[name]
        removed, added = edits[name]
        for pin in removed:
            members.remove(pin)
        members.extend(added)
        listed = "".join(f" ( {instance} {pin} )" for instance, pin in members)
        body = body[:net_start] + listed + body[net_end:]
    return text[:start] + body + text[end:]


def gate_new_sink(text, sink=r"u_cfg.alarm\[0\]$_SDFF_PP0_"):
    # the new flip-flop moves from its free leaf to a leaf behind the first clock gate
    start, end = section(text, "COMPONENTS")
    gate = re.search(r"^\s*- (\S+) ICG\w+", text[start:end], re.M).group(1)
    start, end = section(text, "NETS")
    nets, pins = connections(text[start:end])
    leaf = pins[(gate, "GCLK")]
    while not any(pin == "CLK" for _, pin in nets[leaf][2]):
        buffer = next(instance for instance, pin in nets[leaf][2] if pin == "A")
        leaf = pins[(buffer, "Y")]
    free = pins[(sink, "CLK")]
    return rewrite_nets(text, {free: ([(sink, "CLK")], []), leaf: ([], [(sink, "CLK")])})


def scan_chains(text):
    # each chain's flip-flops in order, and for each link whether the scan
    # input sits on the previous flip-flop's output net itself
    start, end = section(text, "COMPONENTS")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M))
    start, end = section(text, "NETS")
    nets, pins = connections(text[start:end])
    chains = []
    for chain in range(8):
        net = pins[("PIN", f"scan_in[{chain}]")]
        flops = []
        while True:
            reached = []
            pending = [(net, True)]
            while pending:
                current, direct = pending.pop()
                for instance, pin in nets[current][2]:
                    master = masters.get(instance, "")
                    if master.startswith("SDF") and pin == "SI":
                        reached.append((instance, direct))
                    elif pin == "A" and (re.match(r"(BUF|INV|HB)", master) or instance.startswith("scan_out_gate_")):
                        pending.append((pins[(instance, "Y")], False))
                    elif instance == "PIN" and pin.startswith("scan_out"):
                        reached.append((None, direct))
            if len(reached) != 1:
                raise SystemExit(f"chain {chain}: {len(reached)} scan loads after {len(flops)} flip-flops")
            flop, direct = reached[0]
            if flop is None:
                break
            flops.append((flop, direct, net))
            net = pins[(flop, "QN")]
        chains.append(flops)
    return chains


def unbalance_chains(text):
    # one flip-flop leaves a chain of the common length for another, two apart after
    chains = scan_chains(text)
    common = min(len(chain) for chain in chains)
    short = [index for index, chain in enumerate(chains) if len(chain) == common]
    if len(short) < 2:
        raise SystemExit("fewer than two chains of the common length")
    donor, taker = chains[short[0]], chains[short[1]]
    position = next(index for index in range(1, len(donor) - 1) if donor[index][1] and donor[index + 1][1])
    before, moved, after = donor[position - 1][0], donor[position][0], donor[position + 1][0]
    moved_in, moved_out = donor[position][2], donor[position + 1][2]
    link = next(index for index in range(1, len(taker)) if taker[index][1])
    follower, taker_net = taker[link][0], taker[link][2]
    edits = {
        moved_in: ([(moved, "SI")], [(after, "SI")]),
        moved_out: ([(after, "SI")], [(follower, "SI")]),
        taker_net: ([(follower, "SI")], [(moved, "SI")]),
    }
    print(f"{moved} from chain {short[0]} to chain {short[1]} before {follower}")
    return rewrite_nets(text, edits)

def remove_spare(text, spare="spare_00_nand1"):
    # one cell of a spare group goes, with its pins on the nets
    start, end = section(text, "COMPONENTS")
    body, count = re.subn(r"\n\s*- %s \S+[^;]*;" % re.escape(spare), "", text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"no instance {spare}")
    body = re.sub(r"^(\nCOMPONENTS )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) - 1}", body)
    text = text[:start] + body + text[end:]
    start, end = section(text, "NETS")
    _, pins = connections(text[start:end])
    edits = {}
    for (instance, pin), net in pins.items():
        if instance == spare:
            edits.setdefault(net, ([], []))[0].append((instance, pin))
    return rewrite_nets(text, edits)


def load_spare_output(text, spare="spare_00_nand0"):
    # the spare gate's output joins the input net of a functional buffer
    start, end = section(text, "COMPONENTS")
    buffer = re.search(r"^\s*- ((?!spare_|clk|clock)\S+) BUFx\w+ ", text[start:end], re.M).group(1)
    start, end = section(text, "NETS")
    _, pins = connections(text[start:end])
    target = pins[(buffer, "A")]
    edits = {target: ([], [(spare, "Y")])}
    if (spare, "Y") in pins:
        edits[pins[(spare, "Y")]] = ([(spare, "Y")], [])
    print(f"{spare} Y on {target}, the input of {buffer}")
    return rewrite_nets(text, edits)


SPARE_INPUTS = {
    "NAND2": ("A", "B"),
    "NOR2": ("A", "B"),
    "XOR2": ("A", "B"),
    "INV": ("A",),
    "AOI22": ("A1", "A2", "B1", "B2"),
    "OAI22": ("A1", "A2", "B1", "B2"),
}


def tie_used_spare(text, assignment):
    # the assignment's first gate has every input back on the tie net that
    # the base gives its type, while its output still drives the change's net
    with open(assignment) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    kind, spare = next((row[1], row[2]) for row in rows if len(row) > 2 and row[1] in SPARE_INPUTS)
    group = re.fullmatch(r"spare_(\d\d)_\w+", spare).group(1)
    tie = f"spare_{group}_{'high' if kind in ('NAND2', 'OAI22') else 'low'}"
    start, end = section(text, "NETS")
    _, pins = connections(text[start:end])
    edits = {}
    for pin in SPARE_INPUTS[kind]:
        net = pins[(spare, pin)]
        if net != tie:
            edits.setdefault(net, ([], []))[0].append((spare, pin))
            edits.setdefault(tie, ([], []))[1].append((spare, pin))
    print(f"{spare} ({kind}) {', '.join(pin for pin in SPARE_INPUTS[kind])} on {tie}")
    return rewrite_nets(text, edits)


def shrink_core(text, step=2160):
    """the rows of the core's top grid step removed, as if the outline were
    one step of 2.16 um lower"""
    rows = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*;\n", re.M)
    tops = [int(match.group(1)) for match in rows.finditer(text)]
    limit = max(tops) + 270 - step
    return rows.sub(lambda match: "" if int(match.group(1)) >= limit else match.group(0), text)

FAULTS = {
    "move-pin": move_pin,
    "move-pin-pair": move_pin_pair,
    "flip-macro": flip_macro,
    "swap-slvt": swap_slvt,
    "unclock-sram": unclock_sram,
    "signal-m7": signal_m7,
    "break-chain": break_chain,
    "slow-arc": slow_arc,
    "slow-scan-arc": slow_scan_arc,
    "edge-strap": edge_strap,
    "sdc-source": sdc_source,
    "gate-new-sink": gate_new_sink,
    "unbalance-chains": unbalance_chains,
    "remove-spare": remove_spare,
    "load-spare-output": load_spare_output,
    "shrink-core": shrink_core,
    "tie-used-spare": tie_used_spare,
}

# modes that read files besides the one they plant in
ARGUMENTS = {
    "tie-used-spare": ["ASSIGNMENT"],
}

if __name__ == "__main__":
    mode = sys.argv[1] if len(sys.argv) > 1 else ""
    if mode not in FAULTS or len(sys.argv) != 3 + len(ARGUMENTS.get(mode, [])):
        usage = f"usage: plant.py {{{'|'.join(FAULTS)}}} FILE"
        for name, arguments in ARGUMENTS.items():
            usage += f"\n       plant.py {name} FILE {' '.join(arguments)}"
        raise SystemExit(usage)
    path = sys.argv[2]
    with open(path) as handle:
        original = handle.read()
    planted = FAULTS[mode](original, *sys.argv[3:])
    if planted == original:
        raise SystemExit(f"{mode}: nothing changed in {path}")
    with open(path, "w") as handle:
        handle.write(planted)
    print(f"planted {mode} in {path}")
