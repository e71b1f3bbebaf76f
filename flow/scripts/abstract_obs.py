"""Rewrites the obstructions of the block's abstract LEF for abutment and for
routes over the block.

Every layer that the block fills is blocked over the die, except that each
metal's obstruction stops half its minimum spacing short of the west and east
edges, where only the packet pins reach, and the layers left to the chip
(M7) are blocked only where the block has shapes."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"abstract_obs: {message}")


def obstructions(text):
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if start < 0 or end < 0:
        fail("no OBS section")
    layers = {}
    layer = None
    for line in text[start:end].splitlines()[2:]:
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            layers.setdefault(layer, [])
        elif fields[:1] == ["RECT"] and layer is not None:
            layers[layer].append([float(value) for value in fields[1:5]])
        elif fields:
            fail(f"unparsed OBS line: {line.strip()}")
    return start, end, layers


def metal_spacings(tech_text):
    spacings = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", tech_text, re.S | re.M):
        body = match.group(2)
        if re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
            # plain SPACING, or else the narrowest entry of the spacing table
            spacing = re.search(r"^\s*SPACING ([\d.]+)\s*;", body, re.M)
            if spacing is None:
                spacing = re.search(r"^\s*WIDTH 0(?:\.0)? ([\d.]+)", body, re.M)
            if spacing is None:
                fail(f"no minimum spacing for {match.group(1)}")
            spacings[match.group(1)] = float(spacing.group(1))
    return spacings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("blanket", help="abstract with every used layer blocked")
    parser.add_argument("detail", help="abstract with the block's own shapes")
    parser.add_argument("tech", help="technology LEF")
    parser.add_argument("output")
    parser.add_argument("--open-layers", default="M7")
    arguments = parser.parse_args()

    blanket = open(arguments.blanket).read()
    detail = open(arguments.detail).read()
    spacings = metal_spacings(open(arguments.tech).read())
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", blanket, re.M)
    if size is None:
        fail("no SIZE in the abstract")
    width = float(size.group(1))

    start, end, layers = obstructions(blanket)
    _, _, detail_layers = obstructions(detail)
    open_layers = arguments.open_layers.split()

    lines = ["", "  OBS"]
    for layer, rects in layers.items():
        if layer in open_layers:
            rects = detail_layers.get(layer, [])
        if layer in spacings:
            band = spacings[layer] / 2.0
            rects = [[max(x0, band), y0, min(x1, width - band), y1] for x0, y0, x1, y1 in rects]
            rects = [rect for rect in rects if rect[2] > rect[0]]
        if not rects:
            continue
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects)
    with open(arguments.output, "w") as handle:
        handle.write(blanket[:start] + "\n".join(lines) + blanket[end:])
    print(f"abstract_obs: {len(layers)} layers, {', '.join(open_layers)} open but for "
          f"{sum(len(detail_layers.get(layer, [])) for layer in open_layers)} shapes")


if __name__ == "__main__":
    main()
