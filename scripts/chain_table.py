#!/usr/bin/env python3
# ============================================================================
# chain_table.py : scan chain table traced from the netlists
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import CheckError, clock_source, kit_cell, kit_cells, read_listing, read_netlists

STEP_LIMIT = 100000
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CONSTANT = re.compile(r"^\d+'[bdh]")


# ============================================================================
# Netlist view of one level
# ============================================================================

class Level:
    def __init__(self, name, modules, cells):
        if name not in modules:
            raise CheckError(f"no netlist holds module {name}")
        self.name = name
        self.modules = modules
        self.module = modules[name]
        self.cells = cells
        self.inputs = set()
        for direction, port, width in self.module["ports"]:
            if direction == "input":
                self.inputs.update(bits(self.module, port))
        self.drivers = {}
        for inst, master in self.module["instances"].items():
            for pin, net in self.connections(inst, master, "output"):
                self.drivers[net] = (inst, pin)
        self.traces = {}

    def connections(self, inst, master, direction):
        # Each net on a pin of the given direction, bus pins bit by bit.
        cell = kit_cell(self.cells, master)
        if cell is not None:
            names = cell["inputs" if direction == "input" else "outputs"]
        elif master in self.modules:
            names = [port for kind, port, width in self.modules[master]["ports"] if kind == direction]
        else:
            return []
        pins = self.module["pins"][inst]
        buses = self.module["buses"].get(inst, {})
        found = []
        for name in names:
            if name in buses:
                wires = bits(self.modules[master], name)
                if len(wires) != len(buses[name]):
                    raise CheckError(f"{self.name}: {inst} connects {len(buses[name])} nets to {name}, "
                                     f"which has {len(wires)} bits")
                found += list(zip(wires, buses[name]))
            elif name in pins:
                found.append((name, pins[name]))
        return found

    def pin_net(self, inst, pin):
        master = self.module["instances"][inst]
        for name, net in self.connections(inst, master, "input"):
            if name == pin:
                return net
        raise CheckError(f"{self.name}: pin {pin} of {inst} is not connected")

    def walk_back(self, net, start):
        # From a net back through buffers and inverters to a scan flop, a
        # block's scan output or an input port.
        inverters = 0
        for _ in range(STEP_LIMIT):
            if net in self.module["assigns"]:
                net = self.module["assigns"][net]
                continue
            if net in self.inputs:
                return ("port", net, None, inverters)
            if CONSTANT.match(net):
                raise CheckError(f"{self.name}: the scan path from {start} is tied to {net}")
            if net not in self.drivers:
                raise CheckError(f"{self.name}: the scan path from {start} reaches {net}, which nothing drives")
            inst, pin = self.drivers[net]
            master = self.module["instances"][inst]
            if master.startswith("SDF") and pin == "QN":
                return ("flop", inst, None, inverters)
            if master in self.modules:
                return ("block", inst, pin, inverters)
            cell = kit_cell(self.cells, master)
            if cell is None or cell["sequential"] or len(cell["inputs"]) != 1 or not PASS_THROUGH.match(master):
                raise CheckError(f"{self.name}: the scan path from {start} reaches pin {pin} of {master} {inst}")
            if INVERTING.match(master):
                inverters += 1
            net = self.pin_net(inst, cell["inputs"][0])
        raise CheckError(f"{self.name}: the scan path from {start} runs through {STEP_LIMIT} cells")

    def trace(self, levels, bit):
        # One chain from its scan output back to its scan input. Flops of a
        # block are named after the block instance.
        if bit in self.traces:
            return self.traces[bit]
        start = f"scan_out[{bit}]"
        net = start
        flops, owners, blocks, inverters = [], [], [], 0
        seen = set()
        while True:
            kind, where, pin, found = self.walk_back(net, start)
            inverters += found
            if kind == "port":
                break
            if kind == "flop":
                if where in seen:
                    raise CheckError(f"{self.name}: the scan path from scan_out[{bit}] loops at {where}")
                seen.add(where)
                flops.append(where)
                owners.append("")
                net = self.pin_net(where, "SI")
                start = f"the SI pin of {where}"
                continue
            master = self.module["instances"][where]
            inner = re.match(r"^scan_out\[(\d+)\]$", pin)
            if inner is None or master not in levels:
                raise CheckError(f"{self.name}: the scan path from {start} leaves pin {pin} of {master} {where}")
            chain = levels[master].trace(levels, int(inner.group(1)))
            blocks.append((where, chain["bit"]))
            flops += [f"{where}/{flop}" for flop in reversed(chain["flops"])]
            owners += [where] * len(chain["flops"])
            inverters += chain["inverters"]
            net = self.pin_net(where, chain["scan_in"])
            start = f"pin {chain['scan_in']} of {where}"
        traced = {"bit": bit, "scan_in": where, "scan_out": f"scan_out[{bit}]", "flops": flops[::-1],
                  "owners": owners[::-1], "blocks": blocks[::-1], "inverters": inverters}
        self.traces[bit] = traced
        return traced


def digest(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path, "rb") as source:
        return hashlib.sha1(source.read()).hexdigest()[:12]


