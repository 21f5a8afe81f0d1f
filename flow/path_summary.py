#!/usr/bin/env python3
# =============================================================================
# path_summary.py : one line per logic group from path_groups.tcl
# =============================================================================
"""Summarize a path_groups.tcl report: slack, clock arrivals, cell and wire
delay of the data path, and the number of cells on it."""

import re
import sys

OUTPUTS = ("Y", "X", "Q", "Q_N", "GCLK")
ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(\S+\)")


def is_output(pin):
    name = pin.split("/")[-1]
    return name in OUTPUTS or name.startswith("A_DOUT")


def summarize(block):
    lines = block.splitlines()
    name, slack = lines[0].split()[:2]
    if slack == "none":
        return None
    text = [line for line in lines if not line.startswith("#")]
    start = next(line.split(":", 1)[1].split()[0] for line in text if line.startswith("Startpoint:"))
    end = next(line.split(":", 1)[1].split()[0] for line in text if line.startswith("Endpoint:"))
    arrival = next(i for i, line in enumerate(text) if "data arrival time" in line)
    launch = [ROW.match(line) for line in text[:arrival]]
    launch = [(float(m.group(1)), float(m.group(2)), m.group(3)) for m in launch if m]
    capture = [ROW.match(line) for line in text[arrival + 1:]]
    capture = [(float(m.group(1)), float(m.group(2)), m.group(3)) for m in capture if m]
    setup = next((float(line.split()[0]) for line in text[arrival + 1:] if "library setup time" in line), 0.0)

    # A register starts at its clock pin, a port at its own row
    first = next(i for i, row in enumerate(launch) if row[2].startswith(start + "/") or row[2] == start)
    launch_latency = launch[first][1] if launch[first][2] != start else 0.0
    data = launch[first + 1:]
    cell = sum(row[0] for row in data if is_output(row[2]))
    wire = sum(row[0] for row in data if not is_output(row[2]))
    cells = sum(1 for row in data if is_output(row[2]))
    edge = capture[0][1] if capture else 0.0
    capture_latency = next((row[1] - edge for row in capture if row[2].startswith(end + "/")), 0.0)
    return (name, float(slack), launch_latency, capture_latency, cell + wire, cell, wire, -setup, cells, start, end)


def main():
    blocks = re.split(r"^#GROUP ", open(sys.argv[1]).read(), flags=re.M)[1:]
    if not blocks:
        sys.exit(f"no groups in {sys.argv[1]}")
    print(f"{'group':14s} {'slack':>7s} {'launch':>7s} {'capture':>7s} {'data':>6s} {'cells':>6s} {'wires':>6s} {'setup':>6s} {'count':>5s}  start -> end")
    for block in blocks:
        row = summarize(block)
        if row is None:
            continue
        print("{:14s} {:7.3f} {:7.3f} {:7.3f} {:6.3f} {:6.3f} {:6.3f} {:6.3f} {:5d}  {} -> {}".format(*row))


if __name__ == "__main__":
    main()
