import re
import sys

POINT = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
LINE_VALUE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")


def paths(text):
    for chunk in text.split("Startpoint: ")[1:]:
        yield "Startpoint: " + chunk


def parse(chunk):
    lines = chunk.splitlines()
    start = lines[0].split()[1]
    end = next(line.split()[1] for line in lines if line.startswith("Endpoint:"))
    slack = None
    for line in lines:
        if line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
            slack = float(line.split()[0])
    if slack is None:
        raise SystemExit(f"no slack for {start} -> {end}")

    # sections: launch clock and data, then the capture clock
    sections = chunk.split("data arrival time")
    launch, capture = sections[0], sections[1]

    clock_at_launch = None
    clock_to_output = 0.0
    cell = wire = 0.0
    cells = 0
    clock_part = True
    sram = False
    for line in launch.splitlines():
        match = POINT.match(line)
        if not match:
            continue
        delay, time, pin, master = float(match[1]), float(match[2]), match[3], match[4]
        if clock_part:
            if pin.endswith("/CLK") or pin.endswith("/clk"):
                clock_at_launch = time
                clock_part = False
            continue
        if pin.startswith(start.split("/")[0]) and clock_at_launch is None:
            continue
        if "fakeram" in master:
            sram = True
        is_input = not any(pin.endswith(suffix) for suffix in ("/Y", "/QN", "/Q", "/CON", "/SN", "/GCLK")) and "rd_out" not in pin
        if "/" not in pin:
            continue
        if is_input:
            wire += delay
            end_pin = pin.rsplit("/", 1)[1]
        elif pin.startswith(start + "/"):
            clock_to_output = delay
        else:
            cell += delay
            cells += 1
    if clock_at_launch is None:
        # an input port starts the path: its delay counts as the launch
        clock_at_launch = 0.0

    clock_at_capture = None
    setup = 0.0
    pessimism = 0.0
    period = None
    for line in capture.splitlines():
        match = POINT.match(line)
        if match and (match[3].endswith("/CLK") or match[3].endswith("/clk")):
            clock_at_capture = float(match[2])
        text = line.strip()
        value = LINE_VALUE.match(line)
        if value and "clock clk (rise edge)" in text and period is None:
            period = float(value[2])
        if value and text.endswith("clock reconvergence pessimism"):
            pessimism = float(value[1])
        if value and (text.endswith("library setup time") or text.endswith("library hold time")):
            setup = float(value[1])
    if clock_at_capture is None:
        clock_at_capture = period or 0.0
    skew = clock_at_capture - (period or 0.0) - clock_at_launch
    return dict(start=start, end=end, end_pin=end_pin, slack=slack, launch=clock_to_output,
                cell=cell, wire=wire, cells=cells,
                skew=skew, pessimism=pessimism, check=setup, sram=sram)


def main():
    for path in sys.argv[1:]:
        with open(path) as report:
            text = report.read()
        rows = [parse(chunk) for chunk in paths(text)]
        if not rows:
            raise SystemExit(f"no paths in {path}")
        print(path)
        for row in rows:
            print("  {start} -> {end}/{end_pin}: slack {slack:+.1f} ps, clock to output {launch:.1f} ps, "
                  "cells {cell:.1f} ps in {cells}, wires {wire:.1f} ps, "
                  "capture minus launch clock {skew:+.1f} ps, pessimism removed {pessimism:.1f} ps, "
                  "library check {check:+.1f} ps{sram}".format(
                      **{key: value for key, value in row.items() if key != "sram"},
                      sram=", through an SRAM" if row["sram"] else ""))


if __name__ == "__main__":
    main()