def bits(module, port):
    if port not in module["ranges"]:
        return [port]
    msb, lsb = module["ranges"][port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


# ============================================================================
# Chains against the listings
# ============================================================================

def level_chains(name, levels, listings):
    level = levels[name]
    listed = {chain["bit"]: chain for chain in listings[name]}
    width = len(bits(level.module, "scan_out"))
    rows = []
    for bit in range(width):
        chain = level.trace(levels, bit)
        owners = sorted(set(chain["owners"]))
        if not chain["flops"]:
            raise CheckError(f"{name} chain {bit}: holds no flops")
        if chain["scan_in"] != f"scan_in[{bit}]":
            raise CheckError(f"{name} chain {bit}: enters at {chain['scan_in']} and leaves at scan_out[{bit}]")
        if owners == [""]:
            if bit not in listed:
                raise CheckError(f"{name} chain {bit}: holds flops of {name} but is not in its listing")
            compare(name, bit, chain["flops"], listed[bit]["flops"])
            clock = listed[bit]["clock"]
            owner = name
        elif len(owners) == 1 and owners[0]:
            if bit in listed:
                raise CheckError(f"{name} chain {bit}: is listed but holds only flops of {owners[0]}")
            if len(chain["blocks"]) != 1:
                raise CheckError(f"{name} chain {bit}: passes {len(chain['blocks'])} times through {owners[0]}")
            block, inner = chain["blocks"][0]
            master = level.module["instances"][block]
            inner_listed = {item["bit"]: item for item in listings[master]}
            if inner not in inner_listed:
                raise CheckError(f"{master} chain {inner}: is not in its listing")
            compare(master, inner, levels[master].traces[inner]["flops"], inner_listed[inner]["flops"])
            local = inner_listed[inner]["clock"]
            clock = clock_source(level.module, level.module["pins"][block].get(local, ""))
            if clock is None:
                raise CheckError(f"{name} chain {bit}: the {local} pin of {block} traces to no clock port")
            owner = block
        else:
            raise CheckError(f"{name} chain {bit}: mixes flops of " + ", ".join(o or name for o in owners))
        rows.append({"bit": bit, "owner": owner, "clock": clock, "scan_in": chain["scan_in"],
                     "scan_out": chain["scan_out"], "length": len(chain["flops"]),
                     "polarity": "inverted" if (len(chain["flops"]) + chain["inverters"]) % 2 else "true",
                     "first": chain["flops"][0], "last": chain["flops"][-1]})
    unused = sorted(set(listed) - set(range(width)))
    if unused:
        raise CheckError(f"{name}: the listing names chains {unused}, which have no scan_out bit")
    return rows


def compare(name, bit, traced, listed):
    if traced == listed:
        return
    position = next((index for index, (a, b) in enumerate(zip(traced, listed)) if a != b),
                    min(len(traced), len(listed)))
    netlist = traced[position] if position < len(traced) else "the end"
    listing = listed[position] if position < len(listed) else "the end"
    raise CheckError(f"{name} chain {bit}: the netlist holds {len(traced)} flops, the listing {len(listed)}, "
                     f"first difference at position {position + 1} ({netlist} in the netlist, {listing} "
                     f"in the listing)")


# ============================================================================
# Table
# ============================================================================

HEADINGS = ("Chain", "Level", "Clock", "Scan in", "Scan out", "Length", "Polarity", "First flop", "Last flop")


def table(rows):
    cells = [HEADINGS] + [(str(row["bit"]), row["owner"], row["clock"], f"``{row['scan_in']}``",
                           f"``{row['scan_out']}``", f"{row['length']:,}", row["polarity"],
                           f"``{row['first']}``", f"``{row['last']}``") for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    for line in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def document(names, sections, sources):
    title = "Purleywood-RDI scan chains"
    lines = [f".. Generated by scripts/chain_table.py from {sources}. Do not edit.", "",
             "=" * len(title), title, "=" * len(title), "",
             "Every chain shifts on ``clk_scan`` with ``test_mode`` and ``scan_en`` high. The clock of a",
             "chain is the functional clock of all its flops. Each SDFH stage inverts, so a chain",
             "returns its data inverted when its length is odd. The first flop is the one next to",
             "``scan_in``."]
    if any(row["owner"] != name for name in names for row in sections[name]):
        lines[-1] += " A flop inside a partition is named after the partition instance."
    lines.append("")
    for number, name in enumerate(names, 1):
        rows = sections[name]
        heading = f"{number}. {name}"
        total = sum(row["length"] for row in rows)
        lines += [heading, "=" * len(heading), "",
                  f"``{name}`` has {len(rows)} chains holding {total:,} scan flops. The following table",
                  "lists them in port order.", ""]
        lines += table(rows) + [""]
    return "\n".join(lines)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of the netlists into a table.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--listing", action="append", required=True, help="MODULE=PATH of a chain listing")
    parser.add_argument("--level", action="append", required=True, help="module to tabulate, in order")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        listings, listing_paths = {}, {}
        for entry in args.listing:
            module, separator, path = entry.partition("=")
            if not separator:
                raise CheckError(f"--listing {entry}: expected MODULE=PATH")
            listings[module] = read_listing(path)
            listing_paths[module] = path
        inputs = args.netlist + list(listing_paths.values())
        prints = [digest(path) for path in inputs]
        modules = read_netlists(args.netlist)
        cells = kit_cells(args.kit_models)
        levels = {name: Level(name, modules, cells) for name in listings}
        for name in args.level:
            if name not in levels:
                raise CheckError(f"{name} has no chain listing")
        sections = {name: level_chains(name, levels, listings) for name in args.level}
        if [digest(path) for path in inputs] != prints:
            raise CheckError("an input changed during the run")
    except CheckError as error:
        print(f"FAIL chain table: {error}")
        return 1

    sources = ", ".join(f"{path} (sha1 {value})" for path, value in zip(inputs, prints))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    partial = args.out + ".partial"
    with open(partial, "w") as output:
        output.write(document(args.level, sections, sources))
    os.replace(partial, args.out)
    for name in args.level:
        print(f"{name}: {len(sections[name])} chains, {sum(row['length'] for row in sections[name]):,} flops")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
