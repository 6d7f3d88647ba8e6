#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan shift simulation against the chain listings
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

# ============================================================================
# Chain listings
# ============================================================================

HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s*$")
MEMBER = re.compile(r"^\s+(\S+)\s*$")


class CheckError(Exception):
    pass


def read_listing(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such chain listing")
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip():
                continue
            header = HEADER.match(line)
            if header:
                index, clock, count, bit_in, bit_out = header.groups()
                if bit_in != bit_out:
                    raise CheckError(f"{path}:{number}: scan_in[{bit_in}] paired with scan_out[{bit_out}]")
                chains.append({"index": int(index), "clock": clock, "count": int(count),
                               "bit": int(bit_in), "flops": []})
                continue
            member = MEMBER.match(line)
            if member and chains:
                chains[-1]["flops"].append(member.group(1))
                continue
            raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not chains:
        raise CheckError(f"{path}: no chains listed")
    for chain in chains:
        if chain["count"] != len(chain["flops"]):
            raise CheckError(f"{path}: chain {chain['index']} gives {chain['count']} flops "
                               f"but lists {len(chain['flops'])}")
    return chains


# ============================================================================
# Netlists
# ============================================================================

MODULE = re.compile(r"^\s*module\s+(\S+)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w$\[\]]+|\d+'[bdh][\dA-Fa-fXxZz]+)\s*\)")
BUS = re.compile(r"\.(\w+)\(\s*\{([^}]*)\}\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"{path}: no such netlist")
        current = None
        pins = None
        with open(path) as netlist:
            for line in netlist:
                found = MODULE.match(line)
                if found:
                    current = {"ports": [], "ranges": {}, "instances": {}, "pins": {}, "buses": {},
                               "assigns": {}, "file": path}
                    modules[found.group(1)] = current
                    continue
                if current is None:
                    continue
                port = PORT.match(line)
                if port:
                    direction, msb, lsb, name = port.groups()
                    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                    current["ports"].append((direction, name, width))
                    if msb is not None:
                        current["ranges"][name] = (int(msb), int(lsb))
                    continue
                assign = ASSIGN.match(line)
                if assign:
                    current["assigns"][assign.group(1).lstrip("\\")] = assign.group(2).lstrip("\\")
                    continue
                instance = INSTANCE.match(line)
                if instance and instance.group(1) not in KEYWORDS:
                    name = instance.group(2).lstrip("\\")
                    current["instances"][name] = instance.group(1)
                    pins = current["pins"][name] = {}
                    statement = []
                if pins is not None:
                    for pin, net in PIN.findall(line):
                        pins[pin] = net.lstrip("\\")
                    statement.append(line)
                    if line.rstrip().endswith(";"):
                        # Bus pins of a block come as concatenations, most
                        # significant bit first.
                        if "{" in "".join(statement):
                            buses = current["buses"][name] = {}
                            for pin, nets in BUS.findall(" ".join(statement)):
                                buses[pin] = [net.strip().lstrip("\\") for net in nets.split(",")]
                        pins = None
    return modules


def clock_source(module, net):
    # Walks back from a net through buffers and assignments to a port.
    ports = {name for direction, name, width in module["ports"] if direction == "input"}
    drivers = {}
    for name, pins in module["pins"].items():
        master = module["instances"][name]
        if re.match(r"^(BUF|HB)", master) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = pins["A"]
    for _ in range(64):
        if net in ports:
            return net
        net = module["assigns"].get(net, drivers.get(net))
        if net is None:
            return None
    return None


# ============================================================================
# Cell models
# ============================================================================

# The kit models have no clock-to-output delay, and the gate-level clock tree
# adds delta cycles, so a flop late in the tree could see its neighbour's new
# output. Each flop and latch output is given 100 ps to keep every capture on
# the old data.
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)

# The sequential models carry some twenty gates a flop that only feed the
# timing checks. They are dropped with the specify block, which the simulator
# ignores anyway, and each delayed input is tied to its pin as the simulator
# would do. This roughly halves the run time.
TIMING = re.compile(r"^\s*// Timing\n.*?^\s*endspecify\n", re.M | re.S)
INPUTS = re.compile(r"^\s*input\s+([^;]+);", re.M)


def strip_timing(text):
    parts = re.split(r"(?=^module )", text, flags=re.M)
    kept = []
    for part in parts:
        if part.startswith("module "):
            pins = set(re.findall(r"\w+", " ".join(INPUTS.findall(part))))
            ties = [f"\tassign delayed_{pin} = {pin};\n"
                    for pin in sorted(pins) if re.search(rf"\bdelayed_{pin}\b", part)]
            part, found = TIMING.subn("".join(ties), part)
            if found != 1:
                raise CheckError("a sequential model has no timing block where expected")
        kept.append(part)
    return "".join(kept)


def write_models(kit_dir, path):
    kit_files = sorted(f for f in os.listdir(kit_dir) if f.endswith(".v") and f != "dff.v") \
        if os.path.isdir(kit_dir) else []
    if not any("SEQ" in f for f in kit_files):
        raise CheckError(f"{kit_dir}: no sequential cell models")
    with open(path, "w") as models:
        models.write("// Written by scripts/scan_flush.py from the kit's cell models.\n")
        for name in kit_files:
            with open(os.path.join(kit_dir, name)) as source:
                text = source.read()
            if "SEQ" in name:
                text = strip_timing(SEQUENTIAL_OUTPUT.sub(r"\1buf #0.1 (\2, \3);", text))
            for threshold in ("R", "L", "SL"):
                models.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
                models.write("\n")


KIT_MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
KIT_PINS = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def kit_cells(kit_dir):
    # Pin directions of every kit cell, keyed by the name without its
    # threshold suffix. The cells of the sequential file are the registers.
    cells = {}
    names = sorted(f for f in os.listdir(kit_dir) if f.endswith(".v") and f != "dff.v") \
        if os.path.isdir(kit_dir) else []
    for name in names:
        with open(os.path.join(kit_dir, name)) as source:
            for cell, ports, body in KIT_MODULE.findall(source.read()):
                pins = {"input": [], "output": []}
                for direction, listed in KIT_PINS.findall(body):
                    pins[direction] += re.findall(r"\w+", listed)
                cells[cell] = {"inputs": pins["input"], "outputs": pins["output"], "sequential": "SEQ" in name}
    if not any(cell["sequential"] for cell in cells.values()):
        raise CheckError(f"{kit_dir}: no sequential cell models")
    return cells


def kit_cell(cells, master):
    return cells.get(THRESHOLD.sub("", master)) if THRESHOLD.search(master) else None


# ============================================================================
# Testbench include
# ============================================================================

def escaped(name):
    return "\\" + name + " "


CLOCK_ROUNDS = 3


def function_clocks(module):
    return [name for direction, name, width in module["ports"]
            if direction == "input" and width == 1 and name.startswith("clk_") and name != "clk_scan"]


def write_include(path, design, module, bound, snapshots):
    clocks = function_clocks(module)
    lines = [f"// Written by scripts/scan_flush.py for {design}.", "",
             f"logic [{len(clocks) - 1}:0] function_clock = '0;", "", f"{design} dut ("]
    bindings = []
    for direction, name, width in module["ports"]:
        if name in ("clk_scan", "scan_in", "scan_out", "test_mode"):
            value = name
        elif name in clocks:
            value = f"function_clock[{clocks.index(name)}]"
        elif name == "scan_en":
            value = "1'b1"
        elif direction == "input" and name.startswith("rst") and name.endswith("_n"):
            value = f"{{{width}{{1'b1}}}}"
        elif direction == "input":
            value = f"{{{width}{{1'b0}}}}"
        else:
            value = ""
        bindings.append(f"  .{name} ({value})")
    lines.append(",\n".join(bindings))
    lines += [");", ""]

    lines.append("function automatic bit snapshot_cycle(input int cycle);")
    lines.append("  return " + " || ".join(f"cycle == {cycle}" for cycle in snapshots) + ";")
    lines += ["endfunction", "", "task automatic snapshot(input string label);"]
    for chain in bound:
        lines.append(f"  $fwrite(trace, \"snap %s {chain['bit']} \", label);")
        prefix = "dut." + (escaped(chain["instance"]) + "." if chain["instance"] else "")
        for flop in chain["present"]:
            lines.append(f"  $fwrite(trace, \"%b\", {prefix}{escaped(flop)}.QN);")
        lines.append("  $fwrite(trace, \"\\n\");")
    lines += ["endtask", ""]

    # Rounds of one pulse of each functional clock, clk_scan low.
    lines += ["task automatic clock_phase();", "  test_mode = 1'b0;", "  #5;", "  snapshot(\"before\");"]
    pulses = []
    for round_number in range(CLOCK_ROUNDS):
        for index, clock in enumerate(clocks):
            pulses.append(f"{clock}.{round_number}")
            lines += [f"  function_clock[{index}] = 1'b1;", "  #5;", f"  function_clock[{index}] = 1'b0;", "  #5;",
                      f"  snapshot(\"{pulses[-1]}\");"]
    lines += ["endtask", ""]
    with open(path, "w") as include:
        include.write("\n".join(lines))
    return clocks, pulses


# ============================================================================
# Trace analysis
# ============================================================================

INVERT = str.maketrans("01", "10")


def read_trace(path, chains):
    streams_in = [[] for _ in range(chains)]
    streams_out = [[] for _ in range(chains)]
    snaps = {}
    done = False
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "cycle" and len(words) == 4:
                for bit in range(chains):
                    streams_in[bit].append(words[2][chains - 1 - bit])
                    streams_out[bit].append(words[3][chains - 1 - bit].lower())
            elif words[0] == "snap" and len(words) in (3, 4):
                snaps[(words[1], int(words[2]))] = words[3].lower() if len(words) == 4 else ""
            elif words[0] == "done":
                done = True
            elif words[0] == "chains":
                continue
            else:
                raise CheckError(f"{path}: unparsed trace line: {line.rstrip()}")
    if not done:
        raise CheckError(f"{path}: the simulation stopped before its last cycle")
    return ["".join(s) for s in streams_in], ["".join(s) for s in streams_out], snaps


def measure(stimulus, response, shortest):
    # Every delay and polarity under which scan_out repeats scan_in for the
    # whole remaining trace.
    if set(stimulus) - {"0", "1"}:
        raise CheckError("the stimulus holds unknown bits")
    cycles = len(stimulus)
    inverted = stimulus.translate(INVERT)
    fits = []
    for delay in range(0, cycles - shortest + 1):
        window = response[delay:]
        if window == stimulus[:cycles - delay]:
            fits.append((delay, 0))
        if window == inverted[:cycles - delay]:
            fits.append((delay, 1))
    return fits


def expected_bit(stimulus, cycle, position):
    source = cycle - position
    if source < 0:
        return "x"
    return stimulus[source] if position % 2 == 0 else stimulus[source].translate(INVERT)


def judge(chain, stimulus, response, snaps, snapshots, pulses, shortest):
    listed = chain["count"]
    result = {"faults": []}
    if chain["missing"]:
        result["faults"].append(f"{len(chain['missing'])} listed flops not scan flops of the netlist, "
                                f"first {chain['missing'][0]}")

    fits = measure(stimulus, response, shortest)
    result["fits"] = fits
    if len(fits) == 1:
        delay, polarity = fits[0]
        result["measured"] = delay
        result["polarity"] = polarity
        if delay != listed:
            result["faults"].append(f"shifts through {delay} stages, the listing has {listed}")
        if polarity != delay % 2:
            result["faults"].append(f"{'inverts' if polarity else 'keeps'} the data over {delay} "
                                    f"inverting stages")
    elif fits:
        result["faults"].append("ambiguous, fits at " + ", ".join(f"{d}/{p}" for d, p in fits[:4]))
    else:
        known = [i for i, value in enumerate(response) if value in "01"]
        front = known[0] if known else None
        unknown_after = sum(1 for value in response[front:] if value not in "01") if known else len(response)
        parity = listed % 2
        compared = range(listed, len(stimulus))
        wrong = [t for t in compared
                 if response[t] != (stimulus[t - listed] if not parity else stimulus[t - listed].translate(INVERT))]
        first = wrong[0] if wrong else None
        result["faults"].append(f"no delay fits; first known output at cycle {front}, {unknown_after} unknown "
                                f"after it, {len(wrong)} of {len(compared)} wrong at the listed length "
                                f"(first at cycle {first})")

    # Order: each flop holds scan_in from as many cycles back as its position.
    wrong_flops = []
    slots = {flop: slot for slot, flop in enumerate(chain["present"])}
    for position, flop in enumerate(chain["flops"], 1):
        if flop not in slots:
            continue
        slot = slots[flop]
        for cycle in snapshots:
            values = snaps.get((str(cycle), chain["bit"]))
            if values is None or len(values) != len(chain["present"]):
                raise CheckError(f"snapshot {cycle} of chain {chain['bit']} is missing or short")
            if values[slot] != expected_bit(stimulus, cycle, position):
                wrong_flops.append((position, flop))
                break
    result["order_good"] = len(chain["present"]) - len(wrong_flops)
    if wrong_flops:
        position, flop = wrong_flops[0]
        result["faults"].append(f"{len(wrong_flops)} flops off their listed place, first {flop} at {position}")

    # Clock: a pulse of a flop's own clock loads the inverse of its
    # predecessor, so where those differ the flop flips exactly when its clock
    # pulses. The alternating fill makes that true of every flop at the start,
    # and the rounds of pulses reach the flops that a first pulse left out.
    result["clock"] = "-"
    previous = snaps.get(("before", chain["bit"]))
    if previous is None or len(previous) != len(chain["present"]):
        raise CheckError(f"the clock snapshots of chain {chain['bit']} are missing or short")
    if not chain["present"]:
        return finish(result)
    clocked = [set() for _ in chain["present"]]
    still = [set() for _ in chain["present"]]
    feed = stimulus[-1]
    for label in pulses:
        clock = label.split(".")[0]
        after = snaps.get((label, chain["bit"]))
        if after is None or len(after) != len(previous):
            raise CheckError(f"the {label} snapshot of chain {chain['bit']} is missing or short")
        for slot, (old, new) in enumerate(zip(previous, after)):
            source = feed if slot == 0 else previous[slot - 1]
            if old not in "01" or source not in "01":
                continue
            if source == old:
                (clocked if new != old else still)[slot].add(clock)
            elif new != old:
                clocked[slot].add(clock)
        previous = after
    counts = {}
    for flop_clocks, flop_still in zip(clocked, still):
        if len(flop_clocks) != 1:
            key = "+".join(sorted(flop_clocks)) or "none"
        elif flop_clocks & flop_still:
            key = "erratic"
        else:
            key = next(iter(flop_clocks))
        counts[key] = counts.get(key, 0) + 1
    result["clock"] = "/".join(sorted(counts))
    if len(counts) > 1 or result["clock"] in ("none", "erratic") or "+" in result["clock"]:
        split = ", ".join(f"{key} {count}" for key, count in sorted(counts.items()))
        result["faults"].append(f"flops move with different clocks: {split}")
    elif chain["expected_clock"] is None:
        result["faults"].append(f"the {chain['clock']} pin of {chain['instance']} traces to no clock port")
    elif result["clock"] != chain["expected_clock"]:
        result["faults"].append(f"moves with {result['clock']}, listed on {chain['clock']} "
                                f"({chain['expected_clock']})")
    return finish(result)


def finish(result):
    result["pass"] = not result["faults"]
    return result


# ============================================================================
# Main
# ============================================================================

def fingerprint(path):
    with open(path, "rb") as source:
        digest = hashlib.sha1(source.read()).hexdigest()[:12]
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(path)))
    return f"{path}  sha1 {digest}  {stamp} UTC"


