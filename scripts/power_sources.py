#!/usr/bin/env python3
# ============================================================================
# power_sources.py : top supply feed points for the sign-off configuration
# ============================================================================
"""Print the [power] sources of rdi_top at the plan's pitch of about 20 um,
on the M7 straps of each rail."""

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--die-height", type=float, default=569.160)
parser.add_argument("--x-pitch", type=float, default=21.6)
parser.add_argument("--columns", type=int, default=9)
parser.add_argument("--y-pitch", type=float, default=20.0)
args = parser.parse_args()

# First fed strap of each rail, the second of the core grid (flow/top/config.mk,
# PDN_M7_*). The x pitch is four strap pitches, so the third fed pair sits on
# the partitions' pin strap centre (51.66 um), where their current enters.
first_centre = {"VSS": 8.06, "VDD": 8.86}

rows = int(args.die_height // args.y_pitch)
y0 = (args.die_height - (rows - 1) * args.y_pitch) / 2.0
for net in ("VDD", "VSS"):
    points = []
    for column in range(args.columns):
        x = first_centre[net] + column * args.x_pitch
        for row in range(rows):
            points.append(f'["M7", {x:7.2f}, {y0 + row * args.y_pitch:7.2f}]')
    print(f"sources.{net} = [")
    for start in range(0, len(points), 4):
        print("  " + ", ".join(points[start:start + 4]) + ",")
    print("]")
