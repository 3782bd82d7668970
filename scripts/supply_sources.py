#!/usr/bin/env python3
"""Writes the supply feed points into sign-off configurations.

The chip's M8 stripes cross the block west to east every 32.4 um for each net, and feed every
M7 strap of their net where they cross it. The straps follow flow/pdn.tcl: VSS first, 2.7 um
into the core, then VDD and VSS alternating every 1.8 um, each 0.544 um wide inside the core.
"""
import re
import sys

ROW_PITCH = 32.4
FIRST_ROW = {"VDD": 21.6, "VSS": 5.4}
STRAP_OFFSET = 2.7
STRAP_PITCH = 3.6
STRAP_WIDTH = 0.544


def core_area(config):
    with open(config) as text:
        match = re.search(r"^export CORE_AREA \?= (.*)$", text.read(), re.M)
    return [float(value) for value in match.group(1).split()]


def sources(core):
    llx, lly, urx, ury = core
    points = {}
    for net, start in (("VSS", 0.0), ("VDD", STRAP_PITCH / 2)):
        xs = []
        x = llx + STRAP_OFFSET + start
        while x + STRAP_WIDTH / 2 <= urx:
            xs.append(round(x, 3))
            x += STRAP_PITCH
        ys = []
        y = FIRST_ROW[net]
        while y <= ury:
            if y >= lly:
                ys.append(round(y, 1))
            y += ROW_PITCH
        points[net] = [(x, y) for y in ys for x in xs]
    return points


def block(points):
    lines = ["# feed points: written by scripts/supply_sources.py"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        row = []
        for x, y in points[net]:
            row.append(f'["M7", {x}, {y}]')
            if len(row) == 5:
                lines.append("  " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("  " + ", ".join(row) + ",")
        lines[-1] = lines[-1].rstrip(",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: supply_sources.py flow/config.mk signoff/NAME.toml ...")
    text = block(sources(core_area(sys.argv[1])))
    pattern = re.compile(r"(# feed points: written by scripts/supply_sources.py\n)?"
                         r"sources\.VDD = \[.*?\]\nsources\.VSS = \[.*?\]\n", re.S)
    for path in sys.argv[2:]:
        with open(path) as config:
            old = config.read()
        new, count = pattern.subn(lambda _: text, old)
        if count != 1:
            sys.exit(f"{path}: no sources.VDD and sources.VSS lists found")
        with open(path, "w") as config:
            config.write(new)


if __name__ == "__main__":
    main()
