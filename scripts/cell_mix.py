#!/usr/bin/env python3
# ============================================================================
# cell_mix.py : threshold-voltage mix of the final netlists
# ============================================================================

import argparse
import collections
import re
import sys

VT_SUFFIX = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
MACROS = {"fakeram7_64x256"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\(.*\)$", re.S)


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\n|;|\bendmodule\b|[^\\/;\ne]+|.", re.S)


def statements(path):
    """Yield (line, text) for each statement, with comments removed."""
    with open(path, encoding="ascii", errors="replace") as handle:
        text = handle.read()
    if not text.strip():
        raise NetlistError(f"{path} is empty")

    pieces = []
    line = 1
    start = None
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//"):
            continue
        if token.startswith("/*"):
            line += token.count("\n")
            continue
        if token == "\n":
            line += 1
            pieces.append(" ")
            continue
        if token == ";" or token == "endmodule":
            if token == "endmodule":
                if "".join(pieces).strip():
                    raise NetlistError(f"{path}:{start}: statement without an end")
                pieces = ["endmodule"]
                start = line
            yield start, "".join(pieces).strip()
            pieces = []
            start = None
            continue
        if start is None and token.strip():
            start = line
        pieces.append(token)
    if "".join(pieces).strip():
        raise NetlistError(f"{path}:{start}: statement without an end")


def read_modules(path, modules):
    module = None
    for line, statement in statements(path):
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            name = re.match(r"module\s+(" + IDENTIFIER + ")", statement)
            if not name or module is not None:
                raise NetlistError(f"{path}:{line}: cannot read the module header")
            module = name.group(1)
            if module in modules:
                raise NetlistError(f"{path}:{line}: module {module} is defined twice")
            modules[module] = collections.Counter()
        elif keyword == "endmodule":
            if module is None:
                raise NetlistError(f"{path}:{line}: endmodule outside a module")
            module = None
        elif module is None:
            raise NetlistError(f"{path}:{line}: statement outside a module: {statement[:60]}")
        elif keyword in DECLARATIONS:
            continue
        else:
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"{path}:{line}: unparsed statement: {statement[:60]}")
            modules[module][match.group(1)] += 1
    if module is not None:
        raise NetlistError(f"{path}: module {module} has no endmodule")


def vt_class(cell):
    for suffix, name in VT_SUFFIX.items():
        if cell.endswith(suffix):
            return name
    return None


def count(modules, name, stack=()):
    """Leaf cells under a module, by Vt class, and the macros."""
    if name in stack:
        raise NetlistError(f"module {name} instantiates itself")
    cells = collections.Counter()
    for cell, number in modules[name].items():
        if cell in modules:
            for key, value in count(modules, cell, stack + (name,)).items():
                cells[key] += value * number
        elif cell in MACROS:
            cells["macro"] += number
        elif vt_class(cell):
            cells[vt_class(cell)] += number
        else:
            raise NetlistError(f"module {name} instantiates {cell}, which is no ASAP7 cell, macro or module")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=float, default=28.0)
    args = parser.parse_args()

    try:
        modules = {}
        read_modules(args.top, modules)
        read_modules(args.partition, modules)
        for name in ("rdi_top", "rdi_lane"):
            if name not in modules:
                raise NetlistError(f"no module {name} in the netlists")
        partitions = modules["rdi_top"]["rdi_lane"]
        if partitions != 4:
            raise NetlistError(f"rdi_top holds {partitions} rdi_lane instances, not 4")
        own = collections.Counter(modules["rdi_top"])
        del own["rdi_lane"]
        rows = [
            ("rdi_lane, one", count(modules, "rdi_lane")),
            ("rdi_top, own", count({**modules, "own": own}, "own")),
            ("rdi_top, flat", count(modules, "rdi_top")),
        ]
    except (OSError, NetlistError) as error:
        print(f"FAIL cell_mix: {error}")
        with open(args.report, "w") as handle:
            handle.write(f"FAIL {error}\n")
        return 1

    flat = rows[-1][1]
    cells = flat["SLVT"] + flat["LVT"] + flat["RVT"]
    if cells == 0:
        print("FAIL cell_mix: no standard cells in the netlists")
        return 1
    share = 100.0 * flat["SLVT"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"

    lines = [
        "cell_mix",
        f"top       {args.top}",
        f"partition {args.partition} (4 instances)",
        "",
        "Standard cells by threshold voltage. The banks are macros and are not",
        "counted in the share.",
        "",
        f"{'Netlist':<15} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'Cells':>8} {'SLVT %':>7} {'Macros':>7}",
    ]
    for name, counts in rows:
        total = counts["SLVT"] + counts["LVT"] + counts["RVT"]
        percent = 100.0 * counts["SLVT"] / total if total else 0.0
        lines.append(f"{name:<15} {counts['SLVT']:>8} {counts['LVT']:>8} {counts['RVT']:>8} "
                     f"{total:>8} {percent:>7.1f} {counts['macro']:>7}")
    summary = f"SLVT {flat['SLVT']} of {cells} cells, {share:.1f}% (limit {args.limit:g}%)"
    lines += ["", f"{verdict} {summary}"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{verdict} cell_mix: {summary}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
