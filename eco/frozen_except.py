import sys

BEGIN = "  # the gates of the replaced cones, which the cone edits removed; generated"
END = "  # end of the removed gates"

report, config = sys.argv[1], sys.argv[2]
names = [line.split()[1] for line in open(report) if line.startswith("removed ")]
if not names:
    sys.exit(f"frozen_except: no removed gates in {report}")

lines = [BEGIN, "  # by eco/frozen_except.py (make eco-frozen-except) from the cone report"]
for index in range(0, len(names), 6):
    lines.append("  " + " ".join(f'"{name}",' for name in names[index:index + 6]))
lines.append(END)

text = open(config).read().split("\n")
if BEGIN not in text or END not in text:
    sys.exit(f"frozen_except: no generated block in {config}")
first = text.index(BEGIN)
last = text.index(END)
text[first:last + 1] = lines
open(config, "w").write("\n".join(text))
print(f"frozen_except: {len(names)} removed gates listed")
