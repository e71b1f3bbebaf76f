import argparse

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def read(path):
    cells = {}
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "inst":
                continue
            name, master = fields[1], fields[2]
            if master.startswith(PHYSICAL):
                continue
            cells[name] = (master, fields[3], fields[4], fields[6])
            for pin in fields[7:]:
                pin_name, net = pin.split("=", 1)
                nets.setdefault(net, set()).add((name, pin_name))
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("current")
    parser.add_argument("--nets", help="file for the names of the touched nets")
    parser.add_argument("--cells", help="file for the added, removed, moved and resized cells")
    args = parser.parse_args()

    start_cells, start_nets = read(args.start)
    cells, nets = read(args.current)
    added = sorted(set(cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(cells))
    kept = set(cells) & set(start_cells)
    moved = sorted(name for name in kept if cells[name][1:] != start_cells[name][1:])
    resized = sorted(name for name in kept if cells[name][0] != start_cells[name][0])

    # a net is touched when it is new, its pins changed, or one of its cells moved or changed size
    shifted = set(added) | set(moved) | set(resized)
    touched = sorted(net for net, pins in nets.items()
                     if start_nets.get(net) != pins or any(name in shifted for name, pin in pins))

    print(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}; "
          f"nets touched {len(touched)}")
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("".join(f"{net}\n" for net in touched))
    if args.cells:
        with open(args.cells, "w") as handle:
            for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
                for name in names:
                    handle.write(f"{kind}\t{name}\t{(cells.get(name) or start_cells.get(name))[0]}\n")


if __name__ == "__main__":
    main()
