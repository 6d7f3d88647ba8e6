#!/usr/bin/env python3
# ============================================================================
# view_slews_table.py : summary of the views' input transitions, as RST
# ============================================================================
"""Prints, for each input bus of each level, the range of the transitions
in constraints/rdi_view_transitions.tsv (the larger of rise and fall of each
pin) at the slow and fast corners, and the largest spread over the four
partitions, as an RST table for the integration notes."""

import re
import sys
from collections import defaultdict


def bus_of(level, port):
    bus = re.sub(r"\[\d+\]$", "", port)
    if level == "rdi_top":
        bus = re.sub(r"^(lane|rst_lane|clk_lane)\d", r"\1<l>", bus)
    return bus


def main(path):
    figures = defaultdict(list)
    spreads = defaultdict(list)
    rows = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"unparsed line in {path}: {line.strip()}")
            level, corner, port = fields[:3]
            rise, fall, rise_spread, fall_spread = map(float, fields[3:])
            key = (level, bus_of(level, port), corner)
            figures[key].append(max(rise, fall))
            spreads[key].append(max(rise_spread, fall_spread))
            rows += 1
    if rows == 0:
        sys.exit(f"no rows in {path}")

    def cell(level, bus, corner):
        values = figures.get((level, bus, corner))
        if not values:
            sys.exit(f"no {corner} figure for {level} {bus}")
        low, high = min(values), max(values)
        return f"{low:.1f}" if high - low < 0.05 else f"{low:.1f}-{high:.1f}"

    for level, title in (("rdi_lane", "Partition input"), ("rdi_top", "Top input")):
        buses = sorted({bus for (lvl, bus, corner) in figures if lvl == level})
        body = []
        for bus in buses:
            spread = max(spreads[(level, bus, "slow")] + spreads[(level, bus, "fast")])
            body.append([f"``{bus}``", cell(level, bus, "slow"), cell(level, bus, "fast"),
                         f"{spread:.1f}" if level == "rdi_lane" else "--"])
        head = [title, "SS", "FF", "Spread"]
        widths = [max(len(row[i]) for row in body + [head]) for i in range(4)]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
        print(rule)
        for row in body:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)
        print()


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "constraints/rdi_view_transitions.tsv")
