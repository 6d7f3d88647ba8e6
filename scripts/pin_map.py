#!/usr/bin/env python3
# ============================================================================
# pin_map.py : pin map by edge and bus from a LEF abstract
# ============================================================================

import argparse
import re
import statistics
import sys
from collections import defaultdict

EDGE_ORDER = ("west", "east", "north", "south")

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--macro", default="rdi_top")
parser.add_argument("--split", action="append", default=[], metavar="BUS=BIT",
                    help="list the bits of BUS below BIT apart from the rest")
args = parser.parse_args()

splits = {}
for item in args.split:
    bus, _, bit = item.partition("=")
    if not bit.isdigit():
        sys.exit(f"pin_map: --split {item}: BUS=BIT expected")
    splits[bus] = int(bit)


def fail(message):
    sys.exit(f"pin_map: {args.lef}: {message}")


# ---- read the macro ----------------------------------------------------------
try:
    with open(args.lef) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    fail(str(error))

size = None
pins = {}
in_macro = False
pin = None
layer = None
for number, line in enumerate(lines, 1):
    words = line.replace(";", " ; ").split()
    if not words:
        continue
    if words[0] == "MACRO":
        in_macro = words[1] == args.macro
        continue
    if not in_macro:
        continue
    if words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        pin, layer = words[1], None
        pins[pin] = {"use": "SIGNAL", "shapes": []}
    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
        if not pins[pin]["shapes"]:
            fail(f"pin {pin} has no shape")
        pin = None
    elif pin is None:
        if words[0] == "END" and len(words) > 1 and words[1] == args.macro:
            break
        continue
    elif words[0] == "USE":
        pins[pin]["use"] = words[1]
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        if layer is None:
            fail(f"line {number}: RECT of pin {pin} before any LAYER")
        try:
            box = [float(word) for word in words[1:5]]
        except ValueError:
            fail(f"line {number}: unreadable RECT")
        pins[pin]["shapes"].append((layer, box))
    elif words[0] in ("DIRECTION", "PORT", "END", "SHAPE", "CLASS"):
        continue
    else:
        fail(f"line {number}: unexpected statement in pin {pin}: {line.strip()}")

if size is None:
    fail(f"no macro {args.macro} with a SIZE")
if not pins:
    fail(f"macro {args.macro} has no pins")

# ---- edge and position of each signal pin ------------------------------------
width, height = size
groups = defaultdict(list)
supplies = {}
for name, entry in pins.items():
    if entry["use"] in ("POWER", "GROUND"):
        supplies[name] = entry["shapes"]
        continue
    if len(entry["shapes"]) != 1:
        fail(f"pin {name} has {len(entry['shapes'])} shapes, one expected")
    layer, (x0, y0, x1, y1) = entry["shapes"][0]
    if x0 <= 0.0:
        edge, position = "west", (y0 + y1) / 2
    elif x1 >= width:
        edge, position = "east", (y0 + y1) / 2
    elif y0 <= 0.0:
        edge, position = "south", (x0 + x1) / 2
    elif y1 >= height:
        edge, position = "north", (x0 + x1) / 2
    else:
        fail(f"pin {name} does not touch the outline")
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    groups[(edge, bus, layer)].append((position, bit))

buses = {bus: bit for (_, bus, _), entries in groups.items() for _, bit in entries}
for bus in splits:
    if bus not in buses or buses[bus] is None:
        fail(f"--split names {bus}, which is not a bus of {args.macro}")


def pitch(positions):
    if len(positions) < 2:
        return "--"
    steps = [b - a for a, b in zip(positions, positions[1:])]
    low, middle = min(steps), statistics.median(steps)
    if abs(middle - low) < 0.0005:
        return f"{middle:.3f}"
    return f"{middle:.3f} ({low:.3f} min)"


def runs(bus, pins):
    if bus not in splits:
        return [sorted(pins)]
    low = sorted(entry for entry in pins if entry[1] < splits[bus])
    high = sorted(entry for entry in pins if entry[1] >= splits[bus])
    return [run for run in (low, high) if run]


def label(bus, bits):
    if bits[0] is None:
        return f"``{bus}``"
    low, high = min(bits), max(bits)
    if sorted(bits) == list(range(low, high + 1)) and (low, high) != (0, 0):
        return f"``{bus}[{high}:{low}]``"
    return f"``{bus}``"


# ---- table -------------------------------------------------------------------
rows = []
for (edge, bus, layer), pins_of_bus in groups.items():
    for run in runs(bus, pins_of_bus):
        positions = [position for position, _ in run]
        bits = [bit for _, bit in run]
        rows.append((EDGE_ORDER.index(edge), positions[0], edge, label(bus, bits), layer,
                     str(len(run)), f"{positions[0]:.3f} to {positions[-1]:.3f}",
                     pitch(positions)))
rows.sort()

header = ("Edge", "Port", "Pins", "Layer", "Span (um)", "Pitch (um)")
body = [(edge, bus, count, layer, span, step)
        for _, _, edge, bus, layer, count, span, step in rows]
widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
rule = "  ".join("=" * width for width in widths)


def line(cells):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


print(rule)
print(line(header))
print(rule)
for cells in body:
    print(line(cells))
print(rule)

# ---- summary -----------------------------------------------------------------
total = sum(len(entries) for entries in groups.values())
print()
print(f"{total} signal pins on {width:.3f} x {height:.3f} um")
for name, shapes in sorted(supplies.items()):
    layers = sorted({layer for layer, _ in shapes})
    centres = sorted((box[0] + box[2]) / 2 for _, box in shapes)
    widths_um = sorted({round(box[2] - box[0], 3) for _, box in shapes})
    step = pitch(centres)
    print(f"{name}: {len(shapes)} shapes on {', '.join(layers)}, width {widths_um} um, "
          f"centres {centres[0]:.3f} to {centres[-1]:.3f} um, pitch {step} um")