def run(command, log, timeout, environment=None):
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            finished = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                      env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if finished.returncode != 0:
        raise CheckError(f"{command[0]} exited with {finished.returncode}, see {log}")
    return time.monotonic() - start


def bind_chains(args, modules, design):
    bound = []
    own = read_listing(args.chains)
    for chain in own:
        chain.update(instance="", module=design, source=args.chains,
                     expected_clock=chain["clock"] if chain["clock"] in function_clocks(modules[design]) else None)
        bound.append(chain)

    if args.partition_chains:
        listing = read_listing(args.partition_chains)
        width = len(listing)
        for lane, instance in enumerate(args.partition_instances):
            master = modules[design]["instances"].get(instance)
            if master is None:
                raise CheckError(f"{design} has no partition instance {instance}")
            for chain in listing:
                copy = dict(chain, flops=list(chain["flops"]))
                net = modules[design]["pins"][instance].get(chain["clock"])
                copy.update(bit=lane * width + chain["bit"], instance=instance, module=master,
                            source=args.partition_chains,
                            expected_clock=clock_source(modules[design], net) if net else None)
                bound.append(copy)

    for chain in bound:
        if chain["module"] not in modules:
            raise CheckError(f"no netlist holds module {chain['module']}")
        instances = modules[chain["module"]]["instances"]
        chain["present"] = [flop for flop in chain["flops"] if instances.get(flop, "").startswith("SDF")]
        chain["missing"] = [flop for flop in chain["flops"] if not instances.get(flop, "").startswith("SDF")]
    return bound


