import sys


def blocks(path):
    """The abstract's pin and obstruction blocks by name, and its other lines in order."""
    named = {}
    rest = []
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None and (stripped.startswith("PIN ") or stripped == "OBS"):
                current = stripped
                named[current] = [line]
                continue
            if current is not None:
                named[current].append(line)
                if (current == "OBS" and stripped == "END") or stripped == "END " + current[4:]:
                    current = None
                continue
            rest.append(line)
    if current is not None:
        sys.exit(f"lef compare: {path} ends inside {current}")
    if not named:
        sys.exit(f"lef compare: {path} holds no pin")
    return named, rest


reference, candidate = (blocks(path) for path in sys.argv[1:3])
differences = []
for name in sorted(set(reference[0]) | set(candidate[0])):
    if reference[0].get(name) != candidate[0].get(name):
        differences.append(name)
if reference[1] != candidate[1]:
    differences.append("lines outside the pin and obstruction blocks")
if differences:
    print(f"FAIL abstract: {len(differences)} blocks differ from the reference: {', '.join(differences[:5])}")
    sys.exit(1)
print(f"abstract: equal to the reference in all {len(reference[0])} pin and obstruction blocks, in another order"
      if open(sys.argv[1]).read() != open(sys.argv[2]).read() else
      f"abstract: equal to the reference byte for byte ({len(reference[0])} blocks)")
