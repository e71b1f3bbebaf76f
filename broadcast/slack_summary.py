import csv
import sys
from pathlib import Path

folder = Path(sys.argv[1])


def table(name):
    path = folder / f"{name}.tsv"
    if not path.is_file():
        sys.exit(f"slack summary: no {path}")
    with open(path) as handle:
        return {(row["kind"], row["name"]): row for row in csv.DictReader(handle, delimiter="\t")}


runs = {key: table(key) for key in ("before_SS", "after_SS", "before_FF", "after_FF")}
rows = list(runs["after_SS"])
print(f"{'kind':9} {'name':38} {'term':16} {'SS setup before':>15} {'after':>7} {'FF hold before':>14} {'after':>7}")
worst_setup = worst_hold = None
for key in rows:
    for run in runs.values():
        if key not in run:
            sys.exit(f"slack summary: {key[1]} is missing from a table")
    setup = runs["after_SS"][key]["setup_ps"]
    hold = runs["after_FF"][key]["hold_ps"]
    if setup in ("absent",) or hold in ("absent",):
        sys.exit(f"slack summary: {key[1]} is absent from the change's layout")
    if setup != "-":
        worst_setup = float(setup) if worst_setup is None else min(worst_setup, float(setup))
    if hold != "-":
        worst_hold = float(hold) if worst_hold is None else min(worst_hold, float(hold))
    print(f"{key[0]:9} {key[1]:38} {runs['after_SS'][key]['term']:16} {runs['before_SS'][key]['setup_ps']:>15} {setup:>7}"
          f" {runs['before_FF'][key]['hold_ps']:>14} {hold:>7}")
if worst_setup is None or worst_hold is None:
    sys.exit("slack summary: no slack was read")
print(f"worst after the change: setup {worst_setup:.1f} ps at SS, hold {worst_hold:.1f} ps at FF")