# ============================================================================
# Flops off the chains
# ============================================================================

CHECKS = ("none", "tied")


def read_exceptions(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such exception list")
    reasons, entries = {}, []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "reason" and len(words) >= 4 and words[2] in CHECKS:
                if words[1] in reasons:
                    raise CheckError(f"{path}:{number}: reason {words[1]} given twice")
                reasons[words[1]] = {"check": words[2], "text": " ".join(words[3:])}
            elif words[0] == "exception" and len(words) == 4:
                if words[2] not in reasons:
                    raise CheckError(f"{path}:{number}: reason {words[2]} is not defined above")
                entries.append({"level": words[1], "reason": words[2], "pattern": words[3],
                                "match": pattern_expression(words[3])})
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not entries:
        raise CheckError(f"{path}: no exceptions listed")
    return reasons, entries


def pattern_expression(pattern):
    # Only "*" and "?" are wild, so the brackets of bus bits match as written.
    parts = [".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern]
    return re.compile("".join(parts) + r"\Z")


def tied_faults(module, flop, cell, loads):
    faults = []
    pins = module["pins"][flop]
    for pin in cell["inputs"]:
        net = pins.get(pin)
        if net is None:
            faults.append(f"input {pin} is open")
        elif not re.match(r"^\d+'[bdh]", net) and not loads.get(net, {}).get("tie"):
            faults.append(f"input {pin} is on {net}, which no tie cell drives")
    for pin in cell["outputs"]:
        net = pins.get(pin)
        if net is not None and loads.get(net, {}).get("count", 0) > 1:
            faults.append(f"output {pin} drives {net}")
    return faults


def net_loads(module):
    loads = {}
    for name, pins in module["pins"].items():
        tie = module["instances"][name].startswith("TIE")
        for net in pins.values():
            entry = loads.setdefault(net, {"count": 0, "tie": False})
            entry["count"] += 1
            entry["tie"] = entry["tie"] or tie
    for buses in module["buses"].values():
        for nets in buses.values():
            for net in nets:
                loads.setdefault(net, {"count": 0, "tie": False})["count"] += 1
    for target, source in module["assigns"].items():
        for net in (target, source):
            loads.setdefault(net, {"count": 0, "tie": False})["count"] += 1
    for direction, name, width in module["ports"]:
        msb, lsb = module["ranges"].get(name, (None, None))
        bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
        for net in bits:
            loads.setdefault(net, {"count": 0, "tie": False})["count"] += 1
    return loads


def coverage(bound, modules, cells, reasons, entries):
    # Every flop and latch of a module is on exactly one chain or matches an
    # exception. Clock gates are counted only, because a gate that held its
    # clock in shift would already break the flush. A partition placed
    # several times is counted once.
    notes, faults = [], []
    first_instance = {}
    for chain in bound:
        first_instance.setdefault(chain["module"], chain["instance"])
    for name, instance in first_instance.items():
        module = modules[name]
        instances = module["instances"]
        listed = {}
        for chain in bound:
            if chain["module"] == name and chain["instance"] == instance:
                for flop in chain["flops"]:
                    listed[flop] = listed.get(flop, 0) + 1
        twice = sorted(flop for flop, count in listed.items() if count > 1)
        if twice:
            faults.append(f"{name}: {len(twice)} flops on two chains, first {twice[0]}")

        registers, gates, unknown = {}, 0, set()
        for inst, master in instances.items():
            cell = kit_cell(cells, master)
            if cell is None:
                if re.match(r"^(DFF|SDF|DLL|DHL|ICG)", master):
                    unknown.add(master)
            elif master.startswith("ICG"):
                gates += 1
            elif cell["sequential"]:
                registers[inst] = master
        for master in sorted(unknown):
            faults.append(f"{name}: {master} is not a cell of the kit's models")
        chained = {flop for flop in listed if registers.get(flop, "").startswith("SDF")}

        loads = None
        excepted = {}
        for entry in entries:
            if entry["level"] != name:
                continue
            matched = sorted(flop for flop in registers if entry["match"].match(flop))
            entry["matched"] = len(matched)
            if not matched:
                faults.append(f"{name}: exception {entry['pattern']} ({entry['reason']}) matches no flop")
            for flop in matched:
                if flop in chained:
                    faults.append(f"{name}: {flop} is on a chain but matches exception {entry['pattern']}")
                    continue
                excepted.setdefault(flop, entry["reason"])
                if reasons[entry["reason"]]["check"] == "tied":
                    if loads is None:
                        loads = net_loads(module)
                    for fault in tied_faults(module, flop, kit_cell(cells, registers[flop]), loads):
                        faults.append(f"{name}: {flop} ({entry['reason']}): {fault}")
        neither = sorted(flop for flop in registers if flop not in chained and flop not in excepted)
        for flop in neither:
            faults.append(f"{name}: {flop} ({registers[flop]}) is on no chain and has no exception")

        counts = ", ".join(f"{sum(1 for r in excepted.values() if r == reason)} {reason}" for reason in reasons)
        notes.append(f"{name}: {len(registers)} flops and latches, {len(chained)} on chains, excepted "
                     f"{counts}, {len(neither)} neither; {gates} clock gates not judged")
    return notes, faults


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist, repeated for partitions")
    parser.add_argument("--chains", required=True, help="the design's own chain listing")
    parser.add_argument("--partition-chains")
    parser.add_argument("--partition-instances", nargs="*", default=[])
    parser.add_argument("--model", action="append", default=[], help="extra Verilog model, e.g. an SRAM")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--testbench", default="tb/scan/scan_flush_tb.sv")
    parser.add_argument("--exceptions", default="tb/scan/scan_exceptions.txt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--snapshots", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "report.txt")
    report = []

    def say(text=""):
        print(text)
        report.append(text)

    started = time.monotonic()
    try:
        # ---- inputs -----------------------------------------------------------
        # A database is written out as a netlist in the run's own folder.
        written = {}
        for index, path in enumerate(args.netlist):
            if path.endswith(".odb"):
                netlist = os.path.join(args.out, f"netlist_{index}.v")
                run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                     os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_flush.tcl")],
                    netlist + ".log", args.timeout, dict(os.environ, SCAN_DB=path, SCAN_NETLIST=netlist))
                written[netlist] = path
                args.netlist[index] = netlist
        inputs = [("netlist", path) for path in args.netlist]
        inputs += [("listing", path) for path in [args.chains, args.partition_chains] if path]
        inputs += [("exceptions", args.exceptions)]
        prints = {path: fingerprint(path) for kind, path in inputs if os.path.isfile(path)}
        modules = read_netlists(args.netlist + args.model)
        if args.design not in modules:
            raise CheckError(f"no netlist holds module {args.design}")
        ports = {name: (direction, width) for direction, name, width in modules[args.design]["ports"]}
        for name in ("clk_scan", "test_mode", "scan_en", "scan_in", "scan_out"):
            if name not in ports:
                raise CheckError(f"{args.design} has no port {name}")
        chains = ports["scan_in"][1]
        if ports["scan_out"][1] != chains:
            raise CheckError(f"scan_in has {chains} bits, scan_out {ports['scan_out'][1]}")

        bound = bind_chains(args, modules, args.design)
        bits = sorted(chain["bit"] for chain in bound)
        if bits != list(range(chains)):
            raise CheckError(f"the listings cover scan bits {bits}, the design has {chains}")
        bound.sort(key=lambda chain: chain["bit"])
        reasons, entries = read_exceptions(args.exceptions)
        notes, coverage_faults = coverage(bound, modules, kit_cells(args.kit_models), reasons, entries)

        longest = max(chain["count"] for chain in bound)
        cycles = 2 * longest + args.margin
        shortest = 2 * chains + 64 + 32
        snapshots = [longest + args.margin // 2 + 97 * step for step in range(args.snapshots)]
        snapshots = [cycle for cycle in snapshots if cycle < cycles]
        if not snapshots:
            raise CheckError("no snapshot fits in the trace")

        # ---- simulation ---------------------------------------------------------
        models = os.path.join(args.out, "cells.v")
        write_models(args.kit_models, models)
        fill = longest + 2
        clocks, pulses = write_include(os.path.join(args.out, "scan_flush_dut.svh"), args.design, modules[args.design],
                               bound, snapshots)
        if not clocks:
            raise CheckError(f"{args.design} has no functional clock port")
        executable = os.path.join(args.out, "scan_flush.vvp")
        trace = os.path.join(args.out, "trace.txt")
        if os.path.exists(trace):
            os.remove(trace)
        compile_time = run(["iverilog", "-g2012", "-o", executable, "-s", "scan_flush_tb", "-I", args.out,
                            f"-Pscan_flush_tb.CHAINS={chains}", f"-Pscan_flush_tb.CYCLES={cycles}",
                            f"-Pscan_flush_tb.FILL={fill}",
                            args.testbench, models] + args.netlist + args.model,
                           os.path.join(args.out, "compile.log"), args.timeout)
        simulate_time = run(["vvp", "-n", executable, f"+trace={trace}"],
                            os.path.join(args.out, "simulate.log"), args.timeout)
        with open(os.path.join(args.out, "simulate.log")) as log:
            fatal = [line.strip() for line in log if "FATAL" in line or "ERROR" in line]
        if fatal:
            raise CheckError("simulation: " + fatal[0])
        stimulus, response, snaps = read_trace(trace, chains)

        # ---- results ------------------------------------------------------------
        say(f"Scan flush of {args.design}")
        for kind, path in inputs:
            say(f"{kind:<10} {prints[path]}")
            if path in written:
                say(f"{'':<10} written from {written[path]}")
        say(f"shift      {cycles} cycles of clk_scan and a fill of {fill}, test_mode=1, scan_en=1, "
            f"functional clocks low")
        say(f"clocks     {CLOCK_ROUNDS} rounds of one pulse each of {', '.join(clocks)}, test_mode=0, scan_en=1, "
            f"clk_scan low")
        say(f"snapshots  cycles {', '.join(str(cycle) for cycle in snapshots)}")
        for note in notes:
            say(f"flops      {note}")
        for key, reason in reasons.items():
            say(f"reason     {key:<11} {reason['check']:<5} {reason['text']}")
        for entry in entries:
            found = f"{entry['matched']} flops" if "matched" in entry else "not in this run"
            say(f"exception  {entry['level']:<9} {entry['reason']:<11} {entry['pattern']:<28} {found}")
        say()
        rows = [("chain", "level", "listed on", "moves on", "listed", "measured", "polarity", "in place", "result")]
        failed = 0
        details = []
        for chain in bound:
            result = judge(chain, stimulus[chain["bit"]], response[chain["bit"]], snaps, snapshots, pulses,
                           shortest)
            rows.append((str(chain["bit"]), chain["instance"] or args.design, chain["clock"], result["clock"],
                         str(chain["count"]), str(result.get("measured", "-")),
                         {0: "true", 1: "inverted"}.get(result.get("polarity"), "-"),
                         f"{result['order_good']}", "pass" if result["pass"] else "FAIL"))
            if not result["pass"]:
                failed += 1
                details += [f"chain {chain['bit']}: {fault}" for fault in result["faults"]]
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
        for row in rows:
            cells = [text.rjust(width) if column in (4, 5, 7) else text.ljust(width)
                     for column, (text, width) in enumerate(zip(row, widths))]
            say("  ".join(cells).rstrip())
        say()
        say("Last flop of each chain")
        for chain in bound:
            last = chain["flops"][-1] if chain["flops"] else "-"
            say(f"  {chain['bit']:<4} {(chain['instance'] + '.') if chain['instance'] else ''}{last}")
        say()
        for line in details + coverage_faults:
            say(f"FAIL {line}")
        say(f"compile {compile_time:.1f} s, simulation {simulate_time:.1f} s, "
            f"total {time.monotonic() - started:.1f} s")
        changed = [path for kind, path in inputs if fingerprint(path) != prints[path]]
        for path in changed:
            say(f"FAIL {path} changed during the run")
        verdict = failed == 0 and not coverage_faults and not changed
        say(f"{'PASS' if verdict else 'FAIL'}: {chains - failed} of {chains} chains flush as listed, "
            f"{len(coverage_faults)} faults in the flops off the chains")
    except CheckError as error:
        say(f"FAIL: {error}")
        verdict = False

    with open(report_path, "w") as output:
        output.write("\n".join(report) + "\n")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
