#!/usr/bin/env python3
"""Clock latency of each clock's registers, as a sign-off run's timing read it.

usage: clock_latency.py RUN_FOLDER [MODE]

Reads timing/MODE/CORNER/sta.tsv of the run folder (MODE func unless given)
for the corners SS and FF, whose 'sink' rows give each register clock pin's
clock arrival in ns, and prints for each clock and corner the number of
register clock pins (pin name CLK) with the mean and the range in ps. A
missing file, an unreadable row or a clock with no register fails.
"""
import sys
from pathlib import Path


def fail(message):
    print(f"CLOCK LATENCY FAIL: {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "sink":
            continue
        if len(fields) != 4:
            fail(f"{path}:{number}: a sink row has {len(fields)} fields, not 4")
        clock, pin, value = fields[1], fields[2], fields[3]
        try:
            arrival = float(value) * 1000.0
        except ValueError:
            fail(f"{path}:{number}: unreadable arrival {value!r}")
        if pin.rsplit("/", 1)[-1] == "CLK":
            arrivals.setdefault(clock, []).append(arrival)
    if not arrivals:
        fail(f"{path} has no register clock pin")
    return arrivals


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: clock_latency.py RUN_FOLDER [MODE]")
    run = Path(sys.argv[1])
    mode = sys.argv[2] if len(sys.argv) == 3 else "func"
    corners = {corner: read(run / "timing" / mode / corner / "sta.tsv") for corner in ("SS", "FF")}
    clocks = sorted(set().union(*corners.values()))
    print("clock     corner  registers  mean (ps)  range (ps)")
    for clock in clocks:
        for corner, arrivals in corners.items():
            values = arrivals.get(clock)
            if not values:
                fail(f"clock {clock} has no register at {corner}")
            print(f"{clock:9} {corner:6}  {len(values):9}  {sum(values) / len(values):9.0f}  "
                  f"{min(values):.0f} to {max(values):.0f}")


if __name__ == "__main__":
    main()
