#!/usr/bin/env python3
# ============================================================================
# latency.py : fixed latency from the elastic-buffer read, per bench run
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SPEC = Path(__file__).resolve().parent.parent / "doc" / "specification.rst"
BRANCHES = 5
LANES = 4

# ============================================================================
# Events each run of tb/rdi_top_tb.sv must report on every lane
# ============================================================================

REQUIRED = {
    "workload":   ("first",),
    "offsets":    ("first", "relock"),
    "phase":      ("first",),
    "relock":     ("first", "relock"),
    "validloss":  ("first", "relock"),
    "registers":  ("first", "relock", "reset"),
    "resets":     ("first", "reset"),
    "resetsweep": ("first", "reset"),
    "reload":     ("first", "relock", "reset"),
    "markers":    ("first", "relock"),
    "holdoff":    ("first", "relock"),
    "saturate":   ("first", "relock"),
}

LINE = re.compile(r"^LATENCY lane=(\d+) branch=(\d+) event=(first|relock|reset) "
                  r"cycles=(\d+) fixed=(-?\d+)$")
HEADER = re.compile(r"^run (\S+) seed")


def spec_fixed():
    text = SPEC.read_text().splitlines()
    for line in text:
        found = re.match(r"^Total, fixed part\s+(\d+)\s*$", line)
        if found:
            return int(found.group(1))
    raise ValueError("no 'Total, fixed part' row in %s" % SPEC)


def check_log(path, fixed, errors, records):
    name = None
    passed = False
    groups = []
    current = None
    for number, raw in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        line = raw.strip()
        header = HEADER.match(line)
        if header and name is None:
            name = header.group(1)
        if line == "BENCH PASS":
            passed = True
        if not line.startswith("LATENCY"):
            continue
        parsed = LINE.match(line)
        if not parsed:
            errors.append("%s:%d: unparsed line: %s" % (path, number, line))
            current = None
            continue
        lane, branch, event, cycles, value = parsed.groups()
        lane, branch, cycles, value = int(lane), int(branch), int(cycles), int(value)
        if branch == 0 or current is None or current["lane"] != lane or current["event"] != event \
                or current["branches"][-1] != branch - 1:
            current = {"lane": lane, "event": event, "branches": [], "line": number}
            groups.append(current)
        current["branches"].append(branch)
        records.setdefault((lane, branch, event), []).append((cycles, value))
        if value != fixed:
            errors.append("%s:%d: lane %d branch %d after %s: fixed part %d, specification %d"
                          % (path, number, lane, branch, event, value, fixed))

    if name is None:
        errors.append("%s: no 'run NAME seed' line, so the run is unknown" % path)
        return None, 0
    if not passed:
        errors.append("%s: run %s did not end with BENCH PASS" % (path, name))
    for group in groups:
        if group["branches"] != list(range(BRANCHES)):
            errors.append("%s:%d: lane %d after %s reports branches %s, not 0 to 4"
                          % (path, group["line"], group["lane"], group["event"], group["branches"]))
    required = REQUIRED.get(name)
    if required is None:
        errors.append("%s: run %s has no list of required events" % (path, name))
        return name, len(groups)
    # The first alignment covers every lane. A relock or reset is reported
    # for the lanes it touched, so some lane must show it.
    for event in required:
        lanes = range(LANES) if event == "first" else [None]
        for lane in lanes:
            if not any(g["event"] == event and lane in (None, g["lane"]) for g in groups):
                where = "" if lane is None else " on lane %d" % lane
                errors.append("%s: run %s reports no %s measurement%s" % (path, name, event, where))
    return name, len(groups)


def write_table(path, records, fixed):
    order = {"first": 0, "relock": 1, "reset": 2}
    rows = [("Lane", "Branch", "Event", "Count", "Latency (cycles)", "Fixed part")]
    for lane, branch, event in sorted(records, key=lambda key: (key[0], key[1], order[key[2]])):
        values = records[(lane, branch, event)]
        cycles = sorted(value[0] for value in values)
        parts = sorted(set(value[1] for value in values))
        span = "%d" % cycles[0] if cycles[0] == cycles[-1] else "%d to %d" % (cycles[0], cycles[-1])
        rows.append((str(lane), str(branch), event, str(len(values)), span,
                     ", ".join(str(part) for part in parts)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. Written by scripts/latency.py --table; the specification's fixed part is %d." % fixed, "",
             rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Judge the LATENCY lines of top bench logs")
    parser.add_argument("logs", nargs="+", help="bench run logs")
    parser.add_argument("--all", action="store_true", help="every run of the bench must be among the logs")
    parser.add_argument("--table", help="write the measurements by lane, branch and event as an RST table")
    args = parser.parse_args()

    errors = []
    try:
        fixed = spec_fixed()
    except (OSError, ValueError) as problem:
        print("LATENCY FAIL: %s" % problem)
        return 1

    seen = {}
    records = {}
    for path in args.logs:
        if not Path(path).is_file():
            errors.append("%s: no such log" % path)
            continue
        name, count = check_log(path, fixed, errors, records)
        if name is not None:
            seen[name] = count
            print("%-12s %3d measurements of 5 branches" % (name, count))
    if args.all:
        for name in REQUIRED:
            if name not in seen:
                errors.append("run %s missing" % name)

    if args.table:
        write_table(args.table, records, fixed)

    for error in errors:
        print(error)
    if errors:
        print("LATENCY FAIL: %d problems" % len(errors))
        return 1
    print("LATENCY PASS: every fixed part is %d" % fixed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
