#!/usr/bin/env python3
# ============================================================================
# lane_insertion.py : partition clock insertion from its Liberty view
# ============================================================================

import argparse
import re
import sys

ARC = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;")
VALUES = re.compile(r'values\s*\(\s*"\s*([-0-9.eE+]+)')


def insertion(text, pin):
    start = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not start:
        sys.exit(f"lane_insertion: no pin {pin} in the view")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            body = text[start.end():index]
            break
    found = {}
    for arc in ARC.finditer(body):
        value = VALUES.search(body, arc.end())
        if not value:
            sys.exit(f"lane_insertion: {arc.group(1)}_clock_tree_path of {pin} has no value")
        found[arc.group(1)] = float(value.group(1))
    if set(found) != {"min", "max"}:
        sys.exit(f"lane_insertion: {pin} lacks a min or max clock tree path")
    return found["min"], found["max"]


parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("--pin", default="clk_core")
arguments = parser.parse_args()

with open(arguments.liberty) as handle:
    low, high = insertion(handle.read(), arguments.pin)
print(f"{low:.1f} {high:.1f}")
