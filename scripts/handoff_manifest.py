#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : hand-off file check and manifest
# ============================================================================

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
RC_CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def expected_files(level, tables):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in RC_CORNERS]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return [f"{level}/{name}" for name in names] + [table for table in tables if table.startswith(f"{level}/")]


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size)


def text(path):
    with open(path, encoding="ascii", errors="replace") as handle:
        return handle.read()


# ---- content of each kind of view ---------------------------------------------
# Only the leading records are read, enough to catch a file of the wrong kind
# or of the wrong level under the expected name.
def content_problem(path, level):
    name = os.path.basename(path)
    if name.endswith(".gds"):
        if head(path, 4) != b"\x00\x06\x00\x02":
            return "has no GDSII HEADER record"
    elif name.endswith(".lef"):
        if not re.search(rf"^MACRO\s+{level}\s*$", text(path), re.M):
            return f"has no MACRO {level}"
    elif name.endswith(".lib"):
        corner = name[len(level) + 1:-len(".lib")]
        start = head(path).decode("ascii", "replace")
        if not re.search(rf"^\s*library\s*\(\s*\"?{level}_{corner}\"?\s*\)", start, re.M):
            return f"does not begin library ({level}_{corner})"
        if not re.search(rf"\bcell\s*\(\s*\"?{level}\"?\s*\)", text(path)):
            return f"has no cell ({level})"
    elif name.endswith(".v"):
        if not re.search(rf"^\s*module\s+{level}\b", text(path), re.M):
            return f"has no module {level}"
    elif name.endswith(".spef"):
        start = head(path).decode("ascii", "replace")
        if not start.startswith("*SPEF"):
            return "does not begin with *SPEF"
        design = re.search(r"^\*DESIGN\s+\"([^\"]*)\"", start, re.M)
        if not design:
            return "has no *DESIGN line"
        if design.group(1) != level:
            return f"names design {design.group(1)}"
    elif name.endswith(".sdc"):
        constraints = text(path)
        if not re.search(r"^\s*create_clock\b", constraints, re.M):
            return "has no create_clock"
        # The set must read with nothing beside it
        sourced = re.search(r"^\s*(?:source|read_sdc|include)\s+(\S+)", constraints, re.M)
        if sourced:
            return f"sources {sourced.group(1)}"
    elif b"\x00" in head(path):
        return "is not a text file"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def pairs(values, option):
    table = {}
    for value in values:
        key, separator, item = value.partition("=")
        if not separator or not key:
            sys.exit(f"FAIL handoff: {option} {value} is not NAME=VALUE")
        table[key] = item
    return table


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off folder and write its manifest.")
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=RUN",
                        help="level and the run that made its views")
    parser.add_argument("--origin", action="append", default=[], metavar="FILE=SOURCE",
                        help="where a hand-off file was taken from")
    parser.add_argument("--table", action="append", default=[], metavar="FILE",
                        help="a table handed off beside the views, as LEVEL/NAME")
    parser.add_argument("--manifest", default="manifest.txt", help="manifest name inside --dir")
    arguments = parser.parse_args()

    runs = pairs(arguments.run, "--run")
    origins = pairs(arguments.origin, "--origin")
    if not runs:
        sys.exit("FAIL handoff: no level given (--run LEVEL=RUN)")

    manifest = os.path.join(arguments.dir, arguments.manifest)
    if os.path.exists(manifest):
        os.remove(manifest)

    # ---- every expected file, non-empty and of its kind ----------------------
    problems = []
    files = []
    for table in arguments.table:
        if table.split("/")[0] not in runs:
            problems.append(f"table {table} lies in no level folder")

    for level in runs:
        expected = expected_files(level, arguments.table)
        for relative in expected:
            path = os.path.join(arguments.dir, relative)
            if not os.path.isfile(path):
                problems.append(f"{relative} is missing")
                continue
            if os.path.getsize(path) == 0:
                problems.append(f"{relative} is empty")
                continue
            problem = content_problem(path, level)
            if problem:
                problems.append(f"{relative} {problem}")
                continue
            files.append(relative)

        folder = os.path.join(arguments.dir, level)
        if os.path.isdir(folder):
            for name in sorted(os.listdir(folder)):
                if f"{level}/{name}" not in expected:
                    problems.append(f"{level}/{name} is not a hand-off file")

    if problems:
        for problem in problems:
            print(f"FAIL handoff: {problem}")
        print(f"FAIL handoff: {len(problems)} problem(s), no manifest written")
        return 1

    # ---- source state ------------------------------------------------------------
    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    except (OSError, RuntimeError) as error:
        print(f"FAIL handoff: {error}")
        return 1
    tree = f"dirty, {len(changed)} tracked file(s) differ from the commit" if changed else "clean"

    # ---- manifest ------------------------------------------------------------------
    rows = []
    for relative in files:
        path = os.path.join(arguments.dir, relative)
        rows.append((relative, os.path.getsize(path), sha256(path), origins.get(relative, "")))

    width = max(len(row[0]) for row in rows)
    lines = [
        "# Written by scripts/handoff_manifest.py. Do not edit.",
        "",
        f"commit   {commit}",
        f"tree     {tree}",
        f"written  {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S UTC')}",
        "",
        "level      run",
    ]
    lines += [f"{level:<10} {run}" for level, run in runs.items()]
    lines.append("")
    # One extraction corner stands in for all three, which an integrator
    # must know before reading the SPEF set as a corner spread.
    for level in runs:
        digests = {row[2] for row in rows if row[0].startswith(f"{level}/") and row[0].endswith(".spef")}
        if len(digests) == 1:
            lines.append(f"The {', '.join(RC_CORNERS)} SPEF of {level} are identical.")
            lines.append("")
    lines.append(f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  origin")
    lines += [f"{name:<{width}}  {size:>11}  {digest}  {origin}" for name, size, digest, origin in rows]

    with open(manifest, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"PASS handoff: {len(rows)} files in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
